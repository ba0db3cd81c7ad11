// Reset synchronizer

module dje_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic release_first;
  logic release_second;

  // Assert at once and release on the second clk edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_first <= 1'b0;
      release_second <= 1'b0;
    end else begin
      release_first <= 1'b1;
      release_second <= release_first;
    end
  end

  // Bypass in test so that scan controls the reset
  assign rst_n_sync = test_mode ? rst_n : release_second;

endmodule
