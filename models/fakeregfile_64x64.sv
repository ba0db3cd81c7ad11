// Simulation model of fakeregfile_64x64

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];
  logic        unknown;
  logic        four_state;
  logic        read_edge;
  logic        read_enabled;
  logic [5:0]  read_address;
  logic        write_edge;
  logic [5:0]  write_address;
  logic [63:0] written_word;
  logic [63:0] last_read;

  // Two-state simulators turn X into a value, so invalid read data is then the inverse of the last word read, or of the word written.
  // Any use of it in place of forwarded or registered data still shows as a wrong result.
  initial unknown = 1'bx;
  assign four_state = (unknown !== 1'b0) && (unknown !== 1'b1);

  // Read port
  // A read of the word that wclk writes at the same edge returns unknown data, whichever clock comes first.
  always @(posedge rclk) begin
    read_edge = 1'b1;
    read_enabled = (ren_in === 1'b1);
    read_address = raddr_in;
    if (read_enabled && write_edge && write_address == raddr_in) begin
      rdata_out <= four_state ? 'x : ~written_word;
    end else if (read_enabled) begin
      rdata_out <= memory[raddr_in];
      last_read <= memory[raddr_in];
    end else if (four_state) begin
      rdata_out <= 'x;
    end else begin
      rdata_out <= ~last_read;
    end
  end

  always @(negedge rclk) begin
    read_edge = 1'b0;
  end

  // Write port, one bit for each mask bit that is 1
  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      write_edge = 1'b1;
      write_address = waddr_in;
      written_word = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      memory[waddr_in] <= written_word;
      if (read_edge && read_enabled && read_address == waddr_in) begin
        rdata_out <= four_state ? 'x : ~written_word;
      end
    end
  end

  always @(negedge wclk) begin
    write_edge = 1'b0;
  end

endmodule
