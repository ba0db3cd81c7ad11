// Simulation model of fakeram7_256x256

module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [256];
  logic [255:0] last_read;
  logic unknown;
  logic four_state;

  // Two-state simulators turn X into a value, so the invalid read data is then the inverse of the last valid word.
  // Any use of it in place of a registered copy still shows as a wrong result.
  initial unknown = 1'bx;
  assign four_state = (unknown !== 1'b0) && (unknown !== 1'b1);

  // Write port
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      memory[addr_in] <= wd_in;
    end
  end

  // Read data is valid for one cycle after a read
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= memory[addr_in];
      last_read <= memory[addr_in];
    end else if (four_state) begin
      rd_out <= 'x;
    end else begin
      rd_out <= ~last_read;
    end
  end

endmodule
