// Probe port register

module dje_probe_in (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             accept,
  input  logic [3:0]       port_lane_valid,
  input  logic [3:0][9:0]  port_lane_code,
  input  logic [3:0][31:0] port_lane_row,
  output logic [3:0]       lane_valid,
  output logic [3:0][9:0]  lane_code,
  output logic [3:0][31:0] lane_row,
  output logic [2:0]       lane_count
);

  logic       beat_clk;
  logic [3:0] lane_taken;

  // Lane fields
  dje_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    lane_code <= port_lane_code;
    lane_row <= port_lane_row;
  end

  // Lane valids and their count. The count is registered here for
  // PROBE_COUNT, so that the counter's adder starts at a flop of its own.
  assign lane_taken = port_lane_valid & {4{accept}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
      lane_count <= '0;
    end else begin
      lane_valid <= lane_taken;
      lane_count <= {2'b00, lane_taken[0]} + {2'b00, lane_taken[1]} + {2'b00, lane_taken[2]} + {2'b00, lane_taken[3]};
    end
  end

endmodule
