// CRC-32C of a probe value

module dje_hash (
  input  logic [127:0] value,
  output logic [31:0]  hash
);

  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;

  // Run the reflected CRC over the value, byte 0 first and least significant bit first
  function automatic logic [31:0] advance(input logic [31:0] start, input logic [127:0] data);
    logic [31:0] state;
    state = start;
    for (int i = 0; i < 128; i++) begin
      state = {1'b0, state[31:1]} ^ ({32{state[0] ^ data[i]}} & POLYNOMIAL);
    end
    return state;
  endfunction

  // Collect the value bits that reach one hash bit
  function automatic logic [127:0] input_mask(input logic [4:0] bit_index);
    logic [127:0] mask;
    logic [31:0] column;
    for (int i = 0; i < 128; i++) begin
      column = advance(32'h0, 128'h1 << i);
      mask[i] = column[bit_index];
    end
    return mask;
  endfunction

  // The CRC is affine in the value, so each hash bit is a parity of the value plus a constant
  localparam logic [31:0] OFFSET = ~advance(32'hFFFFFFFF, 128'h0);

  for (genvar j = 0; j < 32; j++) begin : g_bit
    localparam logic [127:0] MASK = input_mask(5'(j));
    assign hash[j] = ^(value & MASK) ^ OFFSET[j];
  end

endmodule
