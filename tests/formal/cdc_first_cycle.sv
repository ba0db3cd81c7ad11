// Probe mode in the first cycle after reset

module cdc_first_cycle_check (
  input logic clk,
  input logic rst_n,
  input logic run_mode_next,
  input logic run_request_next
);

  // track the first reset and the cycles since it was released
  logic reset_seen = 1'b0;
  logic run_before = 1'b0;

  always_ff @(posedge clk) begin
    run_before <= rst_n;
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The top feeds the dispatcher's probe_mode from these two
  always_comb begin
    if (reset_seen && rst_n && !run_before) begin
      assert (!(run_mode_next && run_request_next));
    end
  end

  // show the first cycle and probe mode later
  always_comb begin
    cover (reset_seen && rst_n && !run_before);
    cover (reset_seen && rst_n && run_mode_next && run_request_next);
  end

endmodule

bind dje_cdc cdc_first_cycle_check u_first_cycle_check (
  .clk              (clk),
  .rst_n            (rst_n),
  .run_mode_next    (run_mode_next),
  .run_request_next (run_request_next)
);
