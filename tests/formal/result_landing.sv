// Result beats against the merge's issue history

module result_landing_check (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] slice_result_valid,
  input logic [5:1] issue_history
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

  // The slices leave reset one edge after the merge, so a beat already in a
  // slice's pipeline can still land in the merge's first cycle after a reset
  // of one cycle (test mode bypasses the synchronizer). Check from the second
  // cycle on.
  always_comb begin
    if (reset_seen && rst_n && run_cycles != 2'd0) begin
      assert (slice_result_valid == 4'd0 || issue_history[5] || issue_history[4]);
    end
  end

  // show beats from both paths and a full house
  always_comb begin
    cover (reset_seen && rst_n && slice_result_valid != 4'd0 && issue_history[5] && !issue_history[4]);
    cover (reset_seen && rst_n && slice_result_valid != 4'd0 && issue_history[4] && !issue_history[5]);
    cover (reset_seen && rst_n && slice_result_valid == 4'hF);
  end

endmodule

bind dje_merge result_landing_check u_result_landing_check (
  .clk                (clk),
  .rst_n              (rst_n),
  .slice_result_valid (slice_result_valid),
  .issue_history      (issue_history)
);
