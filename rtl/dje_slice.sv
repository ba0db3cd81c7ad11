// Translation slice

module dje_slice #(
  parameter int MISS_ENTRIES = 12
) (
  input  logic         clk,
  input  logic         rst_n,

  // Queue head
  input  logic         prb_valid,
  input  logic [7:0]   prb_code,
  input  logic [31:0]  prb_row,
  input  logic         replay_enable,

  // Result
  output logic         res_valid,
  output logic [31:0]  res_row,
  output logic [14:0]  res_payload,
  output logic         res_match,
  output logic         credit_return,
  output logic         replay_starved,

  // Lookup request
  output logic         req_valid,
  output logic [7:0]   req_bucket,
  output logic [18:0]  req_tag,
  output logic [2:0]   req_slot,
  output logic [3:0]   req_entry,
  input  logic         req_credit,

  // Lookup return
  input  logic         rtn_valid,
  input  logic [3:0]   rtn_entry,
  input  logic         rtn_hit,
  input  logic [2:0]   rtn_slot,
  input  logic [255:0] rtn_bucket,
  input  logic [127:0] rtn_value,

  // Load bus
  input  logic         ld_valid,
  input  logic [1:0]   ld_table,
  input  logic [7:0]   ld_address,
  input  logic [127:0] ld_data,

  // Status
  output logic         fill_event,
  output logic         idle,

  // Scan
  input  logic         scan_en,
  // The flow stitches the chains, so the scan data pins and test_mode have no RTL load
  // verilator lint_off UNUSEDSIGNAL
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out
);

  localparam int ENTRY_BITS = 4;

  // Load bus register
  logic         load_valid;
  logic         load_clk;
  logic [1:0]   load_table;
  logic [7:0]   load_address;
  logic [127:0] load_data;
  logic         load_translation;
  logic         load_build;
  logic         load_value;

  // Translation table
  logic         table_read_enable;
  logic [5:0]   table_read_address;
  logic [63:0]  table_read_data;
  logic         table_write_enable;
  logic [5:0]   table_write_address;
  logic [63:0]  table_write_data;
  logic [63:0]  table_write_mask;

  // Build table and value store
  logic         build_enable;
  logic [7:0]   build_address;
  logic [127:0] build_read_data;
  logic [7:0]   value_address;
  logic [127:0] value_read_data;

  // Translation read stage
  logic         read_valid;
  logic         read_replay;
  logic [3:0]   read_place;
  logic [7:0]   read_code;
  logic [31:0]  read_row;
  logic         word_forward;

  // Decision
  logic         entry_known;
  logic [63:0]  decision_word;
  logic         miss_open;
  logic         wait_new;
  logic         wait_again;
  logic         replay_release;
  logic         wait_any;
  logic [ENTRY_BITS-1:0] wait_entry;
  logic         wait_ready;

  // Replay queue
  logic         replay_issue;
  logic         replay_ready;
  logic [3:0]   replay_place;
  logic [7:0]   replay_code;
  logic [31:0]  replay_row;
  logic         places_empty;

  // Miss entries
  logic [MISS_ENTRIES-1:0]      entry_pending;
  logic [MISS_ENTRIES-1:0][7:0] entry_code;
  logic         open_last;
  logic [ENTRY_BITS-1:0] open_last_entry;
  logic         entry_free;
  logic [ENTRY_BITS-1:0] free_entry;
  logic         fill_valid;
  logic [7:0]   fill_code;
  logic [ENTRY_BITS-1:0] fill_entry;
  logic [15:0]  fill_data;
  logic [63:0]  written_word;
  logic         issue_idle;
  logic         miss_idle;

  // Register the load bus at the slice pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= ld_valid;
    end
  end

  dje_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (ld_valid),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_table <= ld_table;
    load_address <= ld_address;
    load_data <= ld_data;
  end

  assign load_translation = load_valid & (load_table == 2'd0);
  assign load_build = load_valid & (load_table == 2'd1);
  assign load_value = load_valid & (load_table == 2'd2);

  // Issue, translation read and decision
  dje_issue #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_issue (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .prb_valid          (prb_valid),
    .prb_code           (prb_code),
    .prb_row            (prb_row),
    .replay_enable      (replay_enable),
    .replay_ready       (replay_ready),
    .replay_place       (replay_place),
    .replay_code        (replay_code),
    .replay_row         (replay_row),
    .replay_issue       (replay_issue),
    .table_read_enable  (table_read_enable),
    .table_read_address (table_read_address),
    .entry_pending      (entry_pending),
    .entry_code         (entry_code),
    .open_last          (open_last),
    .open_last_entry    (open_last_entry),
    .entry_free         (entry_free),
    .free_entry         (free_entry),
    .fill_valid         (fill_valid),
    .fill_word          (fill_code[7:2]),
    .read_valid         (read_valid),
    .read_replay        (read_replay),
    .read_place         (read_place),
    .read_code          (read_code),
    .read_row           (read_row),
    .word_forward       (word_forward),
    .entry_known        (entry_known),
    .miss_open          (miss_open),
    .wait_new           (wait_new),
    .wait_again         (wait_again),
    .replay_release     (replay_release),
    .wait_any           (wait_any),
    .wait_entry         (wait_entry),
    .wait_ready         (wait_ready),
    .issue_idle         (issue_idle)
  );

  // Entry select, build table read and result
  dje_hit u_hit (
    .clk             (clk),
    .rst_n           (rst_n),
    .read_valid      (read_valid),
    .read_code       (read_code),
    .read_row        (read_row),
    .word_forward    (word_forward),
    .written_word    (written_word),
    .table_read_data (table_read_data),
    .fill_valid      (fill_valid),
    .fill_code       (fill_code),
    .fill_data       (fill_data),
    .entry_known     (entry_known),
    .decision_word   (decision_word),
    .build_enable    (build_enable),
    .build_address   (build_address),
    .build_read_data (build_read_data),
    .credit_return   (credit_return),
    .res_valid       (res_valid),
    .res_row         (res_row),
    .res_payload     (res_payload),
    .res_match       (res_match)
  );

  // Miss entries, hash, lookup requests and fills
  dje_miss #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_miss (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .read_valid      (read_valid),
    .read_code       (read_code),
    .decision_word   (decision_word),
    .miss_open       (miss_open),
    .value_read_data (value_read_data),
    .entry_pending   (entry_pending),
    .entry_code      (entry_code),
    .open_last       (open_last),
    .open_last_entry (open_last_entry),
    .entry_free      (entry_free),
    .free_entry      (free_entry),
    .fill_valid      (fill_valid),
    .fill_code       (fill_code),
    .fill_entry      (fill_entry),
    .fill_data       (fill_data),
    .fill_event      (fill_event),
    .written_word    (written_word),
    .req_valid       (req_valid),
    .req_bucket      (req_bucket),
    .req_tag         (req_tag),
    .req_slot        (req_slot),
    .req_entry       (req_entry),
    .req_credit      (req_credit),
    .rtn_valid       (rtn_valid),
    .rtn_entry       (rtn_entry),
    .rtn_hit         (rtn_hit),
    .rtn_slot        (rtn_slot),
    .rtn_bucket      (rtn_bucket),
    .rtn_value       (rtn_value),
    .miss_idle       (miss_idle)
  );

  // Replay places
  dje_replay u_replay (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .replay_issue   (replay_issue),
    .replay_ready   (replay_ready),
    .replay_place   (replay_place),
    .replay_code    (replay_code),
    .replay_row     (replay_row),
    .read_valid     (read_valid),
    .read_replay    (read_replay),
    .read_place     (read_place),
    .read_code      (read_code),
    .read_row       (read_row),
    .wait_new       (wait_new),
    .wait_again     (wait_again),
    .replay_release (replay_release),
    .wait_any       (wait_any),
    .wait_entry     (wait_entry),
    .wait_ready     (wait_ready),
    .fill_valid     (fill_valid),
    .fill_entry     (fill_entry),
    .replay_starved (replay_starved),
    .places_empty   (places_empty)
  );

  // Translation table, loads take the write port ahead of fills
  assign table_write_enable = load_translation | fill_valid;
  assign table_write_address = load_translation ? load_address[5:0] : fill_code[7:2];
  assign table_write_data = load_translation ? load_data[63:0] : {4{fill_data}};

  // Build the mask field by field with constant selects, because Verilator truncates the negative start index of
  // the variable part-select that Yosys writes for a shifted mask, and the gate-level mask then reads zero
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      table_write_mask[16*k +: 16] = {16{load_translation | (fill_code[1:0] == 2'(k))}};
    end
  end

  dje_sram_64x64_2p u_translation (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (table_read_enable),
    .read_address  (table_read_address),
    .read_data     (table_read_data),
    .write_enable  (table_write_enable),
    .write_address (table_write_address),
    .write_data    (table_write_data),
    .write_mask    (table_write_mask)
  );

  // Build table
  dje_sram_256x128 u_build (
    .clk        (clk),
    .enable     (build_enable | load_build),
    .write      (load_build),
    .address    (load_build ? load_address : build_address),
    .write_data (load_data),
    .read_data  (build_read_data)
  );

  // Value store, read for every issued probe at the decision edge
  assign value_address = load_value ? load_address : read_code;

  dje_sram_256x128 u_value (
    .clk        (clk),
    .enable     (read_valid | load_value),
    .write      (load_value),
    .address    (value_address),
    .write_data (load_data),
    .read_data  (value_read_data)
  );

  // Nothing in flight in the pipeline, the miss entries, the replay places or the load bus
  assign idle = issue_idle & ~credit_return & ~res_valid & miss_idle & places_empty & ~load_valid;

  assign scan_out = '0;

`ifndef SYNTHESIS
  // Start the checks after the first full reset, because the reset pin is a register of the top and holds any value
  // before its first edge. From a random start the top's synchronizer can give a reset of a cycle or two that clears
  // only part of the state, so the checks wait for the specification's shortest reset of eight cycles.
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

  // Loads come only while the slice is idle, and a probe that waits on an entry never meets that entry's fill at its decision edge
  always_ff @(posedge clk) begin
    if (rst_n && checks_on && !scan_en) begin
      assert (!(load_valid && (read_valid || fill_valid)));
      assert (!((wait_new || wait_again) && !wait_any && fill_valid && fill_entry == wait_entry));
    end
  end
`endif

endmodule
