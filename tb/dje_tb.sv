// Malaga-DJE top-level testbench

`timescale 1ns/1ps

module dje_tb;

  localparam int ROWS = 65536;
  localparam int PROBE_LINES = 1024;
  localparam int DICT_LINES = 2048;
  localparam int CODES = 1024;
  localparam string CASES = "tests/cases/";

  // Register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_CYCLE = 12'h010;
  localparam logic [11:0] ADDRESS_PROBE = 12'h014;
  localparam logic [11:0] ADDRESS_RESULT = 12'h018;
  localparam logic [11:0] ADDRESS_FILL = 12'h01C;
  localparam logic [11:0] ADDRESS_LOOKUP = 12'h020;
  localparam logic [11:0] ADDRESS_DICT = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h444A4501;

  localparam int STATUS_MODE = 0;
  localparam int STATUS_PENDING = 1;
  localparam int STATUS_IDLE = 2;
  localparam int STATUS_PACKET = 3;
  localparam int STATUS_CLK_RESET = 4;

  localparam int HIT_LATENCY_LIMIT = 10;

  localparam int HIT_TRANSFER_EDGE = 7;

  // A hit enters its slice's input register at edge 2 and is transferred at
  // edge 7 when nothing holds it in the result path
  localparam int HIT_ENTRY_TO_TRANSFER = 5;

  // A miss in a hit stream, with no other miss near it, must be answered
  // within this many cycles, because a ready replay may wait only eight
  // cycles before the dispatcher lets it issue. The rest covers the lookup
  // round trip and the beats already queued.
  localparam int SPARSE_MISS_LIMIT = 120;
  localparam real MISSES_GOAL = 1.0;
  localparam int RESET_CLK_CYCLES = 8;
  localparam int RESET_HCLK_CYCLES = 2;

  // Streams with a stall of the result stream. The port must reopen within
  // RECOVERY_LIMIT cycles of the first high edge after the stall, which
  // leaves room for the eight beats of the output FIFO, the queues behind
  // them and the registered tready.
  localparam int STALL_LEAD = 150;
  localparam int STALL_TAIL = 300;
  localparam int RECOVERY_LIMIT = 16;
  localparam int WARMUP_BEATS = 8;
  localparam int ADMISSION_LEAD = 40;
  localparam int ADMISSION_STALL = 64;
  localparam int ADMISSION_TAIL = 60;

  // CONTROL writes with hresetn first seen at each hclk edge from the end of
  // the data phase to past the latest apply. The launch cannot be seen at the
  // ports and falls on few clk phases, so each round first moves clk against
  // hclk by a fraction of its period.
  localparam int LAUNCH_RESET_CASES = 12;
  localparam int LAUNCH_RESET_ROUNDS = 4;

  // The dictionary port opens at this clk edge after rst_n rises, counting
  // the first edge after the release as edge 1. The two flops of the reset
  // synchronizer take edges 1 and 2, and the port's gating is released two
  // edges after the logic behind it.
  localparam int DICT_OPEN_EDGE = 5;

  // With test_mode high both synchronizers pass rst_n straight through, so
  // only the loader's own ready flop is left and the port opens at edge 2
  localparam int BYPASS_DICT_OPEN_EDGE = 2;

  // A CONTROL write is applied at most APPLY_LIMIT_CLK clk and
  // APPLY_LIMIT_HCLK hclk cycles after its data phase starts. Waits for a
  // write to take effect allow a wide margin of APPLY_CYCLES clk cycles.
  localparam int APPLY_LIMIT_CLK = 10;
  localparam int APPLY_LIMIT_HCLK = 6;
  localparam int APPLY_CYCLES = 100;

  // Scan shift
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int SCAN_ENABLE_DELAY = 3;
  localparam int SCAN_SHIFT_CYCLES = 300;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         s_axis_probe_tvalid;
  logic         s_axis_probe_tready;
  logic [255:0] s_axis_probe_tdata;
  logic [31:0]  s_axis_probe_tkeep;
  logic         m_axis_result_tvalid;
  logic         m_axis_result_tready;
  logic [255:0] m_axis_result_tdata;
  logic [31:0]  m_axis_result_tkeep;
  logic         s_axis_dict_tvalid;
  logic         s_axis_dict_tready;
  logic [255:0] s_axis_dict_tdata;
  logic [15:0]  s_axis_dict_tuser;
  logic         s_axis_dict_tlast;
  logic         hclk;
  logic         hresetn;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  malaga_dje dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .s_axis_probe_tvalid  (s_axis_probe_tvalid),
    .s_axis_probe_tready  (s_axis_probe_tready),
    .s_axis_probe_tdata   (s_axis_probe_tdata),
    .s_axis_probe_tkeep   (s_axis_probe_tkeep),
    .m_axis_result_tvalid (m_axis_result_tvalid),
    .m_axis_result_tready (m_axis_result_tready),
    .m_axis_result_tdata  (m_axis_result_tdata),
    .m_axis_result_tkeep  (m_axis_result_tkeep),
    .s_axis_dict_tvalid   (s_axis_dict_tvalid),
    .s_axis_dict_tready   (s_axis_dict_tready),
    .s_axis_dict_tdata    (s_axis_dict_tdata),
    .s_axis_dict_tuser    (s_axis_dict_tuser),
    .s_axis_dict_tlast    (s_axis_dict_tlast),
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // Run selection and clocks
  string test_name;
  real   clk_period_ns;
  real   clk_half_ns;
  real   clk_stretch_ns;
  real   hclk_half_ns;

  initial begin
    clk = 1'b0;
    clk_period_ns = 1.0869;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 1.0869;
    end
    clk_half_ns = clk_period_ns / 2.0;
    clk_stretch_ns = 0.0;
    #0.31;
    forever begin
      #(clk_half_ns);
      clk = ~clk;

      // one longer low phase moves clk against hclk
      if (!clk && clk_stretch_ns > 0.0) begin
        #(clk_stretch_ns);
        clk_stretch_ns = 0.0;
      end
    end
  end

  initial begin
    hclk = 1'b0;
    hclk_half_ns = HCLK_PERIOD_NS / 2.0;
    #0.87;
    forever begin
      #(hclk_half_ns);
      hclk = ~hclk;
    end
  end

  // Each clock takes its new period from its next phase on
  task automatic set_clock_periods(input real clk_ns, input real hclk_ns);
    clk_half_ns = clk_ns / 2.0;
    hclk_half_ns = hclk_ns / 2.0;
  endtask

  // Bench state
  longint      cycle;
  logic [9:0]  row_code [ROWS];
  logic [15:0] row_expect [ROWS];
  logic [1:0]  row_state [ROWS];
  logic        row_known [ROWS];
  logic [1:0]  row_position [ROWS];
  logic        row_straight [ROWS];
  longint      row_accept [ROWS];
  longint      row_done [ROWS];
  int          next_row;
  int          outstanding;
  int          lost_rows;
  int          ordered [4][$];

  logic [23:0] outcome [CODES];
  logic        filled [CODES];

  int unsigned expect_probes;
  int unsigned expect_results;
  int unsigned expect_fills;
  int unsigned expect_lookups;
  int unsigned expect_dict;

  longint      probe_beats_accepted;
  longint      last_probe_accept;
  longint      last_ready_low;
  int          edge_stall_hits;
  int          edge_stall_late;
  longint      result_lanes;
  longint      last_result_cycle;
  int          phase_latency_max;
  int          figure_latency_max;
  logic        latency_figure_phase;
  logic        sparse_miss_phase;
  int          sparse_miss_max;

  logic        spread_measure;
  longint      spread_first;
  longint      spread_lanes;

  logic        checks_armed;
  logic        ahb_checks_armed;
  logic        reset_seen_since_edge;
  logic        result_stalled;
  logic [255:0] stalled_data;
  logic [31:0]  stalled_keep;
  logic        forbid_probe_accept;
  logic        forbid_dict_accept;
  logic        expect_probe_ready_low;
  logic        expect_dict_ready_low;

  int          ready_policy;
  int          ready_low_percent;

  // Edges at which ready policy 5 holds m_axis_result_tready low
  localparam longint STALL_NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  longint      stall_first;
  int          stall_cycles;

  longint      release_cycle;
  logic        release_tracked;
  logic        dict_open_seen;
  int          dict_open_edge;

  logic        admission_check;

  // Result path and admission record for the queue check
  logic        result_path_clear;
  logic        queue_watch;
  longint      watch_first_edge;
  logic        watch_ready [$];

  // Inputs change this long after a clock edge, so no input moves at an edge
  localparam real DRIVE_NS = 0.1;

  logic        probe_taken;
  logic        dict_taken;
  logic        dict_ready_sampled;
  logic [31:0] hrdata_sampled;

  task automatic clk_edge();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  task automatic hclk_edge();
    @(posedge hclk);
    #(DRIVE_NS);
  endtask

  function automatic logic [15:0] row_salt(input int index);
    logic [31:0] mixed;
    mixed = index * 32'd40503;
    return mixed[23:8] ^ 16'h5A3C;
  endfunction

  function automatic logic [31:0] row_id(input int index);
    return {row_salt(index), index[15:0]};
  endfunction

  task automatic fail(input string reason);
    $display("BENCH FAIL: %s (run %s, clk cycle %0d, time %0t)", reason, test_name, cycle, $time);
    $finish;

    // hold the caller so that nothing after the failure runs
    forever #1;
  endtask

  task automatic note(input string text);
    $display("[%s %0d] %s", test_name, cycle, text);
  endtask

  // Reset of the bench's own records
  task automatic forget_rows();
    for (int index = 0; index < next_row; index++) begin
      if (row_state[index] == 2'd1) begin
        row_state[index] = 2'd3;
        lost_rows++;
      end
    end
    outstanding = 0;
    for (int s = 0; s < 4; s++) begin
      ordered[s].delete();
    end
  endtask

  task automatic clear_expected_counters();
    expect_probes = 0;
    expect_results = 0;
    expect_fills = 0;
    expect_lookups = 0;
    expect_dict = 0;
  endtask

  task automatic forget_fills();
    for (int code = 0; code < CODES; code++) begin
      filled[code] = 1'b0;
    end
  endtask

  task automatic init_bench_state();
    cycle = 0;
    next_row = 0;
    outstanding = 0;
    lost_rows = 0;
    for (int index = 0; index < ROWS; index++) begin
      row_state[index] = 2'd0;
      row_code[index] = '0;
      row_expect[index] = '0;
      row_known[index] = 1'b0;
      row_position[index] = 2'd0;
      row_straight[index] = 1'b0;
      row_accept[index] = 0;
      row_done[index] = 0;
    end
    for (int code = 0; code < CODES; code++) begin
      outcome[code] = '0;
      filled[code] = 1'b0;
    end
    clear_expected_counters();
    probe_beats_accepted = 0;
    last_probe_accept = 0;
    last_ready_low = -1;
    edge_stall_hits = 0;
    edge_stall_late = 0;
    result_lanes = 0;
    last_result_cycle = 0;
    phase_latency_max = 0;
    figure_latency_max = 0;
    latency_figure_phase = 1'b0;
    sparse_miss_phase = 1'b0;
    sparse_miss_max = 0;
    spread_measure = 1'b0;
    spread_first = -1;
    spread_lanes = 0;
    checks_armed = 1'b0;
    ahb_checks_armed = 1'b0;
    reset_seen_since_edge = 1'b0;
    result_stalled = 1'b0;
    stalled_data = '0;
    stalled_keep = '0;
    forbid_probe_accept = 1'b0;
    forbid_dict_accept = 1'b0;
    expect_probe_ready_low = 1'b0;
    expect_dict_ready_low = 1'b0;
    ready_policy = 0;
    ready_low_percent = 0;
    probe_taken = 1'b0;
    dict_taken = 1'b0;
    dict_ready_sampled = 1'b0;
    hrdata_sampled = '0;
    released_probe_taken = 1'b0;
    release_cycle = 0;
    release_tracked = 1'b0;
    dict_open_seen = 1'b0;
    dict_open_edge = DICT_OPEN_EDGE;
    admission_check = 1'b0;
    result_path_clear = 1'b0;
    queue_watch = 1'b0;
    watch_first_edge = 0;
    watch_ready.delete();
    stall_first = STALL_NEVER;
    stall_cycles = 0;
    late_beats = 0;
    case_start = 0;
  endtask

  // Interface monitor, clk side
  logic [1:0] beat_slice_lanes [4];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    probe_taken = rst_n && s_axis_probe_tvalid && s_axis_probe_tready;
    dict_taken = rst_n && s_axis_dict_tvalid && s_axis_dict_tready;
    dict_ready_sampled = rst_n && s_axis_dict_tready;

    if (checks_armed && !rst_n) begin
      if (s_axis_probe_tready || s_axis_dict_tready || m_axis_result_tvalid) begin
        fail("a clk-domain port is ready or valid while rst_n is asserted");
      end
    end

    // s_axis_dict_tready stays low until its edge after the release of rst_n
    if (checks_armed && rst_n && release_tracked) begin
      if (cycle - release_cycle + 1 < dict_open_edge && s_axis_dict_tready) begin
        fail($sformatf("s_axis_dict_tready high at clk edge %0d after rst_n rose, before edge %0d",
                       cycle - release_cycle + 1, dict_open_edge));
      end
      if (cycle - release_cycle + 1 == dict_open_edge) begin
        dict_open_seen = s_axis_dict_tready;
        release_tracked = 1'b0;
      end
    end

    if (checks_armed && rst_n) begin
      if (expect_probe_ready_low && s_axis_probe_tready) begin
        fail("s_axis_probe_tready is high in load");
      end
      if (expect_dict_ready_low && s_axis_dict_tready) begin
        fail("s_axis_dict_tready is high in run");
      end
    end

    // Admission takes m_axis_result_tready of the cycle before, so no beat
    // is taken at the edge after a low edge
    if (admission_check && rst_n && s_axis_probe_tvalid && s_axis_probe_tready
        && last_ready_low == cycle - 1) begin
      fail("a probe beat was taken at the edge after m_axis_result_tready was low");
    end

    // s_axis_probe_tready of the cycle that ends at this edge
    if (queue_watch) begin
      if (watch_ready.size() == 0) begin
        watch_first_edge = cycle;
      end
      watch_ready.push_back(rst_n && s_axis_probe_tready);
    end

    // Results are timed only with m_axis_result_tready high at every edge
    // from their beat's acceptance through their transfer
    if (!m_axis_result_tready) begin
      last_ready_low = cycle;
    end

    // probe acceptance
    if (checks_armed && rst_n && s_axis_probe_tvalid && s_axis_probe_tready) begin
      if (forbid_probe_accept) begin
        fail("a probe beat was accepted where none may be");
      end
      probe_beats_accepted++;
      last_probe_accept = cycle;
      for (int s = 0; s < 4; s++) begin
        beat_slice_lanes[s] = 2'd0;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (s_axis_probe_tkeep[8 * lane]) begin
          int index;
          logic [9:0] code;
          index = int'(s_axis_probe_tdata[64 * lane +: 16]);
          code = s_axis_probe_tdata[64 * lane + 32 +: 10];
          row_position[index] = beat_slice_lanes[code[1:0]];
          beat_slice_lanes[code[1:0]]++;
          if (row_state[index] != 2'd0) begin
            fail($sformatf("bench offered row %0d twice", index));
          end
          row_state[index] = 2'd1;
          row_code[index] = code;
          row_expect[index] = outcome[code][15:0];
          row_known[index] = outcome[code][20];
          row_accept[index] = cycle;
          outstanding++;
          expect_probes++;
          if (outcome[code][20]) begin
            ordered[code[1:0]].push_back(index);
          end else if (!filled[code]) begin
            filled[code] = 1'b1;
            expect_fills++;
            expect_lookups += 32'(outcome[code][19:16]);
          end
        end
      end
    end

    // dictionary acceptance
    if (checks_armed && rst_n && s_axis_dict_tvalid && s_axis_dict_tready) begin
      if (forbid_dict_accept) begin
        fail("a dictionary beat was accepted where none may be");
      end
      expect_dict++;
      if (s_axis_dict_tuser[15:12] == 4'd0) begin
        for (int local_code = 0; local_code < 16; local_code++) begin
          filled[{s_axis_dict_tuser[3:0], local_code[3:0], s_axis_dict_tuser[11:10]}] = 1'b0;
        end
      end
    end

    // result stream
    if (checks_armed && rst_n) begin
      if (result_stalled && !reset_seen_since_edge) begin
        if (!m_axis_result_tvalid) begin
          fail("m_axis_result_tvalid dropped before the beat was transferred");
        end
        if (m_axis_result_tdata != stalled_data || m_axis_result_tkeep != stalled_keep) begin
          fail("result beat changed while m_axis_result_tready was low");
        end
      end
      result_stalled = m_axis_result_tvalid && !m_axis_result_tready;
      stalled_data = m_axis_result_tdata;
      stalled_keep = m_axis_result_tkeep;
      if (m_axis_result_tvalid && m_axis_result_tready) begin
        check_result_beat();
      end

      // The output register is loaded from the FIFO whenever it is free, so
      // the FIFO is empty in a cycle without m_axis_result_tvalid, and stays
      // empty while the output register is free at every edge. A beat
      // transferred then went straight from the slices to the output register.
      if (!m_axis_result_tvalid) begin
        result_path_clear = 1'b1;
      end else if (!m_axis_result_tready) begin
        result_path_clear = 1'b0;
      end
    end else begin
      result_stalled = 1'b0;
      result_path_clear = 1'b0;
    end
    reset_seen_since_edge = 1'b0;
  end

  task automatic check_result_beat();
    int lanes;
    lanes = 0;
    for (int lane = 0; lane < 4; lane++) begin
      logic [63:0] data;
      logic [7:0]  keep;
      data = m_axis_result_tdata[64 * lane +: 64];
      keep = m_axis_result_tkeep[8 * lane +: 8];
      if (keep == 8'h00) begin
        if (data != 64'd0) begin
          fail($sformatf("empty result lane %0d is not zero: %h", lane, data));
        end
      end else if (keep != 8'hFF) begin
        fail($sformatf("result lane %0d has tkeep %h", lane, keep));
      end else begin
        int index;
        int latency;
        lanes++;
        index = int'(data[15:0]);
        if (data[31:0] != row_id(index)) begin
          fail($sformatf("result lane %0d carries row ID %h that was never sent", lane, data[31:0]));
        end
        case (row_state[index])
          2'd0: fail($sformatf("result for row %h that was never accepted", data[31:0]));
          2'd2: fail($sformatf("second result for row %h", data[31:0]));
          2'd3: fail($sformatf("result for row %h, which was lost in a reset", data[31:0]));
          default: ;
        endcase
        if (row_code[index][1:0] != lane[1:0]) begin
          fail($sformatf("result of code %0d (slice %0d) in lane %0d", row_code[index],
                         row_code[index][1:0], lane));
        end
        if (data[63:48] != 16'd0) begin
          fail($sformatf("result lane %0d bits 63:48 are %h", lane, data[63:48]));
        end
        if (data[47:32] != row_expect[index]) begin
          fail($sformatf("code %0d row %h: match %0d payload %0d, model gives match %0d payload %0d",
                         row_code[index], data[31:0], data[47], data[46:32],
                         row_expect[index][15], row_expect[index][14:0]));
        end
        if (row_known[index]) begin
          if (ordered[lane].size() == 0) begin
            fail($sformatf("hit of code %0d row %h left slice %0d, which owes no hit", row_code[index],
                           data[31:0], lane));
          end
          if (ordered[lane][0] != index) begin
            fail($sformatf("hit of code %0d row %h left slice %0d ahead of row %h, accepted %0d cycles earlier",
                           row_code[index], data[31:0], lane, row_id(ordered[lane][0]),
                           row_accept[index] - row_accept[ordered[lane][0]]));
          end
          void'(ordered[lane].pop_front());
          latency = int'(cycle - row_accept[index]);
          if (last_ready_low < row_accept[index]) begin
            if (latency > HIT_LATENCY_LIMIT) begin
              fail($sformatf("hit of code %0d row %h took %0d cycles", row_code[index], data[31:0],
                             latency));
            end
            if (latency != HIT_TRANSFER_EDGE + int'(row_position[index])) begin
              fail($sformatf("hit of code %0d row %h, lane %0d of its slice in the beat, left at edge %0d, not %0d",
                             row_code[index], data[31:0], row_position[index], latency,
                             HIT_TRANSFER_EDGE + int'(row_position[index])));
            end
            if (latency > phase_latency_max) begin
              phase_latency_max = latency;
            end
            if (latency_figure_phase && latency > figure_latency_max) begin
              figure_latency_max = latency;
            end
          end else if (last_ready_low == row_accept[index]) begin
            edge_stall_hits++;
            if (latency != HIT_TRANSFER_EDGE + int'(row_position[index])) begin
              edge_stall_late++;
            end
          end
        end
        if (!row_known[index] && sparse_miss_phase && last_ready_low < row_accept[index]) begin
          if (cycle - row_accept[index] > SPARSE_MISS_LIMIT) begin
            fail($sformatf("miss of code %0d row %h in a hit stream took %0d cycles", row_code[index],
                           data[31:0], cycle - row_accept[index]));
          end
          if (int'(cycle - row_accept[index]) > sparse_miss_max) begin
            sparse_miss_max = int'(cycle - row_accept[index]);
          end
        end
        row_state[index] = 2'd2;
        row_done[index] = cycle;
        row_straight[index] = result_path_clear;
        outstanding--;
        expect_results++;
      end
    end
    if (lanes == 0) begin
      fail("m_axis_result_tvalid with no lane in use");
    end
    result_lanes += lanes;
    last_result_cycle = cycle;
    if (spread_measure) begin
      if (spread_first < 0) begin
        spread_first = cycle;
      end
      if (cycle >= spread_first + 32 && cycle < spread_first + 32 + 256) begin
        spread_lanes += lanes;
      end
    end
  endtask

  // The outputs must drop as soon as rst_n is asserted
  always @(negedge rst_n) begin
    if (checks_armed) begin
      forget_rows();
    end
    expect_probe_ready_low = 1'b1;
    expect_dict_ready_low = 1'b0;
    clear_expected_counters();
    forget_fills();
    reset_seen_since_edge = 1'b1;
    #0.01;
    checks_armed = 1'b1;
    if (!rst_n && (s_axis_probe_tready || s_axis_dict_tready || m_axis_result_tvalid)) begin
      fail("a clk-domain port stayed ready or valid after rst_n fell");
    end
  end

  // Count clk edges from the release of rst_n, once the checks are armed
  always @(posedge rst_n) begin
    if (checks_armed) begin
      release_cycle = cycle;
      release_tracked = 1'b1;
      dict_open_seen = 1'b0;
      dict_open_edge = test_mode ? BYPASS_DICT_OPEN_EDGE : DICT_OPEN_EDGE;
    end
  end

  // Interface monitor, hclk side
  always @(posedge hclk) begin
    hrdata_sampled = ahb_hrdata;
    if (!hresetn) begin
      ahb_checks_armed <= 1'b1;
    end
    if (ahb_checks_armed && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail($sformatf("AHB slave answered hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    end
  end

  // Result ready policy
  always begin
    clk_edge();
    case (ready_policy)
      0: m_axis_result_tready = 1'b1;
      1: m_axis_result_tready = ($urandom_range(99) >= ready_low_percent);
      2: m_axis_result_tready = 1'b0;
      3: m_axis_result_tready = (cycle % 64) >= 48;
      4: m_axis_result_tready = 1'($urandom());
      5: m_axis_result_tready = cycle < stall_first || cycle >= stall_first + stall_cycles;
      default: m_axis_result_tready = 1'b1;
    endcase
  end

  // Probe beats
  logic [287:0] probe_memory [PROBE_LINES];
  longint       beat_accept [PROBE_LINES];
  int           beat_first_row [PROBE_LINES];
  int           probe_lines;
  logic         stop_probes;
  logic         probes_playing;

  task automatic load_probes(input string name);
    for (int line = 0; line < PROBE_LINES; line++) begin
      probe_memory[line] = '0;
      probe_memory[line][279] = 1'b1;
    end
    $readmemh({CASES, name}, probe_memory);
    probe_lines = 0;
    while (probe_lines < PROBE_LINES && !probe_memory[probe_lines][279]) begin
      probe_lines++;
    end
    if (probe_lines == 0 || probe_lines == PROBE_LINES) begin
      fail({"cannot read ", name});
    end
  endtask

  task automatic present_probe(input logic [287:0] line);
    logic [255:0] data;
    logic [31:0]  keep;
    data = line[255:0];
    keep = $urandom();
    for (int lane = 0; lane < 4; lane++) begin
      keep[8 * lane] = line[256 + lane];
      if (line[256 + lane]) begin
        if (next_row >= ROWS) begin
          fail("bench ran out of row IDs");
        end
        data[64 * lane +: 32] = row_id(next_row);
        next_row++;
      end
    end
    s_axis_probe_tdata = data;
    s_axis_probe_tkeep = keep;
    s_axis_probe_tvalid = 1'b1;
  endtask

  task automatic play_probes(input string name);
    probes_playing = 1'b1;
    load_probes(name);
    for (int line = 0; line < probe_lines; line++) begin
      logic [287:0] beat;
      beat = probe_memory[line];
      beat_accept[line] = -1;
      if (stop_probes) begin
        break;
      end
      if (beat[272]) begin
        s_axis_probe_tvalid = 1'b0;
        wait_drain(5000);
      end
      if (beat[287:280] != 8'd0) begin
        s_axis_probe_tvalid = 1'b0;
        repeat (int'(beat[287:280])) clk_edge();
      end
      beat_first_row[line] = next_row;
      present_probe(beat);
      for (int waited = 0; ; waited++) begin
        clk_edge();
        if (probe_taken) begin
          beat_accept[line] = cycle - 1;
          break;
        end
        if (stop_probes) begin
          break;
        end
        if (waited > 5000) begin
          fail($sformatf("probe beat %0d of %s not accepted within 5000 cycles", line, name));
        end
      end
    end
    s_axis_probe_tvalid = 1'b0;
    probes_playing = 1'b0;
  endtask

  // Dictionary beats
  logic [287:0] dict_memory [DICT_LINES];
  int           dict_lines;
  logic         stop_dict;
  int           dict_played;

  task automatic load_dict(input string name);
    for (int line = 0; line < DICT_LINES; line++) begin
      dict_memory[line] = '0;
      dict_memory[line][279] = 1'b1;
    end
    $readmemh({CASES, name}, dict_memory);
    dict_lines = 0;
    while (dict_lines < DICT_LINES && !dict_memory[dict_lines][279]) begin
      dict_lines++;
    end
    if (dict_lines == 0 || dict_lines == DICT_LINES) begin
      fail({"cannot read ", name});
    end
  endtask

  task automatic play_dict_lines(input int first, input int count);
    dict_played = 0;
    for (int line = first; line < first + count && line < dict_lines; line++) begin
      logic [287:0] beat;
      longint waited;
      beat = dict_memory[line];
      if (stop_dict) begin
        break;
      end
      if (beat[287:280] != 8'd0) begin
        s_axis_dict_tvalid = 1'b0;
        repeat (int'(beat[287:280])) clk_edge();
      end
      s_axis_dict_tdata = beat[255:0];
      s_axis_dict_tuser = beat[271:256];
      s_axis_dict_tlast = beat[272];
      s_axis_dict_tvalid = 1'b1;
      waited = 0;
      forever begin
        clk_edge();
        if (dict_taken) begin
          dict_played++;
          break;
        end
        if (stop_dict) begin
          break;
        end
        waited++;
        if (waited > 5000) begin
          fail("dictionary beat not accepted within 5000 cycles");
        end
      end
    end
    s_axis_dict_tvalid = 1'b0;
    s_axis_dict_tlast = 1'b0;
  endtask

  task automatic play_dict(input string name);
    load_dict(name);
    play_dict_lines(0, dict_lines);
    note($sformatf("loaded %s, %0d beats", name, dict_played));
  endtask

  task automatic load_outcome(input string name);
    logic [23:0] table_lines [CODES];
    for (int code = 0; code < CODES; code++) begin
      table_lines[code] = 24'hFFFFFF;
    end
    $readmemh({CASES, name}, table_lines);
    for (int code = 0; code < CODES; code++) begin
      if (table_lines[code] == 24'hFFFFFF) begin
        fail({"cannot read ", name});
      end
      outcome[code] = table_lines[code];
    end
  endtask

  task automatic load_tables(input string values, input string translation, input string expected);
    play_dict("dict_build.hex");
    play_dict(values);
    play_dict(translation);
    load_outcome(expected);
  endtask

  task automatic wait_drain(input int limit);
    int waited;
    waited = 0;
    while (outstanding > 0) begin
      clk_edge();
      waited++;
      if (waited > limit) begin
        report_missing();
        fail($sformatf("%0d results missing after %0d cycles", outstanding, limit));
      end
    end
  endtask

  task automatic report_missing();
    int shown;
    shown = 0;
    for (int index = 0; index < next_row && shown < 8; index++) begin
      if (row_state[index] == 2'd1) begin
        $display("  missing: row %h code %0d accepted at cycle %0d", row_id(index), row_code[index],
                 row_accept[index]);
        shown++;
      end
    end
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) clk_edge();
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) hclk_edge();
  endtask

  // AHB-Lite master, one op a cycle with overlapping data phases
  localparam int OP_TRANSFER = 0;
  localparam int OP_IDLE = 1;
  localparam int OP_BUSY = 2;
  localparam int OP_DESELECTED = 3;
  localparam int OP_NOT_READY = 4;
  localparam int OP_SEQUENTIAL = 5;

  int          op_kind [16];
  logic [11:0] op_address [16];
  logic        op_write [16];
  logic [31:0] op_wdata [16];
  logic [2:0]  op_size [16];
  logic [31:0] op_rdata [16];
  logic        release_hresetn_with_first;

  task automatic ahb_idle_outputs();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = 12'($urandom());
    ahb_hsize = 3'b010;
    ahb_hready = 1'b1;
  endtask

  task automatic ahb_execute(input int count);
    for (int step = 0; step < count + 2; step++) begin
      hclk_edge();
      if (step >= 2) begin
        op_rdata[step - 2] = hrdata_sampled;
      end
      if (step >= 1 && step - 1 < count) begin
        ahb_hwdata = op_write[step - 1] ? op_wdata[step - 1] : $urandom();
      end else begin
        ahb_hwdata = $urandom();
      end
      if (step == 0 && release_hresetn_with_first) begin
        hresetn = 1'b1;
        release_hresetn_with_first = 1'b0;
      end
      if (step < count) begin
        ahb_haddr = op_address[step];
        ahb_hwrite = op_write[step];
        ahb_hsize = op_size[step];
        ahb_hsel = (op_kind[step] != OP_DESELECTED);
        ahb_hready = (op_kind[step] != OP_NOT_READY);
        case (op_kind[step])
          OP_IDLE: ahb_htrans = 2'b00;
          OP_BUSY: ahb_htrans = 2'b01;
          OP_SEQUENTIAL: ahb_htrans = 2'b11;
          default: ahb_htrans = 2'b10;
        endcase
      end else begin
        ahb_idle_outputs();
      end
    end
  endtask

  function automatic void ahb_op(input int slot, input int kind, input logic write,
                                 input logic [11:0] address, input logic [31:0] data);
    op_kind[slot] = kind;
    op_write[slot] = write;
    op_address[slot] = address;
    op_wdata[slot] = data;
    op_size[slot] = 3'b010;
  endfunction

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_op(0, OP_TRANSFER, 1'b0, address, 32'd0);
    ahb_execute(1);
    data = op_rdata[0];
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    ahb_op(0, OP_TRANSFER, 1'b1, address, data);
    ahb_execute(1);
  endtask

  // Three reads back to back give one snapshot when both cycle counts agree
  task automatic read_consistent(input logic [11:0] address, output logic [31:0] cycles,
                                 output logic [31:0] value);
    for (int attempt = 0; attempt < 64; attempt++) begin
      ahb_op(0, OP_TRANSFER, 1'b0, ADDRESS_CYCLE, 32'd0);
      ahb_op(1, OP_TRANSFER, 1'b0, address, 32'd0);
      ahb_op(2, OP_TRANSFER, 1'b0, ADDRESS_CYCLE, 32'd0);
      ahb_execute(3);
      if (op_rdata[0] == op_rdata[2]) begin
        cycles = op_rdata[0];
        value = op_rdata[1];
        return;
      end
    end
    fail("no two reads of CYCLE_COUNT agreed in 64 tries");
  endtask

  // Wait for two new snapshots, so the next read shows the state after now
  task automatic wait_fresh();
    logic [31:0] first;
    logic [31:0] now;
    int changes;
    changes = 0;
    ahb_read(ADDRESS_CYCLE, first);
    for (int attempt = 0; attempt < 400; attempt++) begin
      ahb_read(ADDRESS_CYCLE, now);
      if (now != first) begin
        changes++;
        first = now;
        if (changes == 2) begin
          return;
        end
      end
    end
    fail("CYCLE_COUNT stopped changing, so no snapshot arrives");
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(ADDRESS_STATUS, status);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data != value) begin
      fail($sformatf("%s: read %h at %h, expected %h", what, data, address, value));
    end
  endtask

  task automatic expect_status(input logic [31:0] value, input logic [31:0] mask, input string what);
    logic [31:0] status;
    read_status(status);
    if ((status & mask) != (value & mask)) begin
      fail($sformatf("%s: STATUS reads %h, expected %h under mask %h", what, status, value, mask));
    end
  endtask

  // Wait for a mode to be in effect with nothing pending
  task automatic wait_mode(input logic run, input string what);
    logic [31:0] status;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      read_status(status);
      if (status[STATUS_MODE] == run && !status[STATUS_PENDING] && !status[STATUS_CLK_RESET]) begin
        return;
      end
    end
    fail($sformatf("%s: mode %0d not reached, STATUS %h", what, run, status));
  endtask

  task automatic enter_run();
    expect_probe_ready_low = 1'b0;
    ahb_write(ADDRESS_CONTROL, 32'h1);
    wait_mode(1'b1, "enter run");
    expect_dict_ready_low = 1'b1;
    note("mode run");
  endtask

  task automatic enter_load();
    expect_dict_ready_low = 1'b0;
    ahb_write(ADDRESS_CONTROL, 32'h0);
    wait_mode(1'b0, "enter load");
    if (outstanding != 0) begin
      fail($sformatf("load took effect with %0d results undelivered", outstanding));
    end
    expect_probe_ready_low = 1'b1;
    note("mode load");
  endtask

  // Compare every counter with the bench's count of the model's figures
  task automatic check_counters(input string what);
    logic [31:0] value;
    wait_fresh();
    ahb_read(ADDRESS_PROBE, value);
    if (value != expect_probes) fail($sformatf("%s: PROBE_COUNT %0d, expected %0d", what, value, expect_probes));
    ahb_read(ADDRESS_RESULT, value);
    if (value != expect_results) fail($sformatf("%s: RESULT_COUNT %0d, expected %0d", what, value, expect_results));
    ahb_read(ADDRESS_FILL, value);
    if (value != expect_fills) fail($sformatf("%s: FILL_COUNT %0d, expected %0d", what, value, expect_fills));
    ahb_read(ADDRESS_LOOKUP, value);
    if (value != expect_lookups) fail($sformatf("%s: LOOKUP_COUNT %0d, expected %0d", what, value, expect_lookups));
    ahb_read(ADDRESS_DICT, value);
    if (value != expect_dict) fail($sformatf("%s: DICT_COUNT %0d, expected %0d", what, value, expect_dict));
    note($sformatf("%s: counters agree, probes %0d results %0d fills %0d lookups %0d dictionary beats %0d",
                   what, expect_probes, expect_results, expect_fills, expect_lookups, expect_dict));
  endtask

  // A phase of probe beats with its own counts
  task automatic phase(input string name, input string file, input logic figure);
    longint lanes_before;
    int fills_before;
    lanes_before = result_lanes;
    fills_before = int'(expect_fills);
    phase_latency_max = 0;
    latency_figure_phase = figure;
    play_probes(file);
    wait_drain(5000);
    latency_figure_phase = 1'b0;
    note($sformatf("phase %s: %0d beats, %0d result lanes, %0d fills, largest hit latency %0d",
                   name, probe_lines, result_lanes - lanes_before, int'(expect_fills) - fills_before,
                   phase_latency_max));
  endtask

  // Both resets at power-up
  task automatic bring_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    arm_checks();
    clk_cycles(15);
    hclk_edge();
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_fresh();
    if (!dict_open_seen) begin
      fail($sformatf("s_axis_dict_tready was low at clk edge %0d after rst_n rose", DICT_OPEN_EDGE));
    end
    expect_status(32'h4, 32'h1F, "after power-up reset");
    expect_register(ADDRESS_CONTROL, 32'h0, "CONTROL after power-up reset");
    expect_probe_ready_low = 1'b1;
    note("out of reset");
  endtask

  task automatic idle_inputs();
    s_axis_probe_tvalid = 1'b0;
    s_axis_probe_tdata = '0;
    s_axis_probe_tkeep = '0;
    s_axis_dict_tvalid = 1'b0;
    s_axis_dict_tdata = '0;
    s_axis_dict_tuser = '0;
    s_axis_dict_tlast = 1'b0;
    m_axis_result_tready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    stop_probes = 1'b0;
    probes_playing = 1'b0;
    stop_dict = 1'b0;
    dict_played = 0;
    release_hresetn_with_first = 1'b0;
    for (int slot = 0; slot < 16; slot++) begin
      op_kind[slot] = OP_TRANSFER;
      op_address[slot] = '0;
      op_write[slot] = 1'b0;
      op_wdata[slot] = '0;
      op_size[slot] = 3'b010;
      op_rdata[slot] = '0;
    end
  endtask

  // Runs

  task automatic arm_checks();
    clk_cycles(1);
    checks_armed = 1'b1;
  endtask

  task automatic wait_result_window(input string what);
    if (spread_first < 0 || last_result_cycle < spread_first + 32 + 256) begin
      fail($sformatf("%s: the stream ended before the 256-cycle window did", what));
    end
  endtask

  task automatic run_workload();
    real misses_figure;
    bring_up();
    load_tables("dict_values.hex", "dict_trans_mixed.hex", "outcome_mixed.hex");
    enter_run();

    // steady spread hits
    spread_first = -1;
    spread_lanes = 0;
    spread_measure = 1'b1;
    phase("spread hits", "wl_spread.hex", 1'b1);
    spread_measure = 1'b0;
    wait_result_window("spread hits");
    note($sformatf("spread window: %0d lanes in 256 cycles from cycle %0d", spread_lanes,
                   spread_first + 32));

    phase("single-slice beats", "wl_single.hex", 1'b1);
    phase("two-lane beats", "wl_two.hex", 1'b1);
    sparse_miss_phase = 1'b1;
    phase("fills in a hit stream", "wl_fill_hits.hex", 1'b1);
    sparse_miss_phase = 1'b0;
    measure_misses("wl_misses.hex", misses_figure);
    phase("mixed traffic", "wl_mixed.hex", 1'b0);
    check_counters("workload");

    $display("FIGURE spread_hits_per_cycle %0.3f", real'(spread_lanes) / 256.0);
    $display("FIGURE misses_per_cycle %0.3f", misses_figure);
    $display("FIGURE hit_latency_cycles %0d", figure_latency_max);

    // hold the figures to the specification's goals
    if (spread_lanes < 1024) begin
      fail($sformatf("spread hits: %0d lanes in 256 cycles, the goal is 1024", spread_lanes));
    end
    if (misses_figure < MISSES_GOAL) begin
      fail($sformatf("misses_per_cycle %0.3f is below the goal of %0.1f", misses_figure, MISSES_GOAL));
    end
  endtask

  // Fill rate from two snapshots taken while the misses keep the lookup unit busy
  task automatic measure_misses(input string file, output real figure);
    logic [31:0] base_cycles;
    logic [31:0] base_fills;
    logic [31:0] cycles;
    logic [31:0] fills;
    logic [31:0] start_cycles;
    logic [31:0] start_fills;
    logic [31:0] end_cycles;
    logic [31:0] end_fills;
    logic        started;
    logic        ended;
    int          total;
    logic        seen [CODES];

    load_probes(file);
    total = 0;
    for (int code = 0; code < CODES; code++) begin
      seen[code] = 1'b0;
    end
    for (int line = 0; line < probe_lines; line++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (probe_memory[line][256 + lane]) begin
          logic [9:0] code;
          code = probe_memory[line][64 * lane + 32 +: 10];
          if (!outcome[code][20] && !filled[code] && !seen[code]) begin
            seen[code] = 1'b1;
            total++;
          end
        end
      end
    end
    if (total < 512) begin
      fail($sformatf("%s holds %0d new misses, too few for the window", file, total));
    end

    wait_fresh();
    read_consistent(ADDRESS_FILL, base_cycles, base_fills);
    started = 1'b0;
    ended = 1'b0;
    start_cycles = 0;
    start_fills = 0;
    end_cycles = 0;
    end_fills = 0;
    phase_latency_max = 0;
    fork
      play_probes(file);
      begin
        for (int attempt = 0; attempt < 20000; attempt++) begin
          int done;
          read_consistent(ADDRESS_FILL, cycles, fills);
          done = int'(fills - base_fills);
          if (!started) begin
            if (done >= 128) begin
              started = 1'b1;
              start_cycles = cycles;
              start_fills = fills;
            end
          end else if (done <= total - 128) begin
            ended = 1'b1;
            end_cycles = cycles;
            end_fills = fills;
          end
          if (done > total - 128) begin
            break;
          end
        end
      end
    join
    wait_drain(5000);
    if (!started || !ended || end_cycles == start_cycles) begin
      fail("misses: no window between the first and the last 128 fills");
    end
    figure = real'(end_fills - start_fills) / real'(end_cycles - start_cycles);
    note($sformatf("phase misses: %0d new codes, window of %0d fills in %0d cycles", total,
                   end_fills - start_fills, end_cycles - start_cycles));
  endtask

  task automatic run_streams();
    bring_up();
    load_tables("dict_values.hex", "dict_trans_mixed.hex", "outcome_mixed.hex");
    enter_run();
    phase("single-slice beats", "st_single.hex", 1'b0);
    phase("two-lane beats", "st_two.hex", 1'b0);
    sparse_miss_phase = 1'b1;
    phase("fills in single-slice hits", "st_fill_single.hex", 1'b0);
    phase("fills in spread hits", "st_fill_spread.hex", 1'b0);
    sparse_miss_phase = 1'b0;
    check_counters("streams");
  endtask

  // Offer one beat and wait for it
  task automatic offer_one(input logic [3:0] valid, input logic [63:0] codes, input string what);
    present_probe(probe_line_of(valid, codes));
    for (int waited = 0; ; waited++) begin
      clk_edge();
      if (probe_taken) begin
        break;
      end
      if (waited > 1000) begin
        fail({what, ": beat not accepted in 1000 cycles"});
      end
    end
    s_axis_probe_tvalid = 1'b0;
  endtask

  // Generated streams, built from the known codes of the loaded outcome table
  logic [9:0] known_code [4][$];
  longint     stream_accept [$];
  int         stream_row [$];

  task automatic collect_known_codes();
    for (int s = 0; s < 4; s++) begin
      known_code[s].delete();
    end
    for (int code = 0; code < CODES; code++) begin
      if (outcome[code][20]) begin
        known_code[code % 4].push_back(10'(code));
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (known_code[s].size() < 4) begin
        fail($sformatf("slice %0d has %0d known codes, too few for a generated stream", s, known_code[s].size()));
      end
    end
  endtask

  // Four lanes of one slice, or one lane in each slice
  function automatic logic [63:0] generated_codes(input logic spread, input int slice, input int beat);
    logic [63:0] codes;
    codes = '0;
    for (int lane = 0; lane < 4; lane++) begin
      int s;
      s = spread ? lane : slice;
      codes[16 * lane +: 10] = known_code[s][(4 * beat + lane) % known_code[s].size()];
    end
    return codes;
  endfunction

  // Offer beats back to back, with m_axis_result_tready low for length edges
  // from lead edges after the first acceptance, and stop tail edges after
  // the stall. Records the acceptance edge and first row of every beat.
  task automatic stalled_stream(input logic spread, input int slice, input int lead, input int length,
                                input int tail);
    int    beat;
    int    first_row;
    int    over_edges;
    string what;
    first_row = next_row;
    start_queue_watch();
    stream_accept.delete();
    stream_row.delete();
    stall_first = STALL_NEVER;
    stall_cycles = length;
    ready_policy = 5;
    beat = 0;
    forever begin
      stream_row.push_back(next_row);
      present_probe(probe_line_of(4'hF, generated_codes(spread, slice, beat)));
      for (int waited = 0; ; waited++) begin
        clk_edge();
        if (probe_taken) begin
          break;
        end
        if (waited > 1000) begin
          fail($sformatf("generated beat %0d not accepted in 1000 cycles", beat));
        end
      end
      stream_accept.push_back(cycle - 1);
      if (beat == 0) begin
        stall_first = cycle - 1 + lead;
      end
      beat++;
      if (cycle - 1 >= stall_first + length + tail) begin
        break;
      end
    end
    s_axis_probe_tvalid = 1'b0;
    wait_drain(5000);
    ready_policy = 0;
    what = spread ? "spread beats" : $sformatf("slice %0d", slice);
    check_queue_occupancy($sformatf("%s, stall of %0d", what, length), first_row, over_edges);
  endtask

  // Index of the first beat accepted after the stall
  function automatic int first_beat_after_stall();
    for (int beat = 0; beat < stream_accept.size(); beat++) begin
      if (stream_accept[beat] >= stall_first + stall_cycles) begin
        return beat;
      end
    end
    return -1;
  endfunction

  // The stream runs at full rate up to the stall and again once the port
  // has reopened after it: a beat of four lanes for one slice every four
  // cycles, a spread beat every cycle
  task automatic check_stream_rate(input logic spread, input string what);
    int     gap;
    int     after;
    longint reopened;
    gap = spread ? 1 : 4;
    after = first_beat_after_stall();
    if (after < 0 || stream_accept.size() - after < 8) begin
      fail($sformatf("%s: too few beats after the stall", what));
    end
    reopened = stream_accept[after] - (stall_first + stall_cycles);
    if (reopened > RECOVERY_LIMIT) begin
      fail($sformatf("%s: the first beat after the stall was taken %0d cycles after it, the limit is %0d", what,
                     reopened, RECOVERY_LIMIT));
    end
    for (int beat = WARMUP_BEATS; beat < stream_accept.size(); beat++) begin
      if ((stream_accept[beat] <= stall_first || beat > after)
          && stream_accept[beat] - stream_accept[beat - 1] != gap) begin
        fail($sformatf("%s: beat %0d taken %0d cycles after the one before, at full rate %0d", what, beat,
                       stream_accept[beat] - stream_accept[beat - 1], gap));
      end
    end
    note($sformatf("%s: port open %0d cycles after the stall, %0d beats at full rate after it", what, reopened,
                   stream_accept.size() - after));
  endtask

  // Hold the results of a full-rate stream until the queues stop, then
  // release them. Every result of a beat taken before the stall must leave
  // ahead of the first result due from the first beat taken after it.
  task automatic check_queue_bound(input logic spread, input int slice);
    string  what;
    int     after;
    longint due;
    longint last_done;
    what = spread ? "spread beats" : $sformatf("slice %0d", slice);
    admission_check = 1'b1;
    stalled_stream(spread, slice, ADMISSION_LEAD, ADMISSION_STALL, ADMISSION_TAIL);
    admission_check = 1'b0;
    after = first_beat_after_stall();
    if (after < 0) begin
      fail($sformatf("%s: no beat taken after the stall", what));
    end
    due = stream_accept[after] + HIT_TRANSFER_EDGE;
    last_done = 0;
    for (int row = stream_row[0]; row < stream_row[after]; row++) begin
      if (row_done[row] >= due) begin
        fail($sformatf("%s: row %h of a beat taken before the stall left at edge %0d of the first beat after it",
                       what, row_id(row), row_done[row] - stream_accept[after]));
      end
      if (row_done[row] > last_done) begin
        last_done = row_done[row];
      end
    end
    note($sformatf("%s: first beat %0d cycles after a stall of %0d, backlog done at its edge %0d", what,
                   stream_accept[after] - (stall_first + stall_cycles), ADMISSION_STALL,
                   last_done - stream_accept[after]));
  endtask

  task automatic start_queue_watch();
    watch_ready.delete();
    queue_watch = 1'b1;
  endtask

  // Rebuild each slice queue from the ports and hold s_axis_probe_tready to the
  // queue bound of the admission rule. A lane is queued from the edge after its
  // beat's acceptance until it enters the slice, one lane an edge in order and
  // never before edge 2. A hit whose result went straight through the output
  // register entered exactly five edges before its transfer. Every other lane
  // gets its earliest entry, so the rebuilt queues never hold more than the
  // real ones. Returns the edges outside a hold at which a queue stood over
  // its bound.
  task automatic check_queue_occupancy(input string what, input int first_row, output int over_edges);
    longint last_edge;
    int     span;
    int     placed;
    int     beat_lanes;
    int     queued [4][];
    logic   after_hold [];
    logic   in_hold [];

    // Sample i is tready of the cycle after edge watch_first_edge + i - 1,
    // and queued[s][i] the lanes held by slice s after that edge
    queue_watch = 1'b0;
    last_edge = watch_first_edge + longint'(watch_ready.size()) - 1;
    span = watch_ready.size() + 1;
    for (int s = 0; s < 4; s++) begin
      queued[s] = new[span];
      for (int index = 0; index < span; index++) begin
        queued[s][index] = 0;
      end
    end
    after_hold = new[span];
    in_hold = new[span];
    for (int index = 0; index < span; index++) begin
      after_hold[index] = 1'b0;
      in_hold[index] = 1'b0;
    end

    // Entry edge of every lane
    placed = 0;
    for (int s = 0; s < 4; s++) begin
      longint entry;
      entry = -1;
      for (int row = first_row; row < next_row; row++) begin
        longint earliest;
        int     first;
        int     last;
        if (row_state[row] != 2'd2 || row_code[row][1:0] != 2'(s)) begin
          continue;
        end
        if (row_accept[row] < watch_first_edge) begin
          fail($sformatf("%s: row %h was accepted before the record starts", what, row_id(row)));
        end
        earliest = row_accept[row] + 2;
        if (entry + 1 > earliest) begin
          earliest = entry + 1;
        end
        entry = earliest;
        if (row_known[row] && row_straight[row]) begin
          entry = row_done[row] - HIT_ENTRY_TO_TRANSFER;
          if (entry < earliest) begin
            fail($sformatf("%s: hit of row %h was transferred at edge %0d, before its queue could send it",
                           what, row_id(row), row_done[row]));
          end
          placed++;
        end
        first = int'(row_accept[row] - watch_first_edge) + 2;
        last = int'(entry - watch_first_edge);
        if (last > span - 1) begin
          last = span - 1;
        end
        for (int index = first; index <= last; index++) begin
          queued[s][index] = queued[s][index] + 1;
        end
      end
    end

    // Hold of each beat with k lanes for one slice, sampled at the k - 1 edges
    // after its acceptance, and the first cycle after it
    beat_lanes = 0;
    for (int row = first_row; row < next_row; row++) begin
      if (row_state[row] != 2'd2) begin
        continue;
      end
      if (int'(row_position[row]) + 1 > beat_lanes) begin
        beat_lanes = int'(row_position[row]) + 1;
      end
      if (row + 1 == next_row || row_accept[row + 1] != row_accept[row]) begin
        int sample;
        sample = int'(row_accept[row] - watch_first_edge) + beat_lanes;
        for (int index = sample - beat_lanes + 1; index < sample && index < span; index++) begin
          in_hold[index] = 1'b1;
        end
        if (beat_lanes > 1 && sample < span) begin
          after_hold[sample] = 1'b1;
        end
        beat_lanes = 0;
      end
    end

    // tready of each cycle against the queues at its start
    over_edges = 0;
    for (int index = 0; index < watch_ready.size(); index++) begin
      logic over;
      int   bound;
      over = 1'b0;
      bound = after_hold[index] ? 2 : 1;
      for (int s = 0; s < 4; s++) begin
        if (queued[s][index] > bound) begin
          over = 1'b1;
          if (watch_ready[index]) begin
            fail($sformatf("%s: s_axis_probe_tready high after edge %0d with %0d lanes queued for slice %0d, at most %0d",
                           what, watch_first_edge + index - 1, queued[s][index], s, bound));
          end
        end
      end
      over_edges += int'(over && !in_hold[index]);
    end
    note($sformatf("%s: queues rebuilt over %0d edges (%0d over the bound outside a hold), %0d hits placed by their transfer",
                   what, watch_ready.size(), over_edges, placed));
  endtask

  // Hold three results for two edges just as a beat of four lanes for one slice
  // is taken. The queues stop for one cycle while the output FIFO holds two of
  // the results, so two of the beat's lanes are still queued after the hold,
  // and s_axis_probe_tready must stay low one cycle longer.
  task automatic queue_stop_case(input int slice);
    string       what;
    int          first_row;
    int          row;
    int          over_edges;
    longint      first_accept;
    longint      second_accept;
    logic [63:0] codes;
    what = $sformatf("queue stop in slice %0d", slice);
    wait_drain(5000);
    clk_cycles(8);
    first_row = next_row;
    start_queue_watch();

    // Three lanes for the next slice
    codes = '0;
    for (int lane = 0; lane < 3; lane++) begin
      codes[16 * lane +: 10] = known_code[(slice + 1) % 4][lane];
    end
    offer_at(cycle, probe_line_of(4'b0111, codes), first_accept, row);

    // Four lanes for this slice seven edges later, results held at its edge and the next
    for (int lane = 0; lane < 4; lane++) begin
      codes[16 * lane +: 10] = known_code[slice][lane];
    end
    stall_first = first_accept + 7;
    stall_cycles = 2;
    ready_policy = 5;
    offer_at(first_accept + 7, probe_line_of(4'hF, codes), second_accept, row);
    if (second_accept != first_accept + 7) begin
      fail($sformatf("%s: the beat of four lanes was taken %0d edges after the first, not 7", what,
                     second_accept - first_accept));
    end
    wait_drain(5000);
    ready_policy = 0;
    stall_first = STALL_NEVER;

    note($sformatf("%s: beats of three and four lanes taken at edges %0d and %0d", what, first_accept, second_accept));
    check_queue_occupancy(what, first_row, over_edges);
    if (over_edges == 0) begin
      fail($sformatf("%s: no queue stood over its bound, so the case checks nothing", what));
    end
  endtask

  // Admission after a stall, and ready replays behind a slice's continuous hit stream
  task automatic run_admission();
    bring_up();
    load_tables("dict_values.hex", "dict_trans_mixed.hex", "outcome_mixed.hex");
    enter_run();
    collect_known_codes();
    for (int s = 0; s < 4; s++) begin
      check_queue_bound(1'b0, s);
    end
    check_queue_bound(1'b1, 0);
    for (int s = 0; s < 4; s++) begin
      queue_stop_case(s);
    end
    sparse_miss_phase = 1'b1;
    sparse_miss_max = 0;
    phase("misses in long single-slice hit streams", "ad_long_single.hex", 1'b0);
    sparse_miss_phase = 1'b0;
    note($sformatf("largest miss latency in the hit streams %0d cycles, the limit is %0d", sparse_miss_max,
                   SPARSE_MISS_LIMIT));
    protocol_case("replay_starve");
    check_counters("admission");
  endtask

  // Full-rate streams with one stall of the result stream. Every hit of a
  // beat taken after the stall is timed, and the stream keeps its rate.
  task automatic result_stall_cases();
    int lengths [8];
    lengths = '{1, 2, 3, 5, 8, 13, 21, 30};
    collect_known_codes();
    edge_stall_hits = 0;
    edge_stall_late = 0;
    admission_check = 1'b1;
    for (int spread = 0; spread < 2; spread++) begin
      for (int index = 0; index < 8; index++) begin
        string what;
        what = $sformatf("%s, stall of %0d", spread ? "spread beats" : $sformatf("slice %0d", index % 4),
                         lengths[index]);
        stalled_stream(1'(spread), index % 4, STALL_LEAD, lengths[index], STALL_TAIL);
        check_stream_rate(1'(spread), what);
      end
    end
    admission_check = 1'b0;
    note($sformatf("hits with m_axis_result_tready low at their acceptance edge alone: %0d, %0d of them off their edge",
                   edge_stall_hits, edge_stall_late));
    check_counters("result stall");
  endtask

  task automatic run_repeat();
    bring_up();
    load_tables("dict_values.hex", "dict_trans_mixed.hex", "outcome_mixed.hex");
    enter_run();
    phase("repeated hits", "rp_known.hex", 1'b0);
    phase("repeated misses", "rp_unknown.hex", 1'b0);
    protocol_case("proto_r1");
    protocol_case("replay_order");
    check_counters("repeat");
  endtask

  task automatic run_fill_timing();
    int cases;
    int wrong;
    string reached;
    bring_up();
    load_tables("dict_values.hex", "dict_trans_mixed.hex", "outcome_mixed.hex");
    enter_run();
    phase("second probe at every offset", "ft_sweep.hex", 1'b0);

    // offsets from the acceptance edges of each case's two beats
    cases = 0;
    wrong = 0;
    reached = "";
    for (int line = 0; line < probe_lines; line++) begin
      if (probe_memory[line][272]) begin
        int offset;
        int lanes;
        lanes = 0;
        for (int lane = 0; lane < 4; lane++) begin
          lanes += int'(probe_memory[line][256 + lane]);
        end
        offset = (lanes == 2) ? 0 : int'(beat_accept[line + 1] - beat_accept[line]);
        reached = {reached, $sformatf(" %0d", offset)};
        if (offset != cases % 25) begin
          wrong++;
        end
        cases++;
        if (cases % 25 == 0) begin
          note($sformatf("offsets of variant %0d:%s", cases / 25, reached));
          reached = "";
        end
      end
    end
    if (cases != 100 || wrong != 0) begin
      fail($sformatf("offset sweep: %0d cases, %0d not at their offset", cases, wrong));
    end
    protocol_case("proto_r2");
    protocol_case("word_copy");
    check_counters("fill timing");
  endtask

  // Misses that reach the lookup unit in one cycle are served in round-robin
  // order from the slice after the one granted last, slice 0 first after
  // reset. Each needs one lookup, so their results leave in that order.
  task automatic check_lookup_order();
    int last_granted;
    string order;
    last_granted = 3;
    order = "";
    for (int line = 0; line < probe_lines; line++) begin
      int slice_row [4];
      int first;
      longint previous;
      for (int s = 0; s < 4; s++) begin
        slice_row[s] = -1;
      end
      for (int lane = 0, row = beat_first_row[line]; lane < 4; lane++) begin
        if (probe_memory[line][256 + lane]) begin
          slice_row[probe_memory[line][64 * lane + 32 +: 2]] = row;
          row++;
        end
      end
      previous = -1;
      first = (last_granted + 1) % 4;
      order = {order, " "};
      for (int step = 0; step < 4; step++) begin
        int s;
        s = (first + step) % 4;
        if (slice_row[s] >= 0) begin
          if (row_done[slice_row[s]] <= previous) begin
            fail($sformatf("beat %0d: the miss of slice %0d left before one granted ahead of it", line, s));
          end
          previous = row_done[slice_row[s]];
          order = {order, $sformatf("%0d", s)};
          last_granted = s;
        end
      end
    end
    note({"lookups served in round-robin order:", order});
  endtask

  task automatic run_miss_flood();
    bring_up();
    load_tables("dict_values.hex", "dict_trans_mixed.hex", "outcome_mixed.hex");
    enter_run();
    phase("first lookups after reset", "mf_lookup_order.hex", 1'b0);
    check_lookup_order();
    phase("miss floods into one slice", "mf_one_slice.hex", 1'b0);
    phase("miss flood over every slice", "mf_all_slices.hex", 1'b0);
    protocol_case("proto_r3");
    protocol_case("miss_entries");
    check_counters("miss flood");
  endtask

  task automatic run_big_dictionary();
    bring_up();
    load_tables("dict_values.hex", "dict_trans_unknown.hex", "outcome_unknown.hex");
    enter_run();
    phase("every code through the lookup unit", "probe_every_code.hex", 1'b0);
    check_counters("probe dictionary");
    enter_load();
    play_dict("dict_values_all.hex");
    play_dict("dict_trans_unknown.hex");
    load_outcome("outcome_all.hex");
    enter_run();
    phase("every one of the 1,024 build values", "probe_every_code.hex", 1'b0);
    check_counters("every build value");
  endtask

  task automatic run_backpressure();
    logic done;
    bring_up();
    load_tables("dict_values.hex", "dict_trans_mixed.hex", "outcome_mixed.hex");
    enter_run();
    done = 1'b0;
    fork
      begin
        phase("mixed traffic under backpressure", "bp_mixed.hex", 1'b0);
        done = 1'b1;
      end
      begin
        int step;
        step = 0;
        while (!done) begin
          case (step % 5)
            0: begin ready_policy = 1; ready_low_percent = 50; end
            1: begin ready_policy = 3; end
            2: begin ready_policy = 1; ready_low_percent = 90; end
            3: begin ready_policy = 2; end
            default: begin ready_policy = 1; ready_low_percent = 20; end
          endcase
          for (int wait_cycle = 0; wait_cycle < 150 && !done; wait_cycle++) begin
            clk_edge();
          end
          if (step % 5 == 3) begin
            ready_policy = 0;
          end
          step++;
        end
        ready_policy = 0;
      end
    join
    check_counters("backpressure");

    result_stall_cases();
  endtask

  // Directed cases from the protocol models' counterexamples
  localparam int STEP_LINES = 64;

  // Edges after a case's last beat that the search for a fill edge covers
  localparam int FILL_SEARCH_EDGES = 128;
  localparam logic [9:0] BASELINE_CODE = 10'h001;

  logic [127:0] step_memory [STEP_LINES];
  int           step_row [STEP_LINES];
  longint       step_accept [STEP_LINES];
  int           step_count;
  longint       fill_at [CODES];
  logic         fill_exact [CODES];
  longint       case_start;
  int           late_beats;

  task automatic load_steps(input string name);
    for (int line = 0; line < STEP_LINES; line++) begin
      step_memory[line] = '0;
      step_memory[line][127:120] = 8'h80;
    end
    $readmemh({CASES, name}, step_memory);
    step_count = 0;
    while (step_count < STEP_LINES && step_memory[step_count][127:120] != 8'h80) begin
      step_count++;
    end
    if (step_count == 0 || step_count == STEP_LINES) begin
      fail({"cannot read ", name});
    end
  endtask

  function automatic logic [287:0] probe_line_of(input logic [3:0] valid, input logic [63:0] codes);
    logic [287:0] line;
    line = '0;
    line[259:256] = valid;
    for (int lane = 0; lane < 4; lane++) begin
      line[64 * lane + 32 +: 10] = codes[16 * lane +: 10];
    end
    return line;
  endfunction

  // Offer a beat so that it is accepted at edge target if tready allows
  task automatic offer_at(input longint target, input logic [287:0] line, output longint accepted,
                          output int first_row);
    while (cycle < target) begin
      clk_edge();
    end
    first_row = next_row;
    present_probe(line);
    for (int waited = 0; waited < 1000; waited++) begin
      clk_edge();
      if (probe_taken) begin
        accepted = cycle - 1;
        s_axis_probe_tvalid = 1'b0;
        return;
      end
    end
    fail("protocol case: beat not accepted in 1000 cycles");
  endtask

  // Play the steps before step last, then one probe of code extra at offset
  // edges after the last beat. Returns the extra probe's row and acceptance.
  task automatic play_steps(input int last, input int extra, input int offset,
                            output int extra_row, output longint extra_accept);
    longint idle_edge;
    longint last_edge;
    longint accepted;
    int     row;
    case_start = -1;
    idle_edge = 0;
    last_edge = cycle;
    extra_row = -1;
    extra_accept = -1;
    for (int step = 0; step < last; step++) begin
      logic [127:0] line;
      line = step_memory[step];
      step_row[step] = -1;
      step_accept[step] = -1;
      if (line[127:120] == 8'h03 || line[127:120] == 8'h04) begin
        continue;
      end
      if (line[127:120] == 8'h02) begin
        wait_drain(5000);
        idle_edge = cycle;
      end else begin
        longint target;
        longint shift;
        shift = longint'($signed(line[95:80]));
        case (line[119:112])
          8'd0: target = (case_start < 0) ? cycle : case_start + shift;
          8'd1: target = idle_edge + shift;
          default: target = case_start + fill_at[line[105:96]] + shift;
        endcase
        offer_at(target, probe_line_of(line[75:72], line[63:0]), accepted, row);
        step_row[step] = row;
        if (case_start < 0) begin
          case_start = accepted - shift;
        end else if (accepted != target) begin
          late_beats++;
        end
        step_accept[step] = accepted - case_start;
        last_edge = accepted;
      end
    end
    if (extra >= 0) begin
      logic [63:0] codes;
      codes = '0;
      codes[9:0] = 10'(extra);
      offer_at(last_edge + offset, probe_line_of(4'b0001, codes), extra_accept, extra_row);
    end
    wait_drain(5000);
  endtask

  task automatic reload_case_translation(input string name);
    enter_load();
    play_dict({name, "_translation.hex"});
    enter_run();
  endtask

  task automatic protocol_case(input string name);
    int     baseline;
    int     row;
    longint accepted;
    int     fills;
    int     first_use [CODES];
    string  found;

    note({name, ": directed case"});
    enter_load();
    play_dict({name, "_tables.hex"});
    load_outcome({name, "_outcome.hex"});
    load_steps({name, "_steps.hex"});
    enter_run();

    // latency of a plain hit, to tell a direct result from a wait
    offer_at(cycle, probe_line_of(4'b0001, {54'd0, BASELINE_CODE}), accepted, row);
    wait_drain(5000);
    baseline = int'(row_done[row] - row_accept[row]);
    note($sformatf("%s: a lone hit takes %0d cycles", name, baseline));

    // fill edges, each from the earliest probe of its code that gets a direct result
    for (int code = 0; code < CODES; code++) begin
      first_use[code] = -1;
    end
    for (int step = 0; step < step_count; step++) begin
      logic [127:0] line;
      line = step_memory[step];
      if (line[127:120] == 8'h01 && line[119:112] == 8'd2 && first_use[line[105:96]] < 0) begin
        first_use[line[105:96]] = step;
      end
      if (line[127:120] == 8'h04) begin
        if (line[119:112] == 8'd2 && first_use[line[105:96]] < 0) begin
          first_use[line[105:96]] = step;
        end
        if (line[63:56] == 8'd2 && first_use[line[41:32]] < 0) begin
          first_use[line[41:32]] = step;
        end
      end
    end
    found = "";
    fills = 0;
    for (int step = 0; step < step_count; step++) begin
      for (int code = 0; code < CODES; code++) begin
        if (first_use[code] == step) begin
          find_fill(name, step, code, baseline);
          found = {found, $sformatf(" %03h at +%0d", code, fill_at[code])};
          fills++;
        end
      end
    end
    for (int step = 0; step < step_count; step++) begin
      logic [127:0] line;
      line = step_memory[step];
      if (line[127:120] == 8'h01 && line[119:112] == 8'd2 && !fill_exact[line[105:96]]) begin
        fail($sformatf("%s: the fill of %03h came before the first probe that could time it", name,
                       line[105:96]));
      end
    end
    if (fills > 0) begin
      note($sformatf("%s: fills found at edges after the first beat:%s", name, found));
    end

    // the case itself
    reload_case_translation(name);
    late_beats = 0;
    begin
      int extra_row;
      longint extra_accept;
      play_steps(step_count, -1, 0, extra_row, extra_accept);
    end
    // a beat off its edge no longer meets the fill or the replay that the case aims at
    if (late_beats != 0) begin
      fail($sformatf("%s: %0d beats accepted later than their edge", name, late_beats));
    end
    check_case_apart(name);
    check_case_order(name);
    wait_fresh();
    expect_status(32'h5, 32'h7, {name, ": engine idle at the end"});
    note($sformatf("%s: %0d steps played, every beat at its edge, every result as resolved", name, step_count));
  endtask

  // Fill edge of code from the steps before step, by the earliest probe of
  // code after the last of them that gets a direct result
  task automatic find_fill(input string name, input int step, input int code, input int baseline);
    int     low;
    int     high;
    longint direct_accept;
    longint wait_accept;
    low = 1;
    high = FILL_SEARCH_EDGES;
    direct_accept = -1;
    wait_accept = -1;
    while (low <= high) begin
      int middle;
      int extra_row;
      longint extra_accept;
      middle = (low + high) / 2;
      reload_case_translation(name);
      late_beats = 0;
      play_steps(step, code, middle, extra_row, extra_accept);
      if (int'(row_done[extra_row] - row_accept[extra_row]) <= baseline) begin
        direct_accept = extra_accept - case_start;
        high = middle - 1;
      end else begin
        wait_accept = extra_accept - case_start;
        low = middle + 1;
      end
    end
    if (direct_accept < 0) begin
      fail($sformatf("%s: no probe of code %03h within %0d cycles got a direct result", name, code,
                     FILL_SEARCH_EDGES));
    end
    fill_at[code] = direct_accept + 4;
    fill_exact[code] = wait_accept >= 0;
    if (wait_accept != direct_accept - 1) begin
      note($sformatf("%s: fill of %03h placed from probes at +%0d and +%0d", name, code,
                     wait_accept, direct_accept));
    end
  endtask

  // Edge of a before line's reference: a measured fill, or the acceptance of a step's beat
  function automatic longint case_edge(input logic [7:0] kind, input logic [15:0] reference);
    if (kind == 8'd2) begin
      return fill_at[reference[9:0]];
    end
    return step_accept[reference];
  endfunction

  // The timing that the case's checks rely on
  task automatic check_case_apart(input string name);
    int checked;
    checked = 0;
    for (int step = 0; step < step_count; step++) begin
      logic [127:0] line;
      longint first;
      longint second;
      line = step_memory[step];
      if (line[127:120] != 8'h04) begin
        continue;
      end
      first = case_edge(line[119:112], line[111:96]);
      second = case_edge(line[63:56], line[47:32]);
      if (first < 0 || second < 0) begin
        fail($sformatf("%s: before step %0d names no fill or beat", name, step));
      end

      // A fill ahead of the probes that time it is known only from above,
      // which serves for the earlier reference alone
      if (line[63:56] == 8'd2 && !fill_exact[line[41:32]]) begin
        fail($sformatf("%s: before step %0d: the fill of %03h came before the first probe that could time it",
                       name, step, line[41:32]));
      end
      if (second - first < longint'(line[95:80])) begin
        fail($sformatf("%s: before step %0d needs %0d edges between +%0d and +%0d, and found %0d", name, step,
                       line[95:80], first, second, second - first));
      end
      checked++;
    end
    if (checked > 0) begin
      note($sformatf("%s: %0d timing needs of the case met", name, checked));
    end
  endtask

  // Results of one slice leave in the order in which the slice resolves them
  task automatic check_case_order(input string name);
    int checked;
    checked = 0;
    for (int step = 0; step < step_count; step++) begin
      logic [127:0] line;
      int earlier;
      int later;
      line = step_memory[step];
      if (line[127:120] != 8'h03) begin
        continue;
      end
      if (step_row[line[111:96]] < 0 || step_row[line[95:80]] < 0) begin
        fail($sformatf("%s: order step %0d names a step that is no beat", name, step));
      end
      earlier = step_row[line[111:96]] + int'(line[1:0]);
      later = step_row[line[95:80]] + int'(line[17:16]);
      if (row_state[earlier] != 2'd2 || row_state[later] != 2'd2) begin
        fail($sformatf("%s: order step %0d names a lane without a result", name, step));
      end
      if (row_done[earlier] >= row_done[later]) begin
        fail($sformatf("%s: row %h left at cycle %0d, not ahead of row %h at cycle %0d", name,
                       row_id(earlier), row_done[earlier], row_id(later), row_done[later]));
      end
      checked++;
    end
    if (checked > 0) begin
      note($sformatf("%s: %0d pairs of results left in the order of the replay search", name, checked));
    end
  endtask

  task automatic stop_stream();
    stop_probes = 1'b1;
    while (probes_playing) begin
      clk_edge();
    end
    stop_probes = 1'b0;
  endtask

  task automatic run_mode();
    logic [31:0] status;
    longint accepted_before;
    longint write_cycle;
    bring_up();

    // PACKET in the middle of a packet
    load_dict("dict_build.hex");
    play_dict_lines(0, 50);
    wait_fresh();
    expect_status(32'h8, 32'h9, "halfway through a packet");
    play_dict_lines(50, dict_lines - 50);
    wait_fresh();
    expect_status(32'h4, 32'h1F, "after the packet");
    play_dict("dict_values.hex");
    play_dict("dict_trans_mixed.hex");
    load_outcome("outcome_mixed.hex");
    note("PACKET follows the packet");

    // a write of the mode in effect changes nothing, but is still sent
    ahb_op(0, OP_TRANSFER, 1'b1, ADDRESS_CONTROL, 32'h0);
    ahb_op(1, OP_TRANSFER, 1'b0, ADDRESS_ID, 32'h0);
    ahb_op(2, OP_TRANSFER, 1'b0, ADDRESS_STATUS, 32'h0);
    ahb_execute(3);
    if (!op_rdata[2][STATUS_PENDING]) begin
      fail("PENDING is not set by a write of the mode in effect");
    end
    wait_mode(1'b0, "load written in load");
    note("write of load in load: PENDING rose and fell, mode kept");

    enter_run();

    // a write of run under a continuous stream keeps the stream going
    fork
      play_probes("stream_long.hex");
    join_none
    clk_cycles(200);
    accepted_before = probe_beats_accepted;
    ahb_write(ADDRESS_CONTROL, 32'h1);
    clk_cycles(300);
    if (probe_beats_accepted - accepted_before < 40) begin
      fail($sformatf("stream slowed to %0d beats in 300 cycles after a write of run",
                     probe_beats_accepted - accepted_before));
    end
    wait_mode(1'b1, "run written in run");
    note($sformatf("write of run in run: %0d beats taken in the next 300 cycles",
                   probe_beats_accepted - accepted_before));

    // run to load under the continuous stream
    expect_dict_ready_low = 1'b0;
    write_cycle = cycle;
    ahb_write(ADDRESS_CONTROL, 32'h0);
    wait_mode(1'b0, "load under a continuous stream");
    if (outstanding != 0) begin
      fail($sformatf("load took effect with %0d results undelivered", outstanding));
    end
    if (last_probe_accept > write_cycle + APPLY_CYCLES) begin
      fail($sformatf("probe beats taken %0d cycles after the write of load",
                     last_probe_accept - write_cycle));
    end
    note($sformatf("load under a stream: last beat taken %0d cycles after the write",
                   last_probe_accept - write_cycle));
    forbid_probe_accept = 1'b1;
    expect_probe_ready_low = 1'b1;
    clk_cycles(50);
    stop_stream();
    forbid_probe_accept = 1'b0;

    // a write of the mode in effect cancels a pending change
    enter_run();
    ready_policy = 2;
    fork
      play_probes("stream_long.hex");
    join_none
    clk_cycles(200);
    ahb_write(ADDRESS_CONTROL, 32'h0);
    wait_fresh();
    expect_status(32'h3, 32'h7, "load requested while results are held");
    ahb_write(ADDRESS_CONTROL, 32'h1);
    wait_fresh();
    expect_status(32'h1, 32'h3, "load cancelled by a write of run");
    accepted_before = probe_beats_accepted;
    ready_policy = 0;
    clk_cycles(300);
    if (probe_beats_accepted - accepted_before < 20) begin
      fail("the stream did not resume after the change to load was cancelled");
    end
    wait_fresh();
    expect_status(32'h1, 32'h3, "after the cancelled change");
    note("pending change to load cancelled, stream resumed");
    stop_stream();
    wait_drain(5000);

    // load to run three beats into a ten-beat packet
    enter_load();
    load_dict("dict_trans_patch.hex");
    play_dict_lines(0, 3);
    ahb_write(ADDRESS_CONTROL, 32'h1);
    clk_cycles(APPLY_CYCLES);
    wait_fresh();
    expect_status(32'hA, 32'hB, "run requested inside a packet");
    clk_edge();
    if (!dict_ready_sampled) begin
      fail("s_axis_dict_tready dropped inside the packet");
    end
    play_dict_lines(3, 7);
    if (dict_played != 7) begin
      fail($sformatf("%0d of the last seven beats of the packet were taken", dict_played));
    end
    expect_probe_ready_low = 1'b0;
    forbid_dict_accept = 1'b1;
    s_axis_dict_tdata = {8{32'hDEADBEEF}};
    s_axis_dict_tuser = 16'h0400;
    s_axis_dict_tlast = 1'b1;
    s_axis_dict_tvalid = 1'b1;
    wait_mode(1'b1, "run after the packet");
    expect_dict_ready_low = 1'b1;
    clk_cycles(20);
    s_axis_dict_tvalid = 1'b0;
    forbid_dict_accept = 1'b0;
    note("run took effect after the packet's last beat");
    load_outcome("outcome_patch.hex");
    phase("probes of the patched lines", "probe_after_patch.hex", 1'b0);

    // load to run inside a packet of ignored beats
    enter_load();
    s_axis_dict_tdata = {8{32'h5EED0001}};
    s_axis_dict_tuser = 16'h7000;
    s_axis_dict_tlast = 1'b0;
    s_axis_dict_tvalid = 1'b1;
    clk_edge();
    while (!dict_taken) begin
      clk_edge();
    end
    s_axis_dict_tvalid = 1'b0;
    ahb_write(ADDRESS_CONTROL, 32'h1);
    clk_cycles(APPLY_CYCLES);
    wait_fresh();
    expect_status(32'hA, 32'hB, "run requested inside a packet of ignored beats");

    // Offer the next beat at the edge after the one that takes tlast, when
    // the port must already be closed
    expect_probe_ready_low = 1'b0;
    s_axis_dict_tuser = 16'h7001;
    s_axis_dict_tlast = 1'b1;
    s_axis_dict_tvalid = 1'b1;
    clk_edge();
    while (!dict_taken) begin
      clk_edge();
    end
    forbid_dict_accept = 1'b1;
    s_axis_dict_tuser = 16'h7002;
    s_axis_dict_tlast = 1'b0;
    wait_mode(1'b1, "run after a packet of ignored beats");
    expect_dict_ready_low = 1'b1;
    clk_cycles(20);
    s_axis_dict_tvalid = 1'b0;
    forbid_dict_accept = 1'b0;
    note("run took effect after an ignored beat with tlast, and the port closed at that beat");

    // load to run while translation packets stream in
    enter_load();
    play_dict("dict_trans_mixed.hex");
    load_outcome("outcome_mixed.hex");
    load_dict("dict_trans_mixed.hex");
    fork
      play_dict_lines(0, dict_lines);
    join_none
    clk_cycles(90);
    expect_probe_ready_low = 1'b0;
    ahb_write(ADDRESS_CONTROL, 32'h1);
    wait_mode(1'b1, "run while packets stream in");
    stop_dict = 1'b1;
    clk_cycles(4);
    stop_dict = 1'b0;
    if (dict_played % 16 != 0) begin
      fail($sformatf("run took effect after %0d beats, inside a packet", dict_played));
    end
    expect_dict_ready_low = 1'b1;
    note($sformatf("run took effect at a packet boundary, after %0d beats", dict_played));
    phase("every code", "probe_every_code.hex", 1'b0);
    check_counters("mode");
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] first_cycles;
    logic [31:0] second_cycles;
    logic [31:0] value;
    longint      first_cycle;
    longint      clear_cycle;
    logic [11:0] unmapped [16];
    bring_up();

    // ID at every byte offset and size
    for (int offset = 0; offset < 4; offset++) begin
      ahb_op(0, OP_TRANSFER, 1'b0, ADDRESS_ID | 12'(offset), 32'h0);
      op_size[0] = 3'(offset);
      ahb_execute(1);
      if (op_rdata[0] != ID_VALUE) begin
        fail($sformatf("ID reads %h at offset %0d", op_rdata[0], offset));
      end
    end
    ahb_op(0, OP_SEQUENTIAL, 1'b0, ADDRESS_ID, 32'h0);
    ahb_execute(1);
    if (op_rdata[0] != ID_VALUE) begin
      fail("ID read with a sequential transfer");
    end
    note("ID reads 444a4501 at every offset and size");

    // every register after reset
    expect_register(ADDRESS_CONTROL, 32'h0, "CONTROL after reset");
    expect_status(32'h4, 32'hFFFFFFFF, "STATUS after reset");
    expect_register(ADDRESS_PROBE, 32'h0, "PROBE_COUNT after reset");
    expect_register(ADDRESS_RESULT, 32'h0, "RESULT_COUNT after reset");
    expect_register(ADDRESS_FILL, 32'h0, "FILL_COUNT after reset");
    expect_register(ADDRESS_LOOKUP, 32'h0, "LOOKUP_COUNT after reset");
    expect_register(ADDRESS_DICT, 32'h0, "DICT_COUNT after reset");
    read_consistent(ADDRESS_CYCLE, first_cycles, value);
    first_cycle = cycle;
    if (first_cycles == 0 || longint'(first_cycles) > cycle) begin
      fail($sformatf("CYCLE_COUNT reads %0d at clk cycle %0d", first_cycles, cycle));
    end

    // unmapped addresses read zero and ignore writes
    unmapped = '{12'h00C, 12'h028, 12'h02C, 12'h030, 12'h040, 12'h044, 12'h080, 12'h104,
                 12'h204, 12'h404, 12'h804, 12'hFFC, 12'h7F8, 12'h3C4, 12'h024 ^ 12'h100,
                 12'h010 ^ 12'h800};
    for (int index = 0; index < 16; index++) begin
      ahb_op(0, OP_TRANSFER, 1'b1, unmapped[index], 32'hFFFFFFFF);
      ahb_op(1, OP_TRANSFER, 1'b0, unmapped[index], 32'h0);
      ahb_execute(2);
      if (op_rdata[1] != 32'h0) begin
        fail($sformatf("unmapped address %h reads %h", unmapped[index], op_rdata[1]));
      end
    end
    for (int address = 0; address < 12'h02C; address += 4) begin
      if (address != 12'h004) begin
        ahb_write(12'(address), 32'hFFFFFFFF);
      end
    end
    wait_fresh();
    expect_register(ADDRESS_CONTROL, 32'h0, "CONTROL after writes elsewhere");
    expect_status(32'h4, 32'h1F, "STATUS after writes elsewhere");
    expect_register(ADDRESS_ID, ID_VALUE, "ID after a write");
    expect_register(ADDRESS_PROBE, 32'h0, "PROBE_COUNT after a write");
    note("unmapped and read-only addresses: reads zero, writes ignored");

    // cycles that carry no transfer
    ahb_op(0, OP_IDLE, 1'b1, ADDRESS_CONTROL, 32'h1);
    ahb_op(1, OP_BUSY, 1'b1, ADDRESS_CONTROL, 32'h1);
    ahb_op(2, OP_DESELECTED, 1'b1, ADDRESS_CONTROL, 32'h1);
    ahb_op(3, OP_IDLE, 1'b0, ADDRESS_STATUS, 32'h0);
    ahb_op(4, OP_NOT_READY, 1'b1, ADDRESS_CONTROL, 32'h1);
    ahb_op(5, OP_IDLE, 1'b0, ADDRESS_STATUS, 32'h0);
    ahb_execute(6);
    wait_fresh();
    expect_status(32'h4, 32'h1F, "after idle, busy, deselected and not-ready cycles");
    note("idle, busy, deselected and not-ready cycles take no write");

    // back-to-back transfers
    ahb_op(0, OP_TRANSFER, 1'b0, ADDRESS_ID, 32'h0);
    ahb_op(1, OP_TRANSFER, 1'b1, ADDRESS_CONTROL, 32'h0);
    ahb_op(2, OP_TRANSFER, 1'b0, ADDRESS_CONTROL, 32'h0);
    ahb_op(3, OP_TRANSFER, 1'b0, ADDRESS_STATUS, 32'h0);
    ahb_op(4, OP_SEQUENTIAL, 1'b0, ADDRESS_ID, 32'h0);
    ahb_op(5, OP_TRANSFER, 1'b1, 12'h00C, 32'h1);
    ahb_op(6, OP_TRANSFER, 1'b0, 12'h00C, 32'h0);
    ahb_op(7, OP_TRANSFER, 1'b0, ADDRESS_ID, 32'h0);
    ahb_op(8, OP_TRANSFER, 1'b0, ADDRESS_DICT, 32'h0);
    ahb_execute(9);
    if (op_rdata[0] != ID_VALUE || op_rdata[2] != 32'h0 || !op_rdata[3][STATUS_PENDING]
        || op_rdata[4] != ID_VALUE || op_rdata[6] != 32'h0 || op_rdata[7] != ID_VALUE
        || op_rdata[8] != 32'h0) begin
      fail($sformatf("back-to-back transfers read %h %h %h %h %h %h %h", op_rdata[0], op_rdata[2],
                     op_rdata[3], op_rdata[4], op_rdata[6], op_rdata[7], op_rdata[8]));
    end
    wait_mode(1'b0, "after back-to-back transfers");
    note("back-to-back reads and writes");

    // exact counters after traffic
    load_tables("dict_values.hex", "dict_trans_mixed.hex", "outcome_mixed.hex");
    enter_run();
    phase("every code", "probe_every_code.hex", 1'b0);
    check_counters("after traffic");

    // CYCLE_COUNT keeps pace with clk
    read_consistent(ADDRESS_CYCLE, first_cycles, value);
    first_cycle = cycle;
    clk_cycles(1000);
    read_consistent(ADDRESS_CYCLE, second_cycles, value);
    if (longint'(second_cycles - first_cycles) > cycle - first_cycle + 64
        || longint'(second_cycles - first_cycles) + 64 < cycle - first_cycle) begin
      fail($sformatf("CYCLE_COUNT moved %0d in %0d clk cycles", second_cycles - first_cycles,
                     cycle - first_cycle));
    end
    note($sformatf("CYCLE_COUNT moved %0d in %0d clk cycles", second_cycles - first_cycles,
                   cycle - first_cycle));

    // CLEAR
    clear_cycle = cycle;
    ahb_write(ADDRESS_CONTROL, 32'h3);
    wait_mode(1'b1, "CLEAR in run");
    clear_expected_counters();
    expect_register(ADDRESS_CONTROL, 32'h1, "CONTROL after CLEAR");
    check_counters("after CLEAR");
    read_consistent(ADDRESS_CYCLE, first_cycles, value);
    if (longint'(first_cycles) > cycle - clear_cycle) begin
      fail($sformatf("CYCLE_COUNT reads %0d, %0d cycles after CLEAR", first_cycles, cycle - clear_cycle));
    end
    note("CLEAR zeroes every counter");

    // IDLE while results are held
    ready_policy = 2;
    fork
      play_probes("wl_two.hex");
    join_none
    clk_cycles(200);
    wait_fresh();
    expect_status(32'h1, 32'h7, "results held at the port");
    ready_policy = 0;
    while (probes_playing) begin
      clk_edge();
    end
    wait_drain(5000);
    wait_fresh();
    expect_status(32'h5, 32'h1F, "results delivered");
    note("IDLE falls while results are held");
    check_counters("after held results");

    // a write while the clk domain is in reset is held until it leaves reset
    wait_fresh();
    ahb_read(ADDRESS_PROBE, value);
    @(negedge clk);
    rst_n = 1'b0;
    for (int attempt = 0; attempt < 200; attempt++) begin
      read_status(data);
      if (data[STATUS_CLK_RESET]) begin
        break;
      end
    end
    if (!data[STATUS_CLK_RESET]) begin
      fail("CLK_RESET not set while rst_n is asserted");
    end
    expect_register(ADDRESS_PROBE, value, "PROBE_COUNT from the last snapshot during rst_n");
    ahb_write(ADDRESS_CONTROL, 32'h1);
    hclk_cycles(8);
    expect_status(32'h12, 32'h12, "write held during rst_n");
    @(negedge clk);
    rst_n = 1'b1;
    expect_probe_ready_low = 1'b0;
    wait_mode(1'b1, "write applied after rst_n");
    check_counters("after rst_n");
    expect_dict_ready_low = 1'b1;
    note("write during rst_n applied after release, CLK_RESET followed rst_n");
    enter_load();

    // two writes while rst_n holds the crossing: the last RUN and the CLEAR of either are sent together
    @(negedge clk);
    rst_n = 1'b0;
    for (int attempt = 0; attempt < 200; attempt++) begin
      read_status(data);
      if (data[STATUS_CLK_RESET]) begin
        break;
      end
    end
    if (!data[STATUS_CLK_RESET]) begin
      fail("CLK_RESET not set while rst_n is asserted");
    end
    ahb_op(0, OP_TRANSFER, 1'b1, ADDRESS_CONTROL, 32'h3);
    ahb_op(1, OP_TRANSFER, 1'b1, ADDRESS_CONTROL, 32'h0);
    ahb_execute(2);
    clk_cycles(RESET_CLK_CYCLES);

    // Offer an ignored dictionary beat at the release. It is taken at the
    // port's first open edge, while the crossing that was held still has
    // four synchronized phases to finish before the merged write can leave,
    // so DICT_COUNT counts it ahead of the CLEAR.
    s_axis_dict_tdata = {8{32'hC0FFEE00}};
    s_axis_dict_tuser = 16'h5000;
    s_axis_dict_tlast = 1'b1;
    s_axis_dict_tvalid = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (DICT_OPEN_EDGE) clk_edge();
    if (!dict_taken) begin
      fail($sformatf("ignored dictionary beat offered at the release not taken at edge %0d", DICT_OPEN_EDGE));
    end
    s_axis_dict_tvalid = 1'b0;
    s_axis_dict_tlast = 1'b0;
    wait_mode(1'b0, "run with CLEAR, then load, both written during rst_n");
    clear_expected_counters();
    check_counters("after run with CLEAR, then load, both written during rst_n");
    note("two writes during rst_n crossed together: mode load kept, CLEAR applied after the first beat");

    // reads before the first snapshot after hresetn
    hclk_edge();
    hresetn = 1'b0;
    hclk_edge();
    release_hresetn_with_first = 1'b1;
    ahb_op(0, OP_TRANSFER, 1'b0, ADDRESS_STATUS, 32'h0);
    ahb_op(1, OP_TRANSFER, 1'b0, ADDRESS_CYCLE, 32'h0);
    ahb_execute(2);
    if (op_rdata[0] != 32'h2 || op_rdata[1] != 32'h0) begin
      fail($sformatf("first reads after hresetn: STATUS %h CYCLE_COUNT %h", op_rdata[0], op_rdata[1]));
    end
    wait_mode(1'b0, "after hresetn");
    expect_status(32'h4, 32'h1F, "after hresetn");
    note("after hresetn: PENDING alone until the first snapshot");

    // CYCLE_COUNT never goes back, read back to back over several of its bit-6 periods
    ahb_read(ADDRESS_CYCLE, first_cycles);
    for (int read = 0; read < 48; read++) begin
      ahb_read(ADDRESS_CYCLE, second_cycles);
      if (second_cycles < first_cycles) begin
        fail($sformatf("CYCLE_COUNT went back from %0d to %0d between two reads", first_cycles,
                       second_cycles));
      end
      first_cycles = second_cycles;
    end
    note("CYCLE_COUNT never went back over 48 reads back to back");
  endtask

  logic released_probe_taken;

  // Release rst_n with a dictionary beat and a probe beat already offered,
  // then load the tables. With rst_n already high it only loads.
  task automatic release_clk_reset_with_beats();
    load_probes("probe_every_code.hex");
    load_dict("dict_trans_mixed.hex");
    @(negedge clk);
    rst_n = 1'b1;
    s_axis_dict_tdata = dict_memory[0][255:0];
    s_axis_dict_tuser = dict_memory[0][271:256];
    s_axis_dict_tlast = dict_memory[0][272];
    s_axis_dict_tvalid = 1'b1;
    present_probe(probe_memory[0]);
    expect_probe_ready_low = 1'b1;
    released_probe_taken = 1'b0;
    fork
      begin
        while (!probe_taken) begin
          clk_edge();
        end
        s_axis_probe_tvalid = 1'b0;
        released_probe_taken = 1'b1;
      end
    join_none
    for (int waited = 0; waited < 200; waited++) begin
      clk_edge();
      if (dict_taken) begin
        break;
      end
    end
    if (!dict_taken) begin
      fail("dictionary beat offered at rst_n release not taken in 200 cycles");
    end
    s_axis_dict_tvalid = 1'b0;
    play_dict_lines(1, dict_lines - 1);
    play_dict("dict_build.hex");
    play_dict("dict_values.hex");
    load_outcome("outcome_mixed.hex");
    note("dictionary beat offered at release was taken");
  endtask

  task automatic finish_probe_after_release();
    for (int waited = 0; waited < 200 && !released_probe_taken; waited++) begin
      clk_edge();
    end
    if (!released_probe_taken) begin
      fail("probe beat offered at rst_n release not taken in run");
    end
    wait_drain(5000);
    note("probe beat offered at release was taken only in run");
  endtask

  // Assert rst_n between two edges for exactly the minimum length
  task automatic pulse_clk_reset_mid_cycle();
    clk_edge();
    #(clk_period_ns * (0.2 + 0.6 * real'($urandom_range(100)) / 100.0));
    rst_n = 1'b0;
    stop_probes = 1'b1;
    repeat (RESET_CLK_CYCLES) clk_edge();
    if (probes_playing) begin
      fail("probe player still running at the end of rst_n");
    end
    stop_probes = 1'b0;
  endtask

  task automatic random_start();
    rst_n = 1'b1;
    hresetn = 1'b1;
    ready_policy = 4;
    fork
      for (int step = 0; step < 64; step++) begin
        clk_edge();
        s_axis_probe_tvalid = 1'($urandom());
        s_axis_probe_tdata = {8{$urandom()}};
        s_axis_probe_tkeep = $urandom();
        s_axis_dict_tvalid = 1'($urandom());
        s_axis_dict_tdata = {8{$urandom()}};
        s_axis_dict_tuser = 16'($urandom());
        s_axis_dict_tlast = 1'($urandom());
      end
      for (int step = 0; step < 24; step++) begin
        hclk_edge();
        ahb_hsel = 1'($urandom());
        ahb_haddr = 12'($urandom() & 32'h3C);
        ahb_htrans = 2'($urandom());
        ahb_hwrite = 1'($urandom());
        ahb_hwdata = $urandom();
        ahb_hready = 1'b1;
      end
    join
    clk_edge();
    s_axis_probe_tvalid = 1'b0;
    s_axis_dict_tvalid = 1'b0;
    ready_policy = 0;
    ahb_idle_outputs();
    note("random start done");
  endtask

  task automatic run_reset_clk();
    logic [31:0] status;
    logic        outcome_run [49];
    string       pattern;

    // both resets at their minimum length from a random start
    random_start();
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        arm_checks();
        repeat (RESET_CLK_CYCLES - 1) clk_edge();
      end
      begin
        hclk_edge();
        hresetn = 1'b0;
        repeat (RESET_HCLK_CYCLES) hclk_edge();
        hresetn = 1'b1;
      end
    join
    release_clk_reset_with_beats();
    wait_fresh();
    expect_status(32'h4, 32'h1F, "after both resets from a random start");
    enter_run();
    finish_probe_after_release();
    phase("every code after both resets", "probe_every_code.hex", 1'b0);
    check_counters("after both resets");

    // rst_n alone in mid-traffic
    fork
      play_probes("stream_long.hex");
    join_none
    clk_cycles(400);
    pulse_clk_reset_mid_cycle();
    note($sformatf("rst_n pulsed mid-traffic, %0d rows lost", lost_rows));
    release_clk_reset_with_beats();
    wait_mode(1'b0, "mode after rst_n alone");
    expect_register(ADDRESS_CONTROL, 32'h0, "CONTROL after rst_n alone");
    expect_dict_ready_low = 1'b0;
    note("rst_n alone returned the mode to load");
    enter_run();
    finish_probe_after_release();
    phase("every code after rst_n alone", "probe_every_code.hex", 1'b0);
    check_counters("after rst_n alone");

    // rst_n while a change to load waits for results held at the port
    ready_policy = 2;
    fork
      play_probes("stream_long.hex");
    join_none
    clk_cycles(150);
    expect_dict_ready_low = 1'b0;
    ahb_write(ADDRESS_CONTROL, 32'h0);
    clk_cycles(APPLY_CYCLES);
    wait_fresh();
    expect_status(32'h3, 32'h7, "load requested while results are held");
    pulse_clk_reset_mid_cycle();
    ready_policy = 0;
    @(negedge clk);
    rst_n = 1'b1;
    wait_mode(1'b0, "after rst_n during a change to load");
    expect_register(ADDRESS_CONTROL, 32'h0, "CONTROL after rst_n during a change to load");
    note("rst_n during a change to load: load, nothing pending");

    // rst_n while a change to run waits for the end of a packet
    load_dict("dict_trans_patch.hex");
    play_dict_lines(0, 3);
    expect_probe_ready_low = 1'b0;
    ahb_write(ADDRESS_CONTROL, 32'h1);
    clk_cycles(APPLY_CYCLES);
    wait_fresh();
    expect_status(32'hA, 32'hB, "run requested inside a packet");
    pulse_clk_reset_mid_cycle();
    @(negedge clk);
    rst_n = 1'b1;
    clk_cycles(200);
    wait_fresh();
    expect_status(32'h4, 32'h1F, "after rst_n inside a packet");
    expect_register(ADDRESS_CONTROL, 32'h0, "CONTROL after rst_n inside a packet");
    note("rst_n inside a packet with run requested: load, packet and request forgotten");

    // rst_n over every cycle of a CONTROL write's crossing
    enter_load();
    pattern = "";
    for (int offset = 0; offset < 49; offset++) begin
      int delay;
      delay = (offset == 48) ? APPLY_CYCLES : offset;
      expect_probe_ready_low = 1'b0;
      ahb_write(ADDRESS_CONTROL, 32'h1);
      @(negedge clk);
      repeat (delay) @(negedge clk);
      rst_n = 1'b0;
      repeat (RESET_CLK_CYCLES) clk_edge();
      @(negedge clk);
      rst_n = 1'b1;
      expect_probe_ready_low = 1'b0;
      for (int attempt = 0; attempt < 400; attempt++) begin
        read_status(status);
        if (!status[STATUS_PENDING] && !status[STATUS_CLK_RESET]) begin
          break;
        end
      end
      if (status[STATUS_PENDING] || status[STATUS_CLK_RESET]) begin
        fail($sformatf("rst_n %0d cycles after a write: STATUS stays %h", delay, status));
      end
      wait_fresh();
      read_status(status);
      outcome_run[offset] = status[STATUS_MODE];
      pattern = {pattern, status[STATUS_MODE] ? "R" : "L"};
      if (status[STATUS_MODE]) begin
        ahb_write(ADDRESS_CONTROL, 32'h0);
        wait_mode(1'b0, "back to load in the sweep");
      end
    end
    if (!outcome_run[0]) begin
      fail("rst_n right after a write lost the write");
    end
    if (outcome_run[48]) begin
      fail("rst_n long after a write of run left the block in run");
    end
    note({"rst_n 0 to 47 cycles after a write of run, then 100 (R run, L load): ", pattern});
    expect_probe_ready_low = 1'b1;

    // both resets together in mid-traffic
    release_clk_reset_with_beats();
    enter_run();
    finish_probe_after_release();
    fork
      play_probes("stream_long.hex");
    join_none
    clk_cycles(300);
    fork
      pulse_clk_reset_mid_cycle();
      begin
        hclk_edge();
        hresetn = 1'b0;
        repeat (RESET_HCLK_CYCLES) hclk_edge();
        hresetn = 1'b1;
      end
    join
    release_clk_reset_with_beats();
    wait_fresh();
    expect_status(32'h4, 32'h1F, "after both resets in mid-traffic");
    expect_register(ADDRESS_CONTROL, 32'h0, "CONTROL after both resets");
    enter_run();
    finish_probe_after_release();
    phase("every code after both resets", "probe_every_code.hex", 1'b0);
    check_counters("after both resets in mid-traffic");

    // rst_n with test_mode high, the synchronizers bypassed
    test_mode = 1'b1;
    pulse_clk_reset_mid_cycle();
    @(negedge clk);
    rst_n = 1'b1;
    wait_fresh();
    if (!dict_open_seen) begin
      fail($sformatf("s_axis_dict_tready was low at clk edge %0d after rst_n rose in test mode",
                     BYPASS_DICT_OPEN_EDGE));
    end
    expect_status(32'h4, 32'h1F, "after rst_n in test mode");
    test_mode = 1'b0;
    note("rst_n in test mode opened the dictionary port early");

    // function after leaving test mode
    release_clk_reset_with_beats();
    enter_run();
    finish_probe_after_release();
    phase("every code after rst_n in test mode", "probe_every_code.hex", 1'b0);
    check_counters("after rst_n in test mode");
  endtask

  // hresetn for exactly two hclk cycles; ops run from the first cycle after
  task automatic pulse_hclk_reset(input int count, input logic write_during);
    hclk_edge();
    hresetn = 1'b0;
    if (write_during) begin
      ahb_hsel = 1'b1;
      ahb_haddr = ADDRESS_CONTROL;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b1;
    end
    hclk_edge();
    ahb_hwdata = 32'h0;
    ahb_idle_outputs();
    release_hresetn_with_first = 1'b1;
    ahb_execute(count);
  endtask

  // Write CONTROL and assert hresetn for its minimum length, first seen at
  // the reset_edge-th hclk edge after the start of the data phase. sent is
  // set when the ports show that the write was applied before that edge.
  task automatic write_with_reset(input logic [31:0] data, input int reset_edge, output logic sent);
    real  address_ns;
    real  data_ns;
    real  reset_ns;
    real  apply_limit_ns;
    logic load_seen;
    load_seen = 1'b0;
    fork
      ahb_write(ADDRESS_CONTROL, data);
      begin
        hclk_edge();
        address_ns = $realtime;
        hclk_edge();
        data_ns = $realtime;
        repeat (reset_edge - 1) hclk_edge();
        hresetn = 1'b0;
        hclk_edge();
        reset_ns = $realtime;
        repeat (RESET_HCLK_CYCLES - 1) hclk_edge();
        hresetn = 1'b1;
      end

      // mode load on the dictionary port before hresetn
      while (hresetn) begin
        clk_edge();
        if (hresetn && s_axis_dict_tready) begin
          load_seen = 1'b1;
        end
      end
    join
    apply_limit_ns = APPLY_LIMIT_CLK * clk_period_ns + APPLY_LIMIT_HCLK * (data_ns - address_ns);
    sent = load_seen || reset_ns - data_ns > apply_limit_ns;
  endtask

  task automatic run_reset_hclk();
    logic [31:0] status;
    longint accepted_before;
    logic   outcome_run [25];
    string  pattern;
    bring_up();
    load_tables("dict_values.hex", "dict_trans_mixed.hex", "outcome_mixed.hex");
    enter_run();

    // hresetn alone in mid-traffic, with a write of load during it
    fork
      play_probes("stream_long.hex");
    join_none
    clk_cycles(300);
    ahb_op(0, OP_TRANSFER, 1'b0, ADDRESS_STATUS, 32'h0);
    ahb_op(1, OP_TRANSFER, 1'b0, ADDRESS_PROBE, 32'h0);
    ahb_op(2, OP_TRANSFER, 1'b0, ADDRESS_DICT, 32'h0);
    pulse_hclk_reset(3, 1'b1);
    if (op_rdata[0] != 32'h2 || op_rdata[1] != 32'h0 || op_rdata[2] != 32'h0) begin
      fail($sformatf("first reads after hresetn: STATUS %h PROBE_COUNT %h DICT_COUNT %h",
                     op_rdata[0], op_rdata[1], op_rdata[2]));
    end
    accepted_before = probe_beats_accepted;
    clk_cycles(200);
    if (probe_beats_accepted - accepted_before < 20) begin
      fail("the join stopped after hresetn alone");
    end
    wait_mode(1'b1, "run kept through hresetn");
    note($sformatf("hresetn alone: %0d beats taken in the next 200 cycles, mode run kept",
                   probe_beats_accepted - accepted_before));

    // a write in the first cycle after hresetn takes effect
    ahb_op(0, OP_TRANSFER, 1'b1, ADDRESS_CONTROL, 32'h0);
    expect_dict_ready_low = 1'b0;
    pulse_hclk_reset(1, 1'b0);
    wait_mode(1'b0, "write of load in the first cycle after hresetn");
    if (outstanding != 0) begin
      fail($sformatf("load took effect with %0d results undelivered", outstanding));
    end
    expect_probe_ready_low = 1'b1;
    stop_stream();
    check_counters("after hresetn");
    ahb_op(0, OP_TRANSFER, 1'b1, ADDRESS_CONTROL, 32'h2);
    pulse_hclk_reset(1, 1'b0);
    wait_mode(1'b0, "CLEAR in the first cycle after hresetn");
    clear_expected_counters();
    check_counters("after CLEAR in the first cycle");
    note("writes in the first cycle after hresetn took effect");

    // hresetn while a change to load waits for results held at the port
    enter_run();
    ready_policy = 2;
    fork
      play_probes("stream_long.hex");
    join_none
    clk_cycles(150);
    expect_dict_ready_low = 1'b0;
    ahb_write(ADDRESS_CONTROL, 32'h0);
    clk_cycles(APPLY_CYCLES);
    wait_fresh();
    expect_status(32'h3, 32'h7, "load requested while results are held");
    ahb_op(0, OP_TRANSFER, 1'b0, ADDRESS_STATUS, 32'h0);
    pulse_hclk_reset(1, 1'b0);
    if (op_rdata[0] != 32'h2) begin
      fail($sformatf("first read after hresetn: STATUS %h", op_rdata[0]));
    end
    ready_policy = 0;
    wait_mode(1'b0, "change to load sent before hresetn");
    if (outstanding != 0) begin
      fail($sformatf("load took effect with %0d results undelivered", outstanding));
    end
    expect_probe_ready_low = 1'b1;
    stop_stream();
    note("hresetn during a change to load: the clk domain kept the request");

    // hresetn over every cycle of a CONTROL write's crossing
    pattern = "";
    for (int offset = 0; offset < 25; offset++) begin
      expect_probe_ready_low = 1'b0;
      ahb_write(ADDRESS_CONTROL, 32'h1);
      repeat (offset) hclk_edge();
      pulse_hclk_reset(0, 1'b0);
      wait_fresh();
      for (int attempt = 0; attempt < 400; attempt++) begin
        read_status(status);
        if (!status[STATUS_PENDING]) begin
          break;
        end
      end
      outcome_run[offset] = status[STATUS_MODE];
      pattern = {pattern, status[STATUS_MODE] ? "R" : "L"};
      if (status[STATUS_MODE]) begin
        ahb_write(ADDRESS_CONTROL, 32'h0);
        wait_mode(1'b0, "back to load in the sweep");
      end
    end
    if (!outcome_run[24]) begin
      fail("hresetn 24 hclk cycles after a write of run lost the write");
    end
    note({"hresetn 0 to 24 hclk cycles after a write of run (R sent, L lost): ", pattern});
    expect_probe_ready_low = 1'b1;

    // hresetn in each hclk cycle of the crossing of a write of load with CLEAR
    enter_run();
    collect_known_codes();
    check_counters("before the launch cases");
    for (int round = 0; round < LAUNCH_RESET_ROUNDS; round++) begin
      string outcomes;
      int    shown;
      outcomes = "";
      shown = 0;
      if (round > 0) begin
        clk_stretch_ns = clk_period_ns / real'(LAUNCH_RESET_ROUNDS);
        clk_cycles(2);
      end
      for (int reset_edge = 1; reset_edge <= LAUNCH_RESET_CASES; reset_edge++) begin
        string       what;
        logic [31:0] cycles;
        logic [31:0] value;
        logic        applied;
        logic        sent;
        longint      write_cycle;
        what = $sformatf("hresetn at hclk edge %0d of a write", reset_edge);
        offer_one(4'hF, generated_codes(1'b1, 0, round * LAUNCH_RESET_CASES + reset_edge),
                  "beat ahead of the write");
        wait_drain(5000);
        expect_dict_ready_low = 1'b0;
        write_cycle = cycle;
        write_with_reset(32'h2, reset_edge, sent);
        for (int attempt = 0; attempt < 400; attempt++) begin
          read_status(status);
          if (!status[STATUS_PENDING]) begin
            break;
          end
        end
        if (status[STATUS_PENDING]) begin
          fail($sformatf("%s: STATUS stays %h", what, status));
        end

        // whole or not at all
        applied = !status[STATUS_MODE];
        read_consistent(ADDRESS_CYCLE, cycles, value);
        if (applied != (longint'(cycles) <= cycle - write_cycle)) begin
          fail($sformatf("%s: mode %s but CYCLE_COUNT %0d, %0d cycles after the write",
                         what, applied ? "load" : "run", cycles, cycle - write_cycle));
        end
        if (applied) begin
          clear_expected_counters();
          expect_probe_ready_low = 1'b1;
        end else begin
          expect_dict_ready_low = 1'b1;
        end
        check_counters(what);
        expect_register(ADDRESS_CONTROL, {31'd0, !applied}, {"CONTROL after ", what});

        // hresetn loses only a write not yet sent
        if (!applied && sent) begin
          fail($sformatf("%s: the write was lost, but it had been applied before hresetn", what));
        end
        outcomes = {outcomes, applied ? "A" : "L"};
        shown += int'(sent);
        enter_run();
      end
      note($sformatf("round %0d, hresetn at hclk edges 1 to %0d of a write of load with CLEAR (A applied, L lost): %s, %0d shown applied before hresetn",
                     round, LAUNCH_RESET_CASES, outcomes, shown));
    end
    enter_load();
    expect_probe_ready_low = 1'b1;

    // hresetn drops a write that waits for the clk domain to leave reset
    @(negedge clk);
    rst_n = 1'b0;
    for (int attempt = 0; attempt < 200; attempt++) begin
      read_status(status);
      if (status[STATUS_CLK_RESET]) begin
        break;
      end
    end
    if (!status[STATUS_CLK_RESET]) begin
      fail("CLK_RESET not set while rst_n is asserted");
    end
    ahb_write(ADDRESS_CONTROL, 32'h1);
    hclk_cycles(4);
    expect_status(32'h12, 32'h12, "write held while rst_n is asserted");
    pulse_hclk_reset(0, 1'b0);
    hclk_cycles(10);
    @(negedge clk);
    rst_n = 1'b1;
    clk_cycles(200);
    wait_fresh();
    expect_status(32'h4, 32'h1F, "held write after hresetn");
    note("hresetn dropped the write held during rst_n");

    // traffic after the sweep
    release_clk_reset_with_beats();
    enter_run();
    finish_probe_after_release();
    phase("every code after the sweep", "probe_every_code.hex", 1'b0);
    check_counters("after the hresetn sweep");
  endtask

  // Scan shift between two functional sessions. The shift must leave the
  // assertions quiet and the block fully working after both resets.
  task automatic run_scan_shift();
    logic  at_speed;
    string rate;

    // +scan_at_speed keeps clk and hclk at their functional rates through the shift
    at_speed = $test$plusargs("scan_at_speed");

    // run a functional session
    bring_up();
    load_tables("dict_values.hex", "dict_trans_mixed.hex", "outcome_mixed.hex");
    enter_run();
    phase("misses before the shift", "wl_misses.hex", 1'b0);
    check_counters("before the shift");
    enter_load();

    // enter test mode with the bus idle, both resets high and the crossing running
    clk_edge();
    test_mode = 1'b1;
    rate = "their functional rates";
    if (!at_speed) begin
      set_clock_periods(SCAN_PERIOD_NS, SCAN_PERIOD_NS);
      rate = "100 MHz";
    end
    clk_cycles(SCAN_ENABLE_DELAY);
    scan_en = 1'b1;
    note({"scan_en high, clk and hclk at ", rate});

    // shift random data into every chain
    for (int shift = 0; shift < SCAN_SHIFT_CYCLES; shift++) begin
      scan_in = 8'($urandom());
      clk_edge();
    end
    scan_en = 1'b0;
    scan_in = '0;
    note($sformatf("shifted %0d cycles, scan_en low", SCAN_SHIFT_CYCLES));

    // assert both resets at their minimum length and leave test mode while rst_n is low
    fork
      pulse_clk_reset_mid_cycle();
      begin
        hclk_edge();
        hresetn = 1'b0;
        repeat (RESET_HCLK_CYCLES) hclk_edge();
      end
    join
    test_mode = 1'b0;
    set_clock_periods(clk_period_ns, HCLK_PERIOD_NS);
    note("test_mode low during rst_n, clocks back at their functional rates");

    // run again from a full reset
    bring_up();
    load_tables("dict_values.hex", "dict_trans_mixed.hex", "outcome_mixed.hex");
    enter_run();
    phase("misses after the shift", "wl_misses.hex", 1'b0);
    phase("every code after the shift", "probe_every_code.hex", 1'b0);
    check_counters("after the shift");
  endtask

  initial begin
    init_bench_state();
    idle_inputs();
    rst_n = 1'b0;
    hresetn = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    note($sformatf("clk period %0.4f ns", clk_period_ns));
    case (test_name)
      "workload":       run_workload();
      "streams":        run_streams();
      "repeat":         run_repeat();
      "fill_timing":    run_fill_timing();
      "miss_flood":     run_miss_flood();
      "big_dictionary": run_big_dictionary();
      "backpressure":   run_backpressure();
      "mode":           run_mode();
      "registers":      run_registers();
      "reset_clk":      run_reset_clk();
      "reset_hclk":     run_reset_hclk();
      "admission":      run_admission();
      "scan_shift":     run_scan_shift();
      default:          fail({"unknown run ", test_name});
    endcase
    if (outstanding != 0) begin
      fail($sformatf("%0d results outstanding at the end", outstanding));
    end
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #100us;
    fail("watchdog: the run did not finish in 100 us");
  end

endmodule
