// Output FIFO against the merge's issue allowance

module merge_issue_allow_check (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] slice_result_valid,
  input logic [5:1] issue_history,
  input logic [3:0] occupancy,
  input logic       incoming_valid,
  input logic       output_load,
  input logic       fifo_empty,
  input logic       issue_allow
);

  // let clk change at every solver step, so that every edge of a trace is in view
  (* gclk *) logic formal_step;
  logic clk_before;

  always @(posedge formal_step) begin
    clk_before <= clk;
  end

  always_comb begin
    assume (clk != clk_before);
  end

  // track the first reset and the cycles since it was released
  logic reset_seen = 1'b0;
  logic [1:0] run_cycles = 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      run_cycles <= 2'd0;
    end else if (run_cycles != 2'd2) begin
      run_cycles <= run_cycles + 2'd1;
    end
  end

  // Beats land only as the issue history allows. The job result_landing
  // proves this on the top from the same cycle on.
  always_comb begin
    if (reset_seen && rst_n && run_cycles != 2'd0) begin
      assume (slice_result_valid == 4'd0 || issue_history[5] || issue_history[4]);
    end
  end

  // An empty FIFO implies issue_allow, except in the first cycle after a
  // reset, where issue_allow still holds its reset value
  always_comb begin
    if (reset_seen && rst_n && run_cycles != 2'd0) begin
      assert (!fifo_empty || issue_allow);
    end
  end

  // check the simulation assertion fifo_no_overflow as well
  always_comb begin
    if (reset_seen && rst_n) begin
      assert (!incoming_valid || occupancy < 4'd8 || output_load);
    end
  end

  // show the FIFO's states and the first cycle
  always_comb begin
    cover (reset_seen && rst_n && run_cycles == 2'd0 && fifo_empty && !issue_allow);
    cover (reset_seen && rst_n && run_cycles != 2'd0 && fifo_empty && issue_allow);
    cover (reset_seen && rst_n && !fifo_empty);
    cover (reset_seen && rst_n && !fifo_empty && !issue_allow);
    cover (reset_seen && rst_n && occupancy == 4'd8);
  end

endmodule

bind dje_merge merge_issue_allow_check u_issue_allow_check (
  .clk                (clk),
  .rst_n              (rst_n),
  .slice_result_valid (slice_result_valid),
  .issue_history      (issue_history),
  .occupancy          (occupancy),
  .incoming_valid     (incoming_valid),
  .output_load        (output_load),
  .fifo_empty         (fifo_empty),
  .issue_allow        (issue_allow)
);
