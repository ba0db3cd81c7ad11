// Probe dispatcher

module dje_dispatch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Beat at the port
  input  logic             port_valid,
  input  logic [3:0]       port_lane_valid,
  input  logic [3:0][1:0]  port_lane_slice,
  output logic             port_ready,
  output logic             port_accept,

  // Beat register
  input  logic [3:0]       beat_lane_valid,
  input  logic [3:0][9:0]  beat_lane_code,
  input  logic [3:0][31:0] beat_lane_row,

  // Mode and result path
  input  logic             probe_mode,
  input  logic             issue_allow,
  input  logic             result_ready,
  input  logic             result_fifo_empty,

  // Slices
  output logic [3:0]       slice_probe_valid,
  output logic [3:0][7:0]  slice_probe_code,
  output logic [3:0][31:0] slice_probe_row,
  output logic [3:0]       slice_replay_enable,
  input  logic [3:0]       slice_credit_return,
  input  logic [3:0]       slice_replay_starved,

  // Status
  output logic             idle
);

  localparam int SLICES = 4;
  localparam int LANES = 4;
  localparam int DEPTH = 8;
  localparam int ENTRY_BITS = 40;
  localparam logic [4:0] CREDITS = 5'd16;

  logic                        ready_q;
  logic                        admit_q;
  logic                        result_ready_q;
  logic                        issue_enable;
  logic [SLICES-1:0]           credit_return_q;
  logic [1:0]                  hold_count;
  logic [1:0]                  hold_next;
  logic [SLICES-1:0]           port_one;
  logic [SLICES-1:0]           port_two;
  logic [SLICES-1:0]           port_three;
  logic [SLICES-1:0]           port_four;
  logic [SLICES-1:0]           room_without_port;
  logic [SLICES-1:0]           room_with_lane;
  logic [SLICES-1:0]           queue_on_time;
  logic                        ready_base;
  logic                        admit_next;
  logic                        port_fits;
  logic [SLICES-1:0]           slice_empty;
  logic [LANES-1:0][ENTRY_BITS-1:0] lane_entry;

  // Port handshake
  // The registered tready is the product of two registers: the admission
  // without m_axis_result_tready, and m_axis_result_tready registered on its
  // own, so that the path from the east port ends at a register of its own
  // and not behind the admission's logic at the dispatcher. Both take the
  // same edge, so ready_q is the registered admission with
  // m_axis_result_tready in it.
  assign ready_q = admit_q & result_ready_q;
  assign port_ready = ready_q & rst_n;
  assign port_accept = port_valid & port_ready;

  // Lane entries of the beat register
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_entry[lane] = {beat_lane_code[lane][9:2], beat_lane_row[lane]};
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic [LANES-1:0]            port_hit;
    logic [4:0]                  credits;
    logic [4:0]                  credits_next;
    logic [LANES-1:0]            lane_match;
    logic [LANES-1:0]            lane_store;
    logic [LANES-1:0][2:0]       lane_rank;
    logic [LANES-1:0][2:0]       lane_target;
    logic [2:0]                  beat_count;
    logic [ENTRY_BITS-1:0]       first_entry;
    logic [3:0][ENTRY_BITS-1:0]  bank_data;
    logic [DEPTH-1:0]            slot_write;
    logic [DEPTH-1:0][ENTRY_BITS-1:0] storage_data;
    logic [2:0]                  write_pointer;
    logic [2:0]                  read_pointer;
    logic [3:0]                  storage_count;
    logic [3:0]                  storage_count_next;
    logic                        storage_ready;
    logic                        head_valid;
    logic                        probe_valid;
    logic                        head_free;
    logic                        head_load;
    logic                        head_clk;
    logic [ENTRY_BITS-1:0]       head_next;
    logic [ENTRY_BITS-1:0]       head_entry;
    logic                        take_first;
    logic [2:0]                  slot_base;
    logic [3:0]                  queue_count;
    logic [3:0]                  queue_count_next;

    // Lanes of the beat at the port for this slice, without the handshake
    for (genvar lane = 0; lane < LANES; lane++) begin : g_port
      assign port_hit[lane] = port_lane_valid[lane] && port_lane_slice[lane] == slice;
    end

    assign port_one[slice] = port_hit != 4'd0;
    assign port_two[slice] = (port_hit[0] && (port_hit[1] || port_hit[2] || port_hit[3])) || (port_hit[1] && (port_hit[2] || port_hit[3])) || (port_hit[2] && port_hit[3]);
    assign port_three[slice] = (port_hit[0] && port_hit[1] && (port_hit[2] || port_hit[3])) || (port_hit[2] && port_hit[3] && (port_hit[0] || port_hit[1]));
    assign port_four[slice] = port_hit == 4'hF;

    // Replay credits, taken when the lanes reach the beat register and given
    // back from a register, because the return pin comes from across the spine
    assign credits_next = credits - {2'b00, beat_count} + {4'd0, credit_return_q[slice]};

    // The head register drives the slice pins, so the hop to the slice
    // starts at a flop. A new lane goes straight to a free head when the
    // storage behind it is empty.
    assign head_free = !head_valid || probe_valid;
    assign take_first = head_free && !storage_ready && lane_match != 4'd0;
    assign slot_base = take_first ? write_pointer - 3'd1 : write_pointer;

    // Steer beat lanes to consecutive slots in lane order
    for (genvar lane = 0; lane < LANES; lane++) begin : g_steer
      assign lane_match[lane] = beat_lane_valid[lane] && beat_lane_code[lane][1:0] == slice;
      if (lane == 0) begin : g_first
        assign lane_rank[lane] = 3'd0;
      end else begin : g_next
        assign lane_rank[lane] = lane_rank[lane-1] + {2'b00, lane_match[lane-1]};
      end
      assign lane_store[lane] = lane_match[lane] && !(take_first && lane_rank[lane] == 3'd0);
      assign lane_target[lane] = slot_base + lane_rank[lane];
    end

    assign beat_count = lane_rank[LANES-1] + {2'b00, lane_match[LANES-1]};

    // First lane of the beat for a free head
    assign first_entry = lane_match[0] ? lane_entry[0] : lane_match[1] ? lane_entry[1] : lane_match[2] ? lane_entry[2] : lane_entry[3];

    // Consecutive slots fall in different banks, so each bank takes at most one lane
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      logic [LANES-1:0] bank_select;

      for (genvar lane = 0; lane < LANES; lane++) begin : g_select
        assign bank_select[lane] = lane_store[lane] && lane_target[lane][1:0] == bank;
      end

      assign bank_data[bank] = ({ENTRY_BITS{bank_select[0]}} & lane_entry[0])
                             | ({ENTRY_BITS{bank_select[1]}} & lane_entry[1])
                             | ({ENTRY_BITS{bank_select[2]}} & lane_entry[2])
                             | ({ENTRY_BITS{bank_select[3]}} & lane_entry[3]);
    end

    // Storage behind the head
    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
      logic                  slot_clk;
      logic [ENTRY_BITS-1:0] entry;

      assign slot_write[slot] = (lane_store[0] && lane_target[0] == slot)
                              || (lane_store[1] && lane_target[1] == slot)
                              || (lane_store[2] && lane_target[2] == slot)
                              || (lane_store[3] && lane_target[3] == slot);

      dje_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_write[slot]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        entry <= bank_data[slot % 4];
      end

      assign storage_data[slot] = entry;
    end

    // Head register
    assign head_load = head_free && (storage_ready || beat_count != 3'd0);
    assign head_next = storage_ready ? storage_data[read_pointer] : first_entry;

    dje_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_entry <= head_next;
    end

    assign slice_probe_valid[slice] = probe_valid;
    assign slice_probe_code[slice] = head_entry[39:32];
    assign slice_probe_row[slice] = head_entry[31:0];

    // Lanes held for this slice, head included
    assign queue_count = storage_count + {3'd0, head_valid};
    assign queue_count_next = queue_count + {1'b0, beat_count} - {3'd0, probe_valid};
    assign storage_count_next = storage_count + {1'b0, beat_count} - {3'd0, take_first} - {3'd0, head_free && storage_ready};

    // Four more credits after the beats already accepted, with none or one
    // more lane from the beat at the port
    assign room_without_port[slice] = credits_next >= 5'd4;
    assign room_with_lane[slice] = credits_next >= 5'd5;

    // At most the lane that issues next left in the queue, or two in the
    // hold's last cycle, so that no lanes from a stop of the queues remain
    assign queue_on_time[slice] = queue_count_next <= 4'd1 + {3'd0, hold_count[0]};
    assign slice_empty[slice] = queue_count == 4'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits <= CREDITS;
        write_pointer <= '0;
        read_pointer <= '0;
        storage_count <= '0;
        storage_ready <= 1'b0;
        head_valid <= 1'b0;
        probe_valid <= 1'b0;
      end else begin
        credits <= credits_next;
        write_pointer <= slot_base + beat_count;
        read_pointer <= read_pointer + {2'b00, head_free && storage_ready};
        storage_count <= storage_count_next;
        storage_ready <= storage_count_next != 4'd0;
        head_valid <= !head_free || head_load;
        probe_valid <= issue_allow && (!head_free || head_load);
      end
    end

`ifndef SYNTHESIS
    // Start the checks after the first full reset, because the slices' credit returns
    // can hold any value until a reset of the specification's eight cycles has flushed them.
    // Scan shift opens every clock gate, so the checks stop at scan_en and wait for the next full reset.
    // verilator lint_off PROCASSINIT
    logic [3:0] reset_cycles = 4'd0;
    logic       checks_on = 1'b0;
    // verilator lint_on PROCASSINIT

    always_ff @(posedge clk) begin
      if (rst_n || scan_en) begin
        reset_cycles <= 4'd0;
      end else if (reset_cycles != 4'd8) begin
        reset_cycles <= reset_cycles + 4'd1;
      end
      if (!rst_n && reset_cycles == 4'd7) begin
        checks_on <= 1'b1;
      end
      if (scan_en) begin
        checks_on <= 1'b0;
      end
    end

    // Invariants
    queue_no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !checks_on || scan_en) queue_count_next <= 4'd8);
    head_before_storage: assert property (@(posedge clk) disable iff (!rst_n || !checks_on || scan_en) head_valid || storage_count == 4'd0);
    storage_ready_exact: assert property (@(posedge clk) disable iff (!rst_n || !checks_on || scan_en) storage_ready == (storage_count != 4'd0));
    credits_in_range: assert property (@(posedge clk) disable iff (!rst_n || !checks_on || scan_en) credits <= CREDITS);
`endif
  end

  // Hold after a beat with k lanes for one slice, k - 1 cycles
  always_comb begin
    if (port_accept && port_four != 4'd0) begin
      hold_next = 2'd3;
    end else if ((port_accept && port_three != 4'd0) || hold_count == 2'd3) begin
      hold_next = 2'd2;
    end else if ((port_accept && port_two != 4'd0) || hold_count == 2'd2) begin
      hold_next = 2'd1;
    end else begin
      hold_next = 2'd0;
    end
  end

  // Admission for the next cycle. The port and replay_starved terms come
  // last and shallow, because the port's input delay takes 40% of the period
  // and replay_starved crosses the spine. A beat with two lanes for one slice
  // closes tready through the hold anyway. m_axis_result_tready is
  // registered on its own (result_ready_q).
  // A stalled result stream closes tready until the output FIFO and the
  // queues have worked off the backlog, so that a beat taken afterwards
  // meets the hit latency.
  assign ready_base = probe_mode && hold_count <= 2'd1 && room_without_port == 4'hF && queue_on_time == 4'hF
                    && issue_allow && result_fifo_empty;
  assign port_fits = port_two == 4'd0 && (room_with_lane | ~port_one) == 4'hF;
  assign admit_next = ready_base && slice_replay_starved == 4'd0 && (!port_accept || port_fits);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_q <= 1'b0;
      result_ready_q <= 1'b0;
      issue_enable <= 1'b0;
      hold_count <= '0;
      credit_return_q <= '0;
    end else begin
      admit_q <= admit_next;
      result_ready_q <= result_ready;
      issue_enable <= issue_allow;
      hold_count <= hold_next;
      credit_return_q <= slice_credit_return;
    end
  end

  // Every slice pin starts at a flop, so probe_valid above repeats
  // issue_enable and head_valid
  assign slice_replay_enable = {SLICES{issue_enable}};

  // Idle, one cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= beat_lane_valid == 4'd0 && slice_empty == 4'hF;
    end
  end

endmodule
