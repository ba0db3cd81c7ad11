// Dictionary loader

module dje_dict_load (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           port_rst_n,
  input  logic           scan_en,

  // Dictionary port
  input  logic           dict_valid,
  input  logic [255:0]   dict_data,
  input  logic [15:0]    dict_user,
  input  logic           dict_last,
  output logic           dict_ready,

  // Mode
  input  logic           run_mode_next,
  input  logic           run_request_next,
  output logic           packet_active,

  // Load bus to the slices
  output logic [3:0]     bus_valid,
  output logic [1:0]     bus_table,
  output logic [7:0]     bus_address,
  output logic [127:0]   bus_data,

  // Lookup tables at the top
  output logic           table_bucket_write,
  output logic [3:0]     table_value_write,
  output logic [7:0]     table_address,
  output logic [255:0]   table_write_data,

  // Status
  output logic           beat_taken,
  output logic           idle
);

  localparam logic [3:0] TABLE_TRANSLATION = 4'd0;
  localparam logic [3:0] TABLE_BUILD = 4'd1;
  localparam logic [3:0] TABLE_VALUE_STORE = 4'd2;
  localparam logic [3:0] TABLE_BUCKET = 4'd3;
  localparam logic [3:0] TABLE_VALUE_BANK = 4'd4;

  logic           accept;
  logic           ready_q;
  logic           ready_next;
  logic           ready_if_taken;
  logic           ready_if_held;
  logic           packet_next;

  // Beat decode
  logic           take_translation;
  logic           take_build;
  logic           take_value_store;
  logic           take_bucket;
  logic           take_value_bank;
  logic           take_single;
  logic [1:0]     take_last_step;

  // Beat register
  logic           beat_clk;
  logic [255:0]   beat_data;
  logic [7:0]     beat_line;
  logic [1:0]     beat_target;
  logic           beat_translation;
  logic           beat_build;
  logic           beat_value_store;
  logic           beat_bucket;
  logic           beat_value_bank;
  logic [1:0]     beat_step;
  logic [1:0]     beat_last_step;
  logic           beat_busy;
  logic           beat_done;
  logic [1:0]     step_next;
  logic [1:0]     last_step_next;

  // Load bus register
  logic           bus_cycle;
  logic           bus_clk;
  logic [1:0]     low_word;
  logic [1:0]     high_word;

  // Port handshake
  assign dict_ready = ready_q & port_rst_n;
  assign accept = dict_valid & dict_ready;

  // Decode the table of the beat under acceptance
  assign take_translation = dict_user[15:12] == TABLE_TRANSLATION;
  assign take_build = dict_user[15:12] == TABLE_BUILD;
  assign take_value_store = dict_user[15:12] == TABLE_VALUE_STORE;
  assign take_bucket = dict_user[15:12] == TABLE_BUCKET;
  assign take_value_bank = dict_user[15:12] == TABLE_VALUE_BANK;
  assign take_single = dict_user[15:12] > TABLE_VALUE_STORE;

  always_comb begin
    if (take_translation) begin
      take_last_step = 2'd3;
    end else if (take_build || take_value_store) begin
      take_last_step = 2'd1;
    end else begin
      take_last_step = 2'd0;
    end
  end

  // Bus cycles of the beat in the register
  assign beat_busy = beat_translation || beat_build || beat_value_store || beat_bucket || beat_value_bank;
  assign beat_done = beat_busy && beat_step == beat_last_step;

  // Step and packet state of the next cycle
  assign step_next = accept ? 2'd0 : beat_step + 2'd1;
  assign last_step_next = accept ? take_last_step : beat_last_step;
  assign packet_next = accept ? !dict_last : packet_active;

  // Ready for the next cycle. A new beat may be taken at the edge of the
  // previous beat's last bus cycle. Work out both outcomes of the handshake
  // and let it select one last, because the port's inputs arrive at 55% of
  // the period.
  assign ready_if_taken = !run_mode_next && (!run_request_next || !dict_last) && take_single;
  assign ready_if_held = !run_mode_next && (!run_request_next || packet_active) && (!beat_busy || beat_done || beat_step + 2'd1 == beat_last_step);
  assign ready_next = accept ? ready_if_taken : ready_if_held;

  // Beat data
  dje_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= dict_data;
    beat_line <= dict_user[7:0];
    beat_target <= take_value_bank ? dict_user[9:8] : dict_user[11:10];
  end

  // Control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      packet_active <= 1'b0;
      beat_translation <= 1'b0;
      beat_build <= 1'b0;
      beat_value_store <= 1'b0;
      beat_bucket <= 1'b0;
      beat_value_bank <= 1'b0;
      beat_step <= '0;
      beat_last_step <= '0;
      beat_taken <= 1'b0;
    end else begin
      ready_q <= ready_next;
      packet_active <= packet_next;
      beat_step <= step_next;
      beat_last_step <= last_step_next;
      beat_taken <= accept;
      if (accept) begin
        beat_translation <= take_translation;
        beat_build <= take_build;
        beat_value_store <= take_value_store;
        beat_bucket <= take_bucket;
        beat_value_bank <= take_value_bank;
      end else if (beat_done) begin
        beat_translation <= 1'b0;
        beat_build <= 1'b0;
        beat_value_store <= 1'b0;
        beat_bucket <= 1'b0;
        beat_value_bank <= 1'b0;
      end
    end
  end

  // Translation words go out one at a time, build and value store words in halves
  assign bus_cycle = beat_translation || beat_build || beat_value_store;
  assign low_word = beat_translation ? beat_step : {beat_step[0], 1'b0};
  assign high_word = {beat_step[0], 1'b1};

  dje_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (bus_cycle),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (beat_translation) begin
      bus_table <= 2'd0;
      bus_address <= {2'b00, beat_line[3:0], beat_step};
    end else begin
      bus_table <= beat_build ? 2'd1 : 2'd2;
      bus_address <= {beat_line[6:0], beat_step[0]};
    end
    bus_data <= {beat_data[64*high_word +: 64], beat_data[64*low_word +: 64]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= '0;
    end else if (!bus_cycle) begin
      bus_valid <= 4'b0000;
    end else if (beat_build) begin
      bus_valid <= 4'b1111;
    end else begin
      bus_valid <= 4'b0001 << beat_target;
    end
  end

  // Bucket and value bank words take one cycle
  assign table_bucket_write = beat_bucket;
  assign table_address = beat_line;
  assign table_write_data = beat_data;

  assign table_value_write = beat_value_bank ? 4'b0001 << beat_target : 4'b0000;

  // Idle, one cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= !beat_busy && bus_valid == 4'd0;
    end
  end

endmodule
