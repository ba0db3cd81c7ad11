// Dictionary port pacing bench of malaga_dje
//
// Checks s_axis_dict_tready at every clk edge against *Malaga-DJE interface*,
// "Dictionary load stream" and "Load and run":
// - in load with no change requested, a translation beat (table 0) holds
//   s_axis_dict_tready low for the three cycles after it, a build or value
//   store beat (tables 1 and 2) for the one cycle after it, and a beat of any
//   other table for none, and s_axis_dict_tready is high in every other cycle,
//   whether or not a beat is offered;
// - a change to run written within a packet leaves s_axis_dict_tready as in
//   load until the beat with tlast is accepted, and low after it;
// - a change to run written between packets leaves it low once the write has
//   been applied, at most 10 clk and 6 hclk cycles after its data phase starts.
// Beats of every table are offered in random order, back to back and with
// gaps. Only the ports of malaga_dje are read.
//
// Plusargs: +seed=N (random draw), +beats=N (beats of each load phase),
// +period_ns=P (clk period).

`timescale 1ns/1ps

module dje_dict_pace_tb;

  // Register map
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam int STATUS_MODE = 0;
  localparam int STATUS_PENDING = 1;
  localparam int STATUS_CLK_RESET = 4;

  localparam real HCLK_PERIOD_NS = 2.5;

  // A CONTROL write is applied at most 10 clk and 6 hclk cycles (25.9 ns)
  // after its data phase starts; waits for it take 40 clk cycles after the
  // data phase ends
  localparam int APPLY_WAIT_CLK = 40;

  // Cycles of s_axis_dict_tready low after a beat of each table
  function automatic int hold_cycles(input logic [3:0] table_id);
    case (table_id)
      4'd0: return 3;
      4'd1, 4'd2: return 1;
      default: return 0;
    endcase
  endfunction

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

  // Clocks
  real clk_period_ns;
  int  seed;
  int  beats_per_phase;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 1.0869;
    end
    #0.31;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    hclk = 1'b0;
    #0.87;
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  end

  // Inputs change this long after a clock edge
  localparam real DRIVE_NS = 0.1;

  task automatic clk_edge();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  task automatic hclk_edge();
    @(posedge hclk);
    #(DRIVE_NS);
  endtask

  longint cycle;
  string  phase_name;

  task automatic fail(input string reason);
    $display("BENCH FAIL: %s (phase %s, clk cycle %0d, time %0t)", reason, phase_name, cycle, $time);
    $finish;
    forever #1;
  endtask

  task automatic note(input string text);
    $display("[dict_pace %0d] %s", cycle, text);
  endtask

  // What s_axis_dict_tready must do
  localparam int CHECK_NONE = 0;          // reset, or a mode change on its way
  localparam int CHECK_PACE = 1;          // load pacing
  localparam int CHECK_PACE_TO_LAST = 2;  // load pacing until the beat with tlast is accepted, then low
  localparam int CHECK_LOW = 3;           // low

  int     check_mode;
  int     hold_left;
  logic   dict_taken;
  longint paced_edges;
  longint paced_low_edges;
  longint low_edges;
  longint idle_high_edges;
  int     beats_by_hold [4];
  int     back_to_back_after_hold;
  int     gap_after_single;
  logic   single_taken_before;
  int     hold_before;

  // Interface monitor: ready is read as it was before the edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    dict_taken = rst_n && s_axis_dict_tvalid && s_axis_dict_tready;
    if (!rst_n) begin
      hold_left = 0;
      hold_before = 0;
      single_taken_before = 1'b0;
    end else begin
      case (check_mode)
        CHECK_PACE, CHECK_PACE_TO_LAST: begin
          if (hold_left > 0 && s_axis_dict_tready) begin
            fail($sformatf("s_axis_dict_tready high with %0d cycles of the last beat's hold left", hold_left));
          end
          if (hold_left == 0 && !s_axis_dict_tready) begin
            fail("s_axis_dict_tready low after the last beat's hold has ended");
          end
          paced_edges++;
          if (hold_left > 0) begin
            paced_low_edges++;
          end
          // nothing offered in the cycle after a one-cycle beat
          if (hold_left == 0 && !s_axis_dict_tvalid) begin
            idle_high_edges++;
            if (single_taken_before) begin
              gap_after_single++;
            end
          end
          // a beat taken in the first cycle after a hold
          if (hold_left == 0 && hold_before == 1 && dict_taken) begin
            back_to_back_after_hold++;
          end
        end
        CHECK_LOW: begin
          if (s_axis_dict_tready) begin
            fail("s_axis_dict_tready high in run or after a change to run has been applied");
          end
          low_edges++;
        end
        default: ;
      endcase
      hold_before = hold_left;
      if (hold_left > 0) begin
        hold_left--;
      end
      single_taken_before = 1'b0;
      if (dict_taken) begin
        hold_left = hold_cycles(s_axis_dict_tuser[15:12]);
        beats_by_hold[hold_left]++;
        single_taken_before = hold_left == 0;
        if (check_mode == CHECK_PACE_TO_LAST && s_axis_dict_tlast) begin
          check_mode = CHECK_LOW;
        end
      end
    end
  end

  // AHB-Lite master, one transfer at a time
  logic [31:0] hrdata_sampled;

  always @(posedge hclk) begin
    hrdata_sampled = ahb_hrdata;
    if (hresetn && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail($sformatf("AHB slave answered hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    end
  end

  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    hclk_edge();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    hclk_edge();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    hclk_edge();
    read_data = hrdata_sampled;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused);
  endtask

  task automatic wait_mode(input logic run);
    logic [31:0] status;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      ahb_transfer(1'b0, ADDRESS_STATUS, 32'h0, status);
      if (status[STATUS_MODE] == run && !status[STATUS_PENDING] && !status[STATUS_CLK_RESET]) begin
        return;
      end
    end
    fail($sformatf("mode %0d not reached, STATUS %h", run, status));
  endtask

  // Dictionary driver
  longint offered;

  task automatic send_beat(input logic [3:0] table_id, input logic last);
    longint waited;
    s_axis_dict_tdata = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                         $urandom()};
    s_axis_dict_tuser = {table_id, 12'($urandom())};
    s_axis_dict_tlast = last;
    s_axis_dict_tvalid = 1'b1;
    waited = 0;
    forever begin
      clk_edge();
      if (dict_taken) begin
        break;
      end
      waited++;
      if (waited > 1000) begin
        fail("dictionary beat not accepted within 1000 cycles");
      end
    end
    s_axis_dict_tvalid = 1'b0;
    s_axis_dict_tlast = 1'b0;
    offered++;
  endtask

  // Tables drawn with weight on the ones that hold the port
  function automatic logic [3:0] draw_table();
    int pick;
    pick = $urandom_range(9);
    case (pick)
      0, 1, 2: return 4'd0;
      3, 4: return 4'd1;
      5: return 4'd2;
      6: return 4'd3;
      7: return 4'd4;
      default: return 4'($urandom_range(15, 5));
    endcase
  endfunction

  // Random beats in packets, back to back or after a gap
  task automatic load_phase(input string name, input int count);
    phase_name = name;
    for (int beat = 0; beat < count; beat++) begin
      if ($urandom_range(1) == 1) begin
        repeat ($urandom_range(4, 1)) clk_edge();
      end
      send_beat(draw_table(), beat == count - 1 || $urandom_range(5) == 0);
    end
    repeat (8) clk_edge();
  endtask

  // Both resets, then load in effect
  task automatic bring_up();
    phase_name = "reset";
    check_mode = CHECK_NONE;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (16) clk_edge();
    hclk_edge();
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_mode(1'b0);
    repeat (20) clk_edge();
    check_mode = CHECK_PACE;
  endtask

  // Back to load from run
  task automatic enter_load();
    check_mode = CHECK_NONE;
    ahb_write(ADDRESS_CONTROL, 32'h0);
    wait_mode(1'b0);
    repeat (4) clk_edge();
    check_mode = CHECK_PACE;
  endtask

  initial begin
    cycle = 0;
    check_mode = CHECK_NONE;
    hold_left = 0;
    dict_taken = 1'b0;
    paced_edges = 0;
    paced_low_edges = 0;
    low_edges = 0;
    idle_high_edges = 0;
    back_to_back_after_hold = 0;
    gap_after_single = 0;
    single_taken_before = 1'b0;
    hold_before = 0;
    offered = 0;
    for (int h = 0; h < 4; h++) begin
      beats_by_hold[h] = 0;
    end
    hrdata_sampled = '0;
    phase_name = "start";

    s_axis_probe_tvalid = 1'b0;
    s_axis_probe_tdata = '0;
    s_axis_probe_tkeep = '0;
    m_axis_result_tready = 1'b1;
    s_axis_dict_tvalid = 1'b0;
    s_axis_dict_tdata = '0;
    s_axis_dict_tuser = '0;
    s_axis_dict_tlast = 1'b0;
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
    rst_n = 1'b0;
    hresetn = 1'b0;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("beats=%d", beats_per_phase)) begin
      beats_per_phase = 400;
    end
    void'($urandom(seed));
    note($sformatf("clk period %0.4f ns, seed %0d, %0d beats a load phase", clk_period_ns, seed, beats_per_phase));

    bring_up();

    // Load pacing over random beats
    load_phase("load", beats_per_phase);

    // Ready stays high in load with nothing offered
    phase_name = "idle load";
    repeat (24) clk_edge();

    // Run written within a packet: as in load until the beat with tlast
    phase_name = "run within a packet";
    send_beat(4'd1, 1'b0);
    send_beat(4'd0, 1'b0);
    check_mode = CHECK_PACE_TO_LAST;
    ahb_write(ADDRESS_CONTROL, 32'h1);
    repeat (APPLY_WAIT_CLK) clk_edge();
    for (int beat = 0; beat < 12; beat++) begin
      if ($urandom_range(1) == 1) begin
        clk_edge();
      end
      send_beat(draw_table(), 1'b0);
    end
    if (check_mode != CHECK_PACE_TO_LAST) begin
      fail("the packet ended before its beat with tlast");
    end
    send_beat(4'd0, 1'b1);
    if (check_mode != CHECK_LOW) begin
      fail("the beat with tlast did not end the packet");
    end
    s_axis_dict_tvalid = 1'b1;
    s_axis_dict_tuser = 16'h1000;
    repeat (30) clk_edge();
    s_axis_dict_tvalid = 1'b0;
    wait_mode(1'b1);
    repeat (10) clk_edge();
    note("run within a packet: tready as in load until the tlast beat, low after it");

    enter_load();
    load_phase("load after run", beats_per_phase / 4);

    // Run written between packets: low once the write has been applied
    phase_name = "run between packets";
    check_mode = CHECK_NONE;
    ahb_write(ADDRESS_CONTROL, 32'h1);
    repeat (APPLY_WAIT_CLK) clk_edge();
    check_mode = CHECK_LOW;
    s_axis_dict_tvalid = 1'b1;
    s_axis_dict_tuser = 16'h3000;
    repeat (30) clk_edge();
    s_axis_dict_tvalid = 1'b0;
    wait_mode(1'b1);
    repeat (10) clk_edge();
    note("run between packets: tready low once the write was applied");

    enter_load();
    load_phase("load after the second run", beats_per_phase / 4);

    // Each kind of pacing must have been seen, else the check has not run
    note($sformatf("pacing checked at %0d clk edges (%0d in a hold, %0d idle), low checked at %0d edges",
                   paced_edges, paced_low_edges, idle_high_edges, low_edges));
    note($sformatf("beats accepted: %0d one-cycle, %0d two-cycle, %0d four-cycle; %0d taken at the end of a hold, %0d idle edges after a one-cycle beat",
                   beats_by_hold[0], beats_by_hold[1], beats_by_hold[3], back_to_back_after_hold, gap_after_single));
    if (beats_by_hold[0] < 20 || beats_by_hold[1] < 20 || beats_by_hold[3] < 20) begin
      fail("too few beats of some kind for the pacing check");
    end
    if (back_to_back_after_hold < 20 || gap_after_single < 20 || low_edges < 50) begin
      fail("too few edges of some kind for the pacing check");
    end
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    fail("watchdog: the run did not finish in 200 us");
  end

endmodule
