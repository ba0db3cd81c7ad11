// Miss entries and fills

module dje_miss #(
  parameter int MISS_ENTRIES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Decision
  input  logic         read_valid,
  input  logic [7:0]   read_code,
  input  logic [63:0]  decision_word,
  input  logic         miss_open,

  // Value store
  input  logic [127:0] value_read_data,

  // Entry state for the decision
  output logic [MISS_ENTRIES-1:0]      entry_pending,
  output logic [MISS_ENTRIES-1:0][7:0] entry_code,
  output logic         open_last,
  output logic [3:0]   open_last_entry,
  output logic         entry_free,
  output logic [3:0]   free_entry,

  // Fill written at the next edge
  output logic         fill_valid,
  output logic [7:0]   fill_code,
  output logic [3:0]   fill_entry,
  output logic [15:0]  fill_data,

  // Fill written at the last edge
  output logic         fill_event,
  output logic [63:0]  written_word,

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
  // Bit 30 of slots 1 to 7 is written zero and never read
  // verilator lint_off UNUSEDSIGNAL
  input  logic [255:0] rtn_bucket,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [127:0] rtn_value,

  output logic         miss_idle
);

  // Entry state
  logic [MISS_ENTRIES-1:0]             pending;
  logic [MISS_ENTRIES-1:0]             request_waiting;
  logic [MISS_ENTRIES-1:0]             second_bucket;
  logic [MISS_ENTRIES-1:0][2:0]        ask_slot;
  logic [MISS_ENTRIES-1:0][7:0]        code;
  logic [MISS_ENTRIES-1:0][3:0][15:0]  word;
  logic [MISS_ENTRIES-1:0][127:0]      value;
  logic [MISS_ENTRIES-1:0][31:0]       hash;
  logic [MISS_ENTRIES-1:0]             free_onehot;
  logic [MISS_ENTRIES-1:0]             capture;
  logic [MISS_ENTRIES-1:0]             code_clk;
  logic [MISS_ENTRIES-1:0][3:0]        word_update;
  logic [MISS_ENTRIES-1:0][3:0]        word_clk;
  logic [MISS_ENTRIES-1:0]             value_load;
  logic [MISS_ENTRIES-1:0]             value_clk;
  logic [3:0]                          fill_position;
  logic [3:0]                          fill_in_word;
  logic [3:0][15:0]                    captured_word;

  // Value staging and hash
  logic         staged_clk;
  logic [127:0] staged_value;
  logic [31:0]  staged_hash;
  logic         hash_valid;
  logic [3:0]   hash_entry;

  // Requests
  logic [1:0]   credits;
  logic         send;
  logic [MISS_ENTRIES-1:0] above_pointer;
  logic [MISS_ENTRIES-1:0] request_high;
  logic [MISS_ENTRIES-1:0] grant;
  logic [3:0]   grant_entry;
  logic [3:0]   grant_pointer;
  logic         request_clk;
  logic [7:0]   grant_bucket;
  logic [18:0]  grant_tag;
  logic [31:0]  entry_hash;
  logic [2:0]   grant_slot;

  // Returns
  logic         return_valid;
  logic         return_clk;
  logic [3:0]   return_entry;
  logic         return_hit;
  logic [2:0]   return_slot;
  logic [127:0] return_value;
  logic [7:0]   slot_valid;
  logic [7:0][18:0] slot_tag;
  logic [7:0][10:0] slot_code;
  logic         overflow;
  logic [127:0] own_value;
  // Only the tag of the returning entry's hash is compared
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0]  own_hash;
  // verilator lint_on UNUSEDSIGNAL
  logic         own_second;
  logic [7:0]   own_code;
  logic         value_equal;
  logic [7:0]   tag_above;
  logic         more_slots;
  logic [2:0]   again_slot;
  logic         ask_again;
  logic         ask_second;
  logic         fill_next;
  logic [15:0]  fill_data_next;
  logic [3:0]   written_entry;

  assign entry_pending = pending;
  assign entry_code = code;

  // Pick the lowest free entry
  always_comb begin
    free_onehot = '0;
    free_entry = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (!pending[e]) begin
        free_onehot = '0;
        free_onehot[e] = 1'b1;
        free_entry = 4'(e);
      end
    end
  end

  assign entry_free = ~&pending;

  // Open at the decision edge, free at the edge that writes the fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      open_last <= 1'b0;
    end else begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        if (miss_open && free_onehot[e]) begin
          pending[e] <= 1'b1;
        end else if (fill_valid && fill_entry == 4'(e)) begin
          pending[e] <= 1'b0;
        end
      end
      open_last <= miss_open;
    end
  end

  always_ff @(posedge clk) begin
    open_last_entry <= free_entry;
  end

  // Merge the fill of the decision edge into the word that a new entry copies
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fill_position[k] = fill_code[1:0] == 2'(k);
      fill_in_word[k] = fill_valid & (fill_code[7:2] == read_code[7:2]) & fill_position[k];
      captured_word[k] = fill_in_word[k] ? fill_data : decision_word[16*k +: 16];
    end
  end

  // Write code and word into the lowest free entry for every issued probe, since only a decision that opens it makes it pending
  for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_entry
    assign capture[e] = read_valid & free_onehot[e];

    dje_clock_gate u_code_gate (
      .clk         (clk),
      .enable      (capture[e]),
      .test_enable (scan_en),
      .gated_clk   (code_clk[e])
    );

    logic [7:0] code_bank;

    always_ff @(posedge code_clk[e]) begin
      code_bank <= read_code;
    end

    assign code[e] = code_bank;

    // Track every fill to the entry's word, its own included
    for (genvar k = 0; k < 4; k++) begin : g_field
      assign word_update[e][k] = pending[e] & fill_valid & (code[e][7:2] == fill_code[7:2]) & fill_position[k];

      dje_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (capture[e] | word_update[e][k]),
        .test_enable (scan_en),
        .gated_clk   (word_clk[e][k])
      );

      logic [15:0] field_bank;

      always_ff @(posedge word_clk[e][k]) begin
        field_bank <= capture[e] ? captured_word[k] : fill_data;
      end

      assign word[e][k] = field_bank;
    end

    // Value and hash, two edges after the opening decision
    assign value_load[e] = hash_valid & (hash_entry == 4'(e));

    dje_clock_gate u_value_gate (
      .clk         (clk),
      .enable      (value_load[e]),
      .test_enable (scan_en),
      .gated_clk   (value_clk[e])
    );

    logic [127:0] value_bank;
    logic [31:0]  hash_bank;

    always_ff @(posedge value_clk[e]) begin
      value_bank <= staged_value;
      hash_bank <= staged_hash;
    end

    assign value[e] = value_bank;
    assign hash[e] = hash_bank;
  end

  // Register the value store output of an opening decision
  dje_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (open_last),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_value <= value_read_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= open_last;
    end
  end

  always_ff @(posedge clk) begin
    hash_entry <= open_last_entry;
  end

  dje_hash u_hash (
    .value (staged_value),
    .hash  (staged_hash)
  );

  // Round-robin over entries with a request to send, starting after the last one sent
  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      above_pointer[e] = 4'(e) > grant_pointer;
    end
    request_high = request_waiting & above_pointer;
    grant = '0;
    grant_entry = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (request_high[e] || (request_high == '0 && request_waiting[e])) begin
        grant = '0;
        grant[e] = 1'b1;
        grant_entry = 4'(e);
      end
    end
  end

  assign send = (credits != 2'd0) & (|request_waiting);

  // Select the granted entry's request
  always_comb begin
    grant_bucket = '0;
    grant_tag = '0;
    grant_slot = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      entry_hash = hash[e];
      grant_bucket = grant_bucket | ({8{grant[e]}} & (second_bucket[e] ? entry_hash[15:8] : entry_hash[7:0]));
      grant_tag = grant_tag | ({19{grant[e]}} & entry_hash[31:13]);
      grant_slot = grant_slot | ({3{grant[e]}} & ask_slot[e]);
    end
  end

  // Request register and credits, one credit for each request place at the top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      credits <= 2'd2;
      grant_pointer <= 4'(MISS_ENTRIES - 1);
    end else begin
      req_valid <= send;
      if (send && !req_credit) begin
        credits <= credits - 2'd1;
      end else if (!send && req_credit) begin
        credits <= credits + 2'd1;
      end
      if (send) begin
        grant_pointer <= grant_entry;
      end
    end
  end

  dje_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_bucket <= grant_bucket;
    req_tag <= grant_tag;
    req_slot <= grant_slot;
    req_entry <= grant_entry;
  end

  // Request state of each entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_waiting <= '0;
    end else begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        if (value_load[e] || (ask_again && return_entry == 4'(e))) begin
          request_waiting[e] <= 1'b1;
        end else if (send && grant[e]) begin
          request_waiting[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (value_load[e]) begin
        ask_slot[e] <= 3'd0;
        second_bucket[e] <= 1'b0;
      end else if (ask_again && return_entry == 4'(e)) begin
        ask_slot[e] <= again_slot;
        second_bucket[e] <= own_second | ask_second;
      end
    end
  end

  // Return register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= rtn_valid;
    end
  end

  dje_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (rtn_valid),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_entry <= rtn_entry;
    return_hit <= rtn_hit;
    return_slot <= rtn_slot;
    return_value <= rtn_value;
    overflow <= rtn_bucket[30];
    for (int s = 0; s < 8; s++) begin
      slot_valid[s] <= rtn_bucket[32*s + 31];
      slot_tag[s] <= rtn_bucket[32*s + 11 +: 19];
      slot_code[s] <= rtn_bucket[32*s +: 11];
    end
  end

  // Fields of the returning entry
  always_comb begin
    own_value = '0;
    own_hash = '0;
    own_second = 1'b0;
    own_code = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (return_entry == 4'(e)) begin
        own_value = value[e];
        own_hash = hash[e];
        own_second = second_bucket[e];
        own_code = code[e];
      end
    end
  end

  // Compare the full value, and look for the next slot with the same tag above the returned one
  assign value_equal = return_hit & (return_value == own_value);

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      tag_above[s] = slot_valid[s] & (slot_tag[s] == own_hash[31:13]) & (3'(s) > return_slot);
    end
    again_slot = '0;
    for (int s = 7; s >= 0; s--) begin
      if (tag_above[s]) begin
        again_slot = 3'(s);
      end
    end
  end

  assign more_slots = return_hit & (|tag_above);
  assign ask_second = ~more_slots;
  assign ask_again = return_valid & ~value_equal & (more_slots | (~own_second & overflow));
  assign fill_next = return_valid & ~ask_again;
  assign fill_data_next = value_equal ? {2'b10, 3'b000, slot_code[return_slot]} : 16'h4000;

  // Fill register, written into the translation table at the next edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_event <= 1'b0;
    end else begin
      fill_valid <= fill_next;
      fill_event <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_entry <= return_entry;
    fill_code <= own_code;
    fill_data <= fill_data_next;
    written_entry <= fill_entry;
  end

  // The freed entry still holds its word with its own fill merged, which is the word to forward
  always_comb begin
    written_word = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (written_entry == 4'(e)) begin
        written_word = word[e];
      end
    end
  end

  assign miss_idle = ~|pending & (credits == 2'd2);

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

  // Entry and credit invariants
  always_ff @(posedge clk) begin
    if (rst_n && checks_on && !scan_en) begin
      assert (!miss_open || entry_free);
      assert (!req_credit || credits != 2'd2 || send);
      assert (!return_valid || return_entry < 4'(MISS_ENTRIES));
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        if (fill_valid && fill_entry == 4'(e)) begin
          assert (pending[e]);
        end
        if (return_valid && return_entry == 4'(e)) begin
          assert (pending[e] && !request_waiting[e]);
        end
      end
    end
  end
`endif

endmodule
