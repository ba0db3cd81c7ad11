// Probe issue and decision

module dje_issue #(
  parameter int MISS_ENTRIES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Queue head
  input  logic         prb_valid,
  input  logic [7:0]   prb_code,
  input  logic [31:0]  prb_row,
  input  logic         replay_enable,

  // Replay queue
  input  logic         replay_ready,
  input  logic [3:0]   replay_place,
  input  logic [7:0]   replay_code,
  input  logic [31:0]  replay_row,
  output logic         replay_issue,

  // Translation read
  output logic         table_read_enable,
  output logic [5:0]   table_read_address,

  // Miss entries
  input  logic [MISS_ENTRIES-1:0]      entry_pending,
  input  logic [MISS_ENTRIES-1:0][7:0] entry_code,
  input  logic         open_last,
  input  logic [3:0]   open_last_entry,
  input  logic         entry_free,
  input  logic [3:0]   free_entry,

  // Fill written at the next edge
  input  logic         fill_valid,
  input  logic [5:0]   fill_word,

  // Translation read stage
  output logic         read_valid,
  output logic         read_replay,
  output logic [3:0]   read_place,
  output logic [7:0]   read_code,
  output logic [31:0]  read_row,
  output logic         word_forward,

  // Decision
  input  logic         entry_known,
  output logic         miss_open,
  output logic         wait_new,
  output logic         wait_again,
  output logic         replay_release,
  output logic         wait_any,
  output logic [3:0]   wait_entry,
  output logic         wait_ready,

  output logic         issue_idle
);

  logic        input_valid;
  logic [7:0]  input_code;
  logic [31:0] input_row;
  logic [7:0]  issue_code;
  logic [MISS_ENTRIES-1:0] pending_match;
  logic        same_as_last;
  logic        last_match;
  logic        pending_hit;
  logic [3:0]  pending_entry;
  logic        entry_match;
  logic        waiting;
  logic [MISS_ENTRIES:0] match_set;

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= prb_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_code <= prb_code;
    input_row <= prb_row;
  end

  // Issue a new probe, otherwise a ready replay
  assign replay_issue = ~input_valid & replay_enable & replay_ready;
  assign issue_code = input_valid ? input_code : replay_code;

  assign table_read_enable = input_valid | replay_issue;
  assign table_read_address = issue_code[7:2];

  // Translation read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_replay <= 1'b0;
    end else begin
      read_valid <= table_read_enable;
      read_replay <= replay_issue;
    end
  end

  always_ff @(posedge clk) begin
    read_place <= replay_place;
    read_code <= issue_code;
    read_row <= input_valid ? input_row : replay_row;
  end

  // Compare codes ahead of the decision. An entry opened at the read edge is caught by the compare against the last probe.
  always_ff @(posedge clk) begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      pending_match[e] <= entry_pending[e] & (entry_code[e] == issue_code);
    end
    same_as_last <= read_valid & (read_code == issue_code);
    word_forward <= fill_valid & (fill_word == issue_code[7:2]);
  end

  // Encode the pending entry that holds the code
  always_comb begin
    pending_entry = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (pending_match[e]) begin
        pending_entry = 4'(e);
      end
    end
  end

  // Decide on the probe's entry
  assign last_match = same_as_last & open_last;
  assign pending_hit = |pending_match;
  assign entry_match = pending_hit | last_match;
  assign waiting = read_valid & ~entry_known;

  assign miss_open = waiting & ~entry_match & entry_free;
  assign wait_new = waiting & ~read_replay;
  assign wait_again = waiting & read_replay;
  assign replay_release = read_valid & read_replay & entry_known;

  assign wait_any = ~entry_match & ~entry_free;
  assign wait_entry = last_match ? open_last_entry : (pending_hit ? pending_entry : free_entry);

  // A probe left waiting for any fill enters ready when a fill is written at its decision edge
  assign wait_ready = wait_any & fill_valid;

  assign issue_idle = ~input_valid & ~read_valid;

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

  // A code has at most one pending entry
  assign match_set = {pending_match, last_match};

  always_ff @(posedge clk) begin
    if (rst_n && checks_on && !scan_en && read_valid) begin
      assert ((match_set & (match_set - 1'b1)) == '0);
    end
  end
`endif

endmodule
