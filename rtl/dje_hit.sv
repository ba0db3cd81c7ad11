// Entry select and result

module dje_hit (
  input  logic         clk,
  input  logic         rst_n,

  // Translation read stage
  input  logic         read_valid,
  input  logic [7:0]   read_code,
  input  logic [31:0]  read_row,
  input  logic         word_forward,
  input  logic [63:0]  written_word,
  input  logic [63:0]  table_read_data,

  // Fill written at the decision edge
  input  logic         fill_valid,
  input  logic [7:0]   fill_code,
  input  logic [15:0]  fill_data,

  // Decision
  output logic         entry_known,
  output logic [63:0]  decision_word,

  // Build table
  output logic         build_enable,
  output logic [7:0]   build_address,
  input  logic [127:0] build_read_data,

  // Result
  output logic         credit_return,
  output logic         res_valid,
  output logic [31:0]  res_row,
  output logic [14:0]  res_payload,
  output logic         res_match
);

  logic [15:0] word_entry;
  logic        fill_match;
  // Entry bits 13:11 are written zero and never read
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] entry;
  // verilator lint_on UNUSEDSIGNAL
  logic        result_valid;
  logic        result_hit;
  logic [2:0]  result_select;
  logic [31:0] result_row;
  logic [15:0] build_entry;

  // A fill written at the read edge leaves the table output undefined, so the fill's copy replaces the whole word
  assign decision_word = word_forward ? written_word : table_read_data;

  // Select the probe's entry
  always_comb begin
    word_entry = decision_word[15:0];
    case (read_code[1:0])
      2'd1: word_entry = decision_word[31:16];
      2'd2: word_entry = decision_word[47:32];
      2'd3: word_entry = decision_word[63:48];
      default: word_entry = decision_word[15:0];
    endcase
  end

  // Use the outcome of a fill of the same code written at the decision edge
  assign fill_match = fill_valid & (fill_code == read_code);
  assign entry = fill_match ? fill_data : word_entry;

  assign entry_known = entry[15] | entry[14];

  // Read the build table for a valid entry
  assign build_enable = read_valid & entry[15];
  assign build_address = entry[10:3];

  // Decision stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_hit <= 1'b0;
    end else begin
      result_valid <= read_valid & entry_known;
      result_hit <= read_valid & entry[15];
    end
  end

  always_ff @(posedge clk) begin
    result_select <= entry[2:0];
    result_row <= read_row;
  end

  // A probe that leaves the decision with its result returns its replay credit
  assign credit_return = result_valid;

  // Select the build entry
  always_comb begin
    build_entry = build_read_data[15:0];
    for (int e = 1; e < 8; e++) begin
      if (result_select == 3'(e)) begin
        build_entry = build_read_data[16*e +: 16];
      end
    end
  end

  // Output register, zero payload and match for an absent code
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    res_row <= result_row;
    res_payload <= result_hit ? build_entry[14:0] : 15'd0;
    res_match <= result_hit & build_entry[15];
  end

endmodule
