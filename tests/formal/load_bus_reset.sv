// Load bus against the slice resets

module load_bus_reset_check (
  input logic       clk,
  input logic [3:0] slice_reset,
  input logic [3:0] load_valid
);

  // Both sides are registers of clk, so check them between edges too
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      if (!slice_reset[slice]) begin
        assert (!load_valid[slice]);
      end
    end
  end

  // show that the reset and the load bus are both reached
  always_comb begin
    cover (slice_reset == 4'h0 && clk);
    cover (slice_reset == 4'hF && load_valid[0]);
    cover (slice_reset == 4'hF && load_valid == 4'hF);
  end

endmodule

bind malaga_dje load_bus_reset_check u_load_bus_reset_check (
  .clk         (clk),
  .slice_reset (slice_reset),
  .load_valid  (ld_valid)
);
