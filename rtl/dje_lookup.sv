// Shared lookup unit

module dje_lookup (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Slice requests
  input  logic [3:0]        request_valid,
  input  logic [3:0][7:0]   request_bucket,
  input  logic [3:0][18:0]  request_tag,
  input  logic [3:0][2:0]   request_slot,
  input  logic [3:0][3:0]   request_entry,
  output logic [3:0]        request_credit,

  // Return to every slice
  output logic [3:0]        return_valid,
  output logic [3:0]        return_entry,
  output logic              return_hit,
  output logic [2:0]        return_slot,
  output logic [255:0]      return_bucket,
  output logic [127:0]      return_value,

  // Table writes from the dictionary loader
  input  logic              load_bucket_write,
  input  logic [3:0]        load_value_write,
  input  logic [7:0]        load_address,

  // Bucket table
  output logic              bucket_enable,
  output logic              bucket_write,
  output logic [7:0]        bucket_address,
  input  logic [255:0]      bucket_read_data,

  // Candidate value banks
  output logic [3:0]        value_enable,
  output logic              value_write,
  output logic [7:0]        value_address,
  input  logic [3:0][255:0] value_read_data,

  // Status
  output logic              lookup_taken,
  output logic              idle
);

  localparam int SLICES = 4;
  localparam int SLOTS = 8;
  localparam int REQUEST_BITS = 34;

  // Request places
  logic [SLICES-1:0][REQUEST_BITS-1:0] place_head;
  logic [SLICES-1:0]                   place_pending;

  // Arbiter
  logic [1:0]                          last_grant;
  logic [7:0]                          pending_twice;
  logic [2:0]                          pending_rotated;
  logic [1:0]                          grant_offset;
  logic                                grant_found;
  logic [1:0]                          grant_slice;
  logic [SLICES-1:0]                   grant_onehot;

  // Grant register
  logic                                grant_valid;
  logic                                grant_clk;
  logic [1:0]                          grant_source;
  logic [3:0]                          grant_entry;
  logic [7:0]                          grant_bucket;
  logic [18:0]                         grant_tag;
  logic [2:0]                          grant_slot;

  // Bucket read
  logic                                read_valid;
  logic                                read_clk;
  logic [1:0]                          read_source;
  logic [3:0]                          read_entry;
  logic [18:0]                         read_tag;
  logic [2:0]                          read_slot;

  // Bucket word register
  logic                                word_valid;
  logic                                word_clk;
  logic [1:0]                          word_source;
  logic [3:0]                          word_entry;
  logic [18:0]                         word_tag;
  logic [2:0]                          word_slot;
  logic [255:0]                        word_bucket;

  // Tag compare
  logic [SLOTS-1:0]                    slot_match;
  logic                                match_found;
  logic [2:0]                          match_slot;
  logic [10:0]                         match_code;

  // Compare register
  logic                                compare_valid;
  logic                                compare_clk;
  logic [1:0]                          compare_source;
  logic [3:0]                          compare_entry;
  logic                                compare_hit;
  logic [2:0]                          compare_slot;
  logic [10:0]                         compare_code;
  logic [255:0]                        compare_bucket;

  // Value read
  logic                                value_valid;
  logic                                value_clk;
  logic [1:0]                          value_source;
  logic [3:0]                          value_entry;
  logic                                value_hit;
  logic [2:0]                          value_slot;
  logic [1:0]                          value_bank;
  logic                                value_half;
  logic [255:0]                        value_bucket;
  logic [255:0]                        value_word;

  // Return register
  logic [SLICES-1:0]                   result_valid;
  logic                                result_clk;
  logic                                result_value_clk;
  logic [3:0]                          result_entry;
  logic                                result_hit;
  logic [2:0]                          result_slot;
  logic [255:0]                        result_bucket;
  logic [127:0]                        result_value;

  // Spine register
  logic                                spine_clk;
  logic                                spine_value_clk;

  // Store requests in arrival order
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_place
    logic [1:0][REQUEST_BITS-1:0] place_data;
    logic                         write_pointer;
    logic                         read_pointer;
    logic [1:0]                   place_count;

    for (genvar place = 0; place < 2; place++) begin : g_entry
      logic                    place_write;
      logic                    place_clk;
      logic [REQUEST_BITS-1:0] entry;

      assign place_write = request_valid[slice] && write_pointer == place;

      dje_clock_gate u_place_gate (
        .clk         (clk),
        .enable      (place_write),
        .test_enable (scan_en),
        .gated_clk   (place_clk)
      );

      always_ff @(posedge place_clk) begin
        entry <= {request_entry[slice], request_slot[slice], request_tag[slice], request_bucket[slice]};
      end

      assign place_data[place] = entry;
    end

    assign place_head[slice] = place_data[read_pointer];
    assign place_pending[slice] = place_count != 2'd0;
    assign grant_onehot[slice] = grant_found && grant_slice == slice;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
        place_count <= '0;
      end else begin
        write_pointer <= write_pointer ^ request_valid[slice];
        read_pointer <= read_pointer ^ grant_onehot[slice];
        place_count <= place_count + {1'b0, request_valid[slice]} - {1'b0, grant_onehot[slice]};
      end
    end

`ifndef SYNTHESIS
    // Start the checks after the first full reset, because the slices' requests can hold
    // any value until a reset of the specification's eight cycles has flushed them.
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
    place_no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !checks_on || scan_en) place_count <= 2'd2);
`endif
  end

  // Round robin from the slice after the last grant
  assign grant_found = place_pending != 4'd0;
  assign pending_twice = {place_pending, place_pending};
  assign pending_rotated = pending_twice[{1'b0, last_grant} + 3'd1 +: 3];

  assign grant_offset = pending_rotated[0] ? 2'd0 : pending_rotated[1] ? 2'd1 : pending_rotated[2] ? 2'd2 : 2'd3;

  assign grant_slice = last_grant + 2'd1 + grant_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
      request_credit <= '0;
    end else begin
      if (grant_found) begin
        last_grant <= grant_slice;
      end
      request_credit <= grant_onehot;
    end
  end

  // Grant register
  dje_clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (grant_found),
    .test_enable (scan_en),
    .gated_clk   (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    grant_source <= grant_slice;
    {grant_entry, grant_slot, grant_tag, grant_bucket} <= place_head[grant_slice];
  end

  // Request fields beside the bucket read
  dje_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (grant_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_source <= grant_source;
    read_entry <= grant_entry;
    read_tag <= grant_tag;
    read_slot <= grant_slot;
  end

  // Bucket word register
  dje_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_source <= read_source;
    word_entry <= read_entry;
    word_tag <= read_tag;
    word_slot <= read_slot;
    word_bucket <= bucket_read_data;
  end

  // Lowest valid slot at or above the first slot with an equal tag
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic tag_equal;

    assign tag_equal = word_bucket[32*slot+31] && word_bucket[32*slot+11 +: 19] == word_tag;

    if (slot == SLOTS - 1) begin : g_last
      assign slot_match[slot] = tag_equal;
    end else begin : g_lower
      assign slot_match[slot] = tag_equal && word_slot <= slot;
    end
  end

  always_comb begin
    match_slot = 3'd0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (slot_match[slot]) begin
        match_slot = 3'(slot);
      end
    end
  end

  assign match_found = slot_match != 8'd0;
  assign match_code = word_bucket[32*match_slot +: 11];

  // Compare register
  dje_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_source <= word_source;
    compare_entry <= word_entry;
    compare_hit <= match_found;
    compare_slot <= match_slot;
    compare_code <= match_code;
    compare_bucket <= word_bucket;
  end

  // Fields beside the value read
  dje_clock_gate u_value_gate (
    .clk         (clk),
    .enable      (compare_valid),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk) begin
    value_source <= compare_source;
    value_entry <= compare_entry;
    value_hit <= compare_hit;
    value_slot <= compare_slot;
    value_bank <= compare_code[10:9];
    value_half <= compare_code[0];
    value_bucket <= compare_bucket;
  end

  // Return register
  assign value_word = value_read_data[value_bank];

  dje_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (value_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_entry <= value_entry;
    result_hit <= value_hit;
    result_slot <= value_slot;
    result_bucket <= value_bucket;
  end

  // Load the value only on a hit, because no bank is read otherwise
  dje_clock_gate u_result_value_gate (
    .clk         (clk),
    .enable      (value_valid && value_hit),
    .test_enable (scan_en),
    .gated_clk   (result_value_clk)
  );

  always_ff @(posedge result_value_clk) begin
    result_value <= value_half ? value_word[255:128] : value_word[127:0];
  end

  // Spine register, placed between the lookup macros and the slice pins
  dje_clock_gate u_spine_gate (
    .clk         (clk),
    .enable      (result_valid != 4'd0),
    .test_enable (scan_en),
    .gated_clk   (spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    return_entry <= result_entry;
    return_hit <= result_hit;
    return_slot <= result_slot;
    return_bucket <= result_bucket;
  end

  dje_clock_gate u_spine_value_gate (
    .clk         (clk),
    .enable      (result_valid != 4'd0 && result_hit),
    .test_enable (scan_en),
    .gated_clk   (spine_value_clk)
  );

  always_ff @(posedge spine_value_clk) begin
    return_value <= result_value;
  end

  // Stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      read_valid <= 1'b0;
      word_valid <= 1'b0;
      compare_valid <= 1'b0;
      value_valid <= 1'b0;
      result_valid <= '0;
      return_valid <= '0;
    end else begin
      grant_valid <= grant_found;
      read_valid <= grant_valid;
      word_valid <= read_valid;
      compare_valid <= word_valid;
      value_valid <= compare_valid;
      result_valid <= value_valid ? 4'b0001 << value_source : 4'b0000;
      return_valid <= result_valid;
    end
  end

  // Macro ports, shared with the loader, which writes only in load
  assign bucket_enable = grant_valid || load_bucket_write;
  assign bucket_write = load_bucket_write;
  assign bucket_address = load_bucket_write ? load_address : grant_bucket;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign value_enable[bank] = load_value_write[bank] || (compare_valid && compare_hit && compare_code[10:9] == bank);
  end

  assign value_write = load_value_write != 4'd0;
  assign value_address = value_write ? load_address : compare_code[8:1];

  // Status
  assign lookup_taken = grant_valid;

  // Idle, one cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= !grant_found && !grant_valid && !read_valid && !word_valid && !compare_valid && !value_valid && result_valid == 4'd0 && return_valid == 4'd0;
    end
  end

`ifndef SYNTHESIS
  // Start the checks after the first full reset, because the slices' requests can hold any
  // value until a reset of the specification's eight cycles has flushed them.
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
  load_not_during_lookup: assert property (@(posedge clk) disable iff (!rst_n || !checks_on || scan_en)
    !((load_bucket_write || load_value_write != 4'd0) && (grant_valid || compare_valid)));
`endif

endmodule
