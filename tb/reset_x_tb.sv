// Reset four-state testbench

`timescale 1ns/1fs

module reset_x_tb;

  localparam real CLK_PERIOD = 1.0869;
  localparam real HCLK_PERIOD = 2.5;
  localparam int RESET_CLK_CYCLES = 8;
  localparam int RESET_HCLK_CYCLES = 2;
  localparam int SETTLE_CLK_CYCLES = 200;
  localparam int MODE_WAIT_CLK_CYCLES = 400;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_CYCLE = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h444A4501;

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

  int failures = 0;
  int clk_samples = 0;
  int hclk_samples = 0;
  int tdata_x_idle = 0;
  int hrdata_x_idle = 0;
  int scan_out_x = 0;
  bit clk_checks_armed = 0;
  bit hclk_checks_armed = 0;
  bit clk_in_reset = 0;
  string phase = "power-up";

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
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  task automatic fail(input string reason);
    failures++;
    if (failures <= 20) begin
      $display("FAIL at %.3f ns [%s] %s", $realtime, phase, reason);
    end else if (failures == 21) begin
      $display("FAIL further failures are counted only");
    end
  endtask

  function automatic bit known(input logic [255:0] value);
    return ^value !== 1'bx;
  endfunction

  // Check the clk-domain outputs mid-cycle. The data bus and scan_out are only counted, because no reset
  // defines what they carry while nothing is valid.
  always @(negedge clk) begin
    if (clk_checks_armed) begin
      clk_samples++;
      if (!known(s_axis_probe_tready)) fail($sformatf("s_axis_probe_tready is %b", s_axis_probe_tready));
      if (!known(s_axis_dict_tready)) fail($sformatf("s_axis_dict_tready is %b", s_axis_dict_tready));
      if (!known(m_axis_result_tvalid)) fail($sformatf("m_axis_result_tvalid is %b", m_axis_result_tvalid));
      if (!known(m_axis_result_tkeep)) fail($sformatf("m_axis_result_tkeep is %h", m_axis_result_tkeep));
      if (m_axis_result_tvalid === 1'b1 && !known(m_axis_result_tdata)) fail("m_axis_result_tdata has X or Z while tvalid is high");
      if (m_axis_result_tvalid !== 1'b1 && !known(m_axis_result_tdata)) tdata_x_idle++;
      if (!known(scan_out)) scan_out_x++;
    end
    if (clk_in_reset) begin
      if (s_axis_probe_tready !== 1'b0) fail($sformatf("s_axis_probe_tready is %b in reset", s_axis_probe_tready));
      if (s_axis_dict_tready !== 1'b0) fail($sformatf("s_axis_dict_tready is %b in reset", s_axis_dict_tready));
      if (m_axis_result_tvalid !== 1'b0) fail($sformatf("m_axis_result_tvalid is %b in reset", m_axis_result_tvalid));
    end
  end

  // Check the hclk-domain outputs mid-cycle
  always @(negedge hclk) begin
    if (hclk_checks_armed) begin
      hclk_samples++;
      if (ahb_hreadyout !== 1'b1) fail($sformatf("ahb_hreadyout is %b", ahb_hreadyout));
      if (ahb_hresp !== 1'b0) fail($sformatf("ahb_hresp is %b", ahb_hresp));
      if (!known(ahb_hrdata)) hrdata_x_idle++;
    end
  end

  // Drive every input to its idle value
  task automatic drive_idle();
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
  endtask

  // Move to a quarter period after the next rising edge
  task automatic after_clk(input int cycles);
    repeat (cycles) @(posedge clk);
    #(CLK_PERIOD / 4.0);
  endtask

  task automatic after_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
    #(HCLK_PERIOD / 4.0);
  endtask

  // Run one AHB transfer with no wait states
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    after_hclk(1);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    after_hclk(1);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    @(posedge hclk);
    read_data = ahb_hrdata;
    #(HCLK_PERIOD / 4.0);
    ahb_hwdata = '0;
  endtask

  // Read a register and require known data
  task automatic ahb_read_known(input logic [11:0] address, input string name, output logic [31:0] read_data);
    ahb_transfer(1'b0, address, '0, read_data);
    $display("  read %s = %h", name, read_data);
    if (!known(read_data)) fail($sformatf("ahb_hrdata of the %s read is %h", name, read_data));
  endtask

  task automatic read_registers();
    logic [31:0] value;
    ahb_read_known(ADDRESS_ID, "ID", value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %h", value));
    ahb_read_known(ADDRESS_STATUS, "STATUS", value);
    ahb_read_known(ADDRESS_CYCLE, "CYCLE_COUNT", value);
  endtask

  function automatic string mode_name(input bit run);
    if (run) return "run";
    return "load";
  endfunction

  // Wait for the port readies of a mode
  task automatic wait_mode(input bit run);
    int cycles;
    cycles = 0;
    while (s_axis_probe_tready !== run || s_axis_dict_tready !== !run) begin
      after_clk(1);
      cycles++;
      if (cycles == MODE_WAIT_CLK_CYCLES) begin
        fail($sformatf("no %s mode after %0d clk cycles", mode_name(run), cycles));
        return;
      end
    end
    $display("  %s mode after %0d clk cycles", mode_name(run), cycles);
  endtask

  task automatic set_mode(input bit run);
    logic [31:0] unused;
    ahb_transfer(1'b1, ADDRESS_CONTROL, {31'd0, run}, unused);
    wait_mode(run);
  endtask

  // Assert rst_n between edges and check the drop at once
  task automatic assert_clk_reset();
    #(CLK_PERIOD * 0.3);
    rst_n = 1'b0;
    #(CLK_PERIOD * 0.1);
    clk_in_reset = 1'b1;
    if (s_axis_probe_tready !== 1'b0 || s_axis_dict_tready !== 1'b0 || m_axis_result_tvalid !== 1'b0) begin
      fail($sformatf("readies and tvalid did not drop at assertion (%b %b %b)", s_axis_probe_tready, s_axis_dict_tready, m_axis_result_tvalid));
    end
  endtask

  task automatic release_clk_reset();
    clk_in_reset = 1'b0;
    rst_n = 1'b1;
  endtask

  task automatic report_phase();
    $display("  %0d clk and %0d hclk samples so far, %0d failures", clk_samples, hclk_samples, failures);
  endtask

  initial begin
    drive_idle();
    rst_n = 1'b1;
    hresetn = 1'b1;

    // Power up with every flop unknown
    $display("phase power-up: joint reset from the unknown state");
    after_clk(3);
    @(posedge hclk);
    #(HCLK_PERIOD / 4.0);
    fork
      begin
        assert_clk_reset();
        after_clk(RESET_CLK_CYCLES);
        clk_checks_armed = 1'b1;
        $display("  rst_n held %0d clk cycles, released", RESET_CLK_CYCLES);
        release_clk_reset();
      end
      begin
        hresetn = 1'b0;
        after_hclk(RESET_HCLK_CYCLES);
        hclk_checks_armed = 1'b1;
        $display("  hresetn held %0d hclk cycles, released", RESET_HCLK_CYCLES);
        hresetn = 1'b1;
      end
    join
    after_clk(SETTLE_CLK_CYCLES);
    wait_mode(1'b0);
    read_registers();
    report_phase();

    // Enter run so that rst_n alone must close the probe port
    phase = "clk alone";
    $display("phase clk alone: rst_n with hresetn held high");
    set_mode(1'b1);
    assert_clk_reset();
    fork
      after_clk(RESET_CLK_CYCLES);
      begin
        logic [31:0] value;
        ahb_read_known(ADDRESS_STATUS, "STATUS in clk reset", value);
      end
    join
    release_clk_reset();
    after_clk(SETTLE_CLK_CYCLES);
    wait_mode(1'b0);
    read_registers();
    report_phase();

    // Enter run again, then reset the hclk domain alone
    phase = "hclk alone";
    $display("phase hclk alone: hresetn with rst_n held high");
    set_mode(1'b1);
    after_hclk(1);
    hresetn = 1'b0;
    after_hclk(RESET_HCLK_CYCLES);
    hresetn = 1'b1;
    after_clk(SETTLE_CLK_CYCLES);
    if (s_axis_probe_tready !== 1'b1) fail("the clk domain lost run mode through hresetn");
    read_registers();
    report_phase();

    // Report the data outputs and the verdict
    $display("m_axis_result_tdata had X or Z with tvalid low at %0d of %0d clk samples", tdata_x_idle, clk_samples);
    $display("ahb_hrdata had X or Z at %0d of %0d hclk samples", hrdata_x_idle, hclk_samples);
    $display("scan_out had X or Z at %0d of %0d clk samples (not checked)", scan_out_x, clk_samples);
    if (clk_samples == 0 || hclk_samples == 0) fail("no samples were checked");
    if (failures == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL (%0d failures)", failures);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #100000;
    $display("RESET X FAIL (time-out)");
    $finish;
  end

endmodule
