// AHB-Lite registers

module dje_regs (
  input  logic             hclk,
  input  logic             hresetn,

  // AHB-Lite slave
  input  logic             ahb_hsel,
  input  logic [11:2]      ahb_haddr,
  input  logic             ahb_htrans_active,
  input  logic             ahb_hwrite,
  input  logic [1:0]       ahb_hwdata,
  input  logic             ahb_hready,
  output logic [31:0]      ahb_hrdata,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,

  // CONTROL write toward clk
  output logic             control_write,
  output logic             control_run,
  output logic             control_clear,

  // Snapshot from clk
  input  logic             write_outstanding,
  input  logic             snapshot_valid,
  input  logic             snapshot_mode,
  input  logic             snapshot_pending,
  input  logic             snapshot_idle,
  input  logic             snapshot_packet,
  input  logic [5:0][31:0] snapshot_counters,
  input  logic             clk_reset
);

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_CYCLE_COUNT = 10'h004;
  localparam logic [9:0] ADDRESS_PROBE_COUNT = 10'h005;
  localparam logic [9:0] ADDRESS_RESULT_COUNT = 10'h006;
  localparam logic [9:0] ADDRESS_FILL_COUNT = 10'h007;
  localparam logic [9:0] ADDRESS_LOOKUP_COUNT = 10'h008;
  localparam logic [9:0] ADDRESS_DICT_COUNT = 10'h009;
  localparam logic [31:0] ID_VALUE = 32'h444A4501;

  logic        take;
  logic        write_phase;
  logic        pending;
  logic [31:0] status;
  logic [31:0] read_value;
  logic [31:0] cycle_count;
  logic [31:0] probe_count;
  logic [31:0] result_count;
  logic [31:0] fill_count;
  logic [31:0] lookup_count;
  logic [31:0] dict_count;

  assign take = ahb_hsel && ahb_htrans_active && ahb_hready;

  // CONTROL data arrives in the data phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_phase <= 1'b0;
    end else begin
      write_phase <= take && ahb_hwrite && ahb_haddr == ADDRESS_CONTROL;
    end
  end

  assign control_write = write_phase;
  assign control_run = ahb_hwdata[0];
  assign control_clear = ahb_hwdata[1];

  // Counters and status fields read zero until the first snapshot
  assign {dict_count, lookup_count, fill_count, result_count, probe_count, cycle_count} = snapshot_valid ? snapshot_counters : '0;
  assign pending = !snapshot_valid || write_phase || write_outstanding || snapshot_pending;

  assign status = {27'd0, snapshot_valid && clk_reset, snapshot_valid && snapshot_packet, snapshot_valid && snapshot_idle, pending, snapshot_valid && snapshot_mode};

  // Read data
  always_comb begin
    case (ahb_haddr)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CONTROL: read_value = {31'd0, snapshot_valid && snapshot_mode};
      ADDRESS_STATUS: read_value = status;
      ADDRESS_CYCLE_COUNT: read_value = cycle_count;
      ADDRESS_PROBE_COUNT: read_value = probe_count;
      ADDRESS_RESULT_COUNT: read_value = result_count;
      ADDRESS_FILL_COUNT: read_value = fill_count;
      ADDRESS_LOOKUP_COUNT: read_value = lookup_count;
      ADDRESS_DICT_COUNT: read_value = dict_count;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hrdata <= '0;
    end else begin
      ahb_hrdata <= (take && !ahb_hwrite) ? read_value : 32'd0;
    end
  end

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

endmodule
