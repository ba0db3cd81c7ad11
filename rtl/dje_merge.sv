// Result merge and output FIFO

module dje_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,

  // Slice results, lane i from slice i
  input  logic [3:0]       slice_result_valid,
  input  logic [3:0][31:0] slice_result_row,
  input  logic [3:0][14:0] slice_result_payload,
  input  logic [3:0]       slice_result_match,

  // Result port
  output logic             result_valid,
  output logic [255:0]     result_data,
  output logic [31:0]      result_keep,
  input  logic             result_ready,

  // Output credit and status
  output logic             issue_allow,
  output logic             fifo_empty,
  output logic [2:0]       result_lanes,
  output logic             idle
);

  localparam int LANES = 4;
  localparam int DEPTH = 8;
  localparam int LANE_BITS = 48;
  localparam int BEAT_BITS = LANES * (LANE_BITS + 1);

  logic [LANES-1:0][LANE_BITS:0]   incoming;
  logic                            incoming_valid;
  logic [DEPTH-1:0][BEAT_BITS-1:0] fifo_data;
  logic [2:0]                      write_pointer;
  logic [2:0]                      read_pointer;
  logic [3:0]                      occupancy;
  logic [2:0]                      write_pointer_up;
  logic [2:0]                      read_pointer_up;
  logic [2:0]                      read_if_incoming;
  logic [2:0]                      read_if_none;
  logic [3:0]                      occupancy_if_incoming;
  logic [3:0]                      occupancy_if_none;
  logic                            output_valid_if_none;
  logic [BEAT_BITS-1:0]            fifo_head;
  logic [BEAT_BITS-1:0]            output_beat;
  logic [LANES-1:0][LANE_BITS:0]   output_lane_beat;
  logic                            output_free;
  logic                            output_load;
  logic                            output_clk;
  logic                            output_valid;
  logic [LANES-1:0]                output_lane_valid;
  logic [LANES-1:0][LANE_BITS-1:0] output_lane_data;
  logic                            transfer;
  logic [2:0]                      transfer_lanes;
  logic [5:1]                      issue_history;
  logic [3:0]                      in_flight;
  logic                            issue_allow_next;

  // Incoming beat, unused lanes zero
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign incoming[lane] = {slice_result_valid[lane], {LANE_BITS{slice_result_valid[lane]}} & {slice_result_match[lane], slice_result_payload[lane], slice_result_row[lane]}};
    assign output_lane_beat[lane] = output_beat[lane*(LANE_BITS+1) +: LANE_BITS+1];
    assign result_data[64*lane +: 64] = {16'd0, output_lane_data[lane]};
    assign result_keep[8*lane +: 8] = {8{output_lane_valid[lane]}};
  end

  assign incoming_valid = slice_result_valid != 4'd0;

  // Every incoming beat is written, and a beat that goes straight to the
  // output register is read in the same cycle, so the write side never
  // depends on result_ready.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_fifo
    logic                 slot_write;
    logic                 slot_clk;
    logic [BEAT_BITS-1:0] entry;

    assign slot_write = incoming_valid && write_pointer == slot;

    dje_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= incoming;
    end

    assign fifo_data[slot] = entry;
  end

  assign fifo_empty = occupancy == 4'd0;

  // Pointer updates for both cases of an incoming beat, chosen last,
  // because the slice results arrive late from across the spine
  assign write_pointer_up = write_pointer + 3'd1;
  assign read_pointer_up = read_pointer + 3'd1;
  assign read_if_incoming = output_free ? read_pointer_up : read_pointer;
  assign read_if_none = (output_free && !fifo_empty) ? read_pointer_up : read_pointer;
  assign occupancy_if_incoming = output_free ? occupancy : occupancy + 4'd1;
  assign occupancy_if_none = (output_free && !fifo_empty) ? occupancy - 4'd1 : occupancy;
  assign output_valid_if_none = output_free ? !fifo_empty : output_valid;
  assign fifo_head = fifo_data[read_pointer];

  // Output register, loaded whenever it is free so that the late slice
  // results steer only its data select and valid bits
  assign output_free = !output_valid || result_ready;
  assign output_load = output_free && (!fifo_empty || incoming_valid);
  assign output_beat = fifo_empty ? incoming : fifo_head;

  dje_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_free),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_lane_data <= {output_lane_beat[3][LANE_BITS-1:0], output_lane_beat[2][LANE_BITS-1:0], output_lane_beat[1][LANE_BITS-1:0], output_lane_beat[0][LANE_BITS-1:0]};
  end

  // Beats in flight toward the FIFO. issue_allow high in cycle t lets the
  // dispatcher's copy open in cycle t+1, so a probe head reaches the slice at
  // edge t+2 and the merge at edge t+6, and a replay reaches the merge at
  // edge t+5. A beat can therefore land at edge m only if issue_allow was
  // high in cycle m-5 or m-6. For the decision of cycle t+1, beats may land at
  // edges t+1 to t+7: the first five depend on the history, the last two on
  // the decision itself. Seven beats at most, so an empty FIFO of eight
  // never stops the slices while result_ready stays high.
  assign in_flight = {3'd0, issue_history[5] | issue_history[4]}
                   + {3'd0, issue_history[4] | issue_history[3]}
                   + {3'd0, issue_history[3] | issue_history[2]}
                   + {3'd0, issue_history[2] | issue_history[1]}
                   + {3'd0, issue_history[1] | issue_allow}
                   + 4'd2;
  assign issue_allow_next = {1'b0, occupancy} + {1'b0, in_flight} <= 5'd8;

  // Transfer count
  assign transfer = result_valid && result_ready;

  assign transfer_lanes = {2'b00, output_lane_valid[0]} + {2'b00, output_lane_valid[1]} + {2'b00, output_lane_valid[2]} + {2'b00, output_lane_valid[3]};

  // Control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      output_valid <= 1'b0;
      output_lane_valid <= '0;
      issue_allow <= 1'b0;
      issue_history <= '0;
      result_lanes <= '0;
    end else begin
      write_pointer <= incoming_valid ? write_pointer_up : write_pointer;
      read_pointer <= incoming_valid ? read_if_incoming : read_if_none;
      occupancy <= incoming_valid ? occupancy_if_incoming : occupancy_if_none;
      output_valid <= incoming_valid || output_valid_if_none;
      if (output_free) begin
        output_lane_valid <= {output_lane_beat[3][LANE_BITS], output_lane_beat[2][LANE_BITS], output_lane_beat[1][LANE_BITS], output_lane_beat[0][LANE_BITS]};
      end
      issue_allow <= issue_allow_next;
      issue_history <= {issue_history[4:1], issue_allow};
      result_lanes <= transfer ? transfer_lanes : 3'd0;
    end
  end

  // Result port
  assign result_valid = output_valid & port_rst_n;

  // Idle, one cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= !output_valid && fifo_empty;
    end
  end

`ifndef SYNTHESIS
  // Start the checks after the first full reset, because the slices' results can hold any value until a reset of
  // the specification's eight cycles has flushed them.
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
  fifo_no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !checks_on || scan_en)
    !incoming_valid || occupancy < 4'd8 || output_load);
`endif

endmodule
