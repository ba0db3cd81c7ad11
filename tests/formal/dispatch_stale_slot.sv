// Dispatcher queue slots behind the read pointer

// With lane_store stuck at lane_match, a beat whose first lane goes
// straight to a free head also writes that lane into the slot before the
// write pointer. The queue is empty at that edge, so the slot was read
// already. Mark every such slot and show that no read meets a marked slot
// before a real write clears it. The copy then never differs from the
// design at a slot that is read, so no output differs.
module dispatch_stale_slot_check (
  input logic                clk,
  input logic                rst_n,
  input logic [3:0]          take_first,
  input logic [3:0][2:0]     write_pointer,
  input logic [3:0][2:0]     read_pointer,
  input logic [3:0][3:0]     storage_count,
  input logic [3:0]          storage_ready,
  input logic [3:0]          head_free,
  input logic [3:0][7:0]     slot_write
);

  logic [3:0][7:0] stale;

  // let clk change at every solver step, so that every edge of a trace is in view
  (* gclk *) logic formal_step;
  logic clk_before;

  always @(posedge formal_step) begin
    clk_before <= clk;
  end

  always_comb begin
    assume (clk != clk_before);
  end

  // mark the slot that the copy writes, clear a slot that the design writes
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (slot_write[slice][slot]) begin
          stale[slice][slot] <= 1'b0;
        end else if (take_first[slice] && 3'(slot) == write_pointer[slice] - 3'd1) begin
          stale[slice][slot] <= 1'b1;
        end
      end
    end
  end

  // Every register is on clk, so check between edges too
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      assert (!(head_free[slice] && storage_ready[slice] && stale[slice][read_pointer[slice]]));

      // queue bookkeeping that the read check rests on
      assert (write_pointer[slice] == read_pointer[slice] + storage_count[slice][2:0]);
      assert (storage_count[slice] <= 4'd8);
      assert (storage_ready[slice] == (storage_count[slice] != 4'd0));
      for (int slot = 0; slot < 8; slot++) begin
        if (stale[slice][slot]) begin
          assert (4'(3'(slot) - read_pointer[slice]) >= storage_count[slice]);
        end
      end
    end
  end

  // show a marked slot
  always_comb begin
    cover (stale[3] != 8'h00);
    cover (stale[3] != 8'h00 && storage_count[3] == 4'd3);
  end

endmodule

bind dje_dispatch dispatch_stale_slot_check u_stale_slot_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .take_first    ({g_slice[3].take_first, g_slice[2].take_first, g_slice[1].take_first, g_slice[0].take_first}),
  .write_pointer ({g_slice[3].write_pointer, g_slice[2].write_pointer, g_slice[1].write_pointer, g_slice[0].write_pointer}),
  .read_pointer  ({g_slice[3].read_pointer, g_slice[2].read_pointer, g_slice[1].read_pointer, g_slice[0].read_pointer}),
  .storage_count ({g_slice[3].storage_count, g_slice[2].storage_count, g_slice[1].storage_count, g_slice[0].storage_count}),
  .storage_ready ({g_slice[3].storage_ready, g_slice[2].storage_ready, g_slice[1].storage_ready, g_slice[0].storage_ready}),
  .head_free     ({g_slice[3].head_free, g_slice[2].head_free, g_slice[1].head_free, g_slice[0].head_free}),
  .slot_write    ({g_slice[3].slot_write, g_slice[2].slot_write, g_slice[1].slot_write, g_slice[0].slot_write})
);
