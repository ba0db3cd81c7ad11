// Malaga-DJE top level

module malaga_dje (
  // clk domain
  input  logic         clk,
  input  logic         rst_n,

  // Probe stream
  input  logic         s_axis_probe_tvalid,
  output logic         s_axis_probe_tready,
  // Lane bits 63:42 and all tkeep bits but 8i are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [255:0] s_axis_probe_tdata,
  input  logic [31:0]  s_axis_probe_tkeep,
  // verilator lint_on UNUSEDSIGNAL

  // Result stream
  output logic         m_axis_result_tvalid,
  input  logic         m_axis_result_tready,
  output logic [255:0] m_axis_result_tdata,
  output logic [31:0]  m_axis_result_tkeep,

  // Dictionary load stream
  input  logic         s_axis_dict_tvalid,
  output logic         s_axis_dict_tready,
  input  logic [255:0] s_axis_dict_tdata,
  input  logic [15:0]  s_axis_dict_tuser,
  input  logic         s_axis_dict_tlast,

  // AHB-Lite
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  // haddr[1:0], htrans[0], hsize and the upper write data are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  // Chains 6 and 7 hold only top flops, which the flow stitches
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  localparam int SLICES = 4;

  // Resets
  // The synchronized reset also clears the port gate synchronizer, by intent
  // verilator lint_off SYNCASYNCNET
  logic                     reset_sync;
  // verilator lint_on SYNCASYNCNET
  logic                     port_reset_sync;
  logic [SLICES-1:0]        slice_reset;

  // Probe path
  logic                     probe_accept;
  logic [3:0]               port_lane_valid;
  logic [3:0][1:0]          port_lane_slice;
  logic [3:0][9:0]          port_lane_code;
  logic [3:0][31:0]         port_lane_row;
  logic [3:0]               beat_lane_valid;
  logic [3:0][9:0]          beat_lane_code;
  logic [3:0][31:0]         beat_lane_row;
  logic                     issue_allow;
  logic                     result_fifo_empty;

  // Slice pins
  logic [SLICES-1:0]        prb_valid;
  logic [SLICES-1:0][7:0]   prb_code;
  logic [SLICES-1:0][31:0]  prb_row;
  logic [SLICES-1:0]        replay_enable;
  logic [SLICES-1:0]        res_valid;
  logic [SLICES-1:0][31:0]  res_row;
  logic [SLICES-1:0][14:0]  res_payload;
  logic [SLICES-1:0]        res_match;
  logic [SLICES-1:0]        credit_return;
  logic [SLICES-1:0]        replay_starved;
  logic [SLICES-1:0]        req_valid;
  logic [SLICES-1:0][7:0]   req_bucket;
  logic [SLICES-1:0][18:0]  req_tag;
  logic [SLICES-1:0][2:0]   req_slot;
  logic [SLICES-1:0][3:0]   req_entry;
  logic [SLICES-1:0]        req_credit;
  logic [SLICES-1:0]        rtn_valid;
  logic [3:0]               rtn_entry;
  logic                     rtn_hit;
  logic [2:0]               rtn_slot;
  logic [255:0]             rtn_bucket;
  logic [127:0]             rtn_value;
  logic [SLICES-1:0]        ld_valid;
  logic [1:0]               ld_table;
  logic [7:0]               ld_address;
  logic [127:0]             ld_data;
  logic [SLICES-1:0]        fill_event;
  logic [SLICES-1:0]        slice_idle;
  logic [SLICES-1:0]        slice_idle_q;
  logic [SLICES-1:0][3:0]   slice_scan_in;
  logic [SLICES-1:0][3:0]   slice_scan_out;

  // Lookup macros
  logic                     bucket_enable;
  logic                     bucket_write;
  logic [7:0]               bucket_address;
  logic [255:0]             bucket_read_data;
  logic [3:0]               value_enable;
  logic                     value_write;
  logic [7:0]               value_address;
  logic [3:0][255:0]        value_read_data;
  logic                     table_bucket_write;
  logic [3:0]               table_value_write;
  logic [7:0]               table_address;
  logic [255:0]             table_write_data;

  // Control and status
  logic                     run_mode_next;
  logic                     run_request_next;
  logic                     packet_active;
  logic                     engine_idle;
  logic                     dispatch_idle;
  logic                     lookup_idle;
  logic                     merge_idle;
  logic                     load_idle;
  logic [2:0]               probe_lanes;
  logic [2:0]               result_lanes;
  logic                     lookup_taken;
  logic                     dict_taken;
  logic                     control_write;
  logic                     control_run;
  logic                     control_clear;
  logic                     write_outstanding;
  logic                     snapshot_valid;
  logic                     snapshot_mode;
  logic                     snapshot_pending;
  logic                     snapshot_idle;
  logic                     snapshot_packet;
  logic [5:0][31:0]         snapshot_counters;
  logic                     clk_reset;

  // clk reset synchronizer, bypassed in test mode
  dje_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (reset_sync)
  );

  // Gate reset of the dictionary and result ports. They lie in the east half
  // and have the largest output delays, so their gating net is kept off the
  // reset tree. The probe port's 40% leaves room for the tree. Feed this
  // synchronizer from the first, because synthesis merges two synchronizers
  // with the same inputs. It asserts with the first and releases two edges
  // after it, so these ports open one edge later than the logic behind them
  // would allow.
  dje_reset_sync u_port_reset_sync (
    .clk        (clk),
    .rst_n      (reset_sync),
    .test_mode  (test_mode),
    .rst_n_sync (port_reset_sync)
  );

  // Register the reset beside each slice's pins. The four flops have the
  // same input, so keep them apart for placement at their own slices.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice_reset
    logic reset_q;

    (* keep *)
    always_ff @(posedge clk) begin
      reset_q <= reset_sync;
    end

    assign slice_reset[slice] = reset_q;
  end

  // Probe port
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign port_lane_valid[lane] = s_axis_probe_tkeep[8*lane];
    assign port_lane_slice[lane] = s_axis_probe_tdata[64*lane+32 +: 2];
    assign port_lane_code[lane] = s_axis_probe_tdata[64*lane+32 +: 10];
    assign port_lane_row[lane] = s_axis_probe_tdata[64*lane +: 32];
  end

  dje_probe_in u_probe_in (
    .clk             (clk),
    .rst_n           (reset_sync),
    .scan_en         (scan_en),
    .accept          (probe_accept),
    .port_lane_valid (port_lane_valid),
    .port_lane_code  (port_lane_code),
    .port_lane_row   (port_lane_row),
    .lane_valid      (beat_lane_valid),
    .lane_code       (beat_lane_code),
    .lane_row        (beat_lane_row),
    .lane_count      (probe_lanes)
  );

  dje_dispatch u_dispatch (
    .clk                  (clk),
    .rst_n                (reset_sync),
    .scan_en              (scan_en),
    .port_valid           (s_axis_probe_tvalid),
    .port_lane_valid      (port_lane_valid),
    .port_lane_slice      (port_lane_slice),
    .port_ready           (s_axis_probe_tready),
    .port_accept          (probe_accept),
    .beat_lane_valid      (beat_lane_valid),
    .beat_lane_code       (beat_lane_code),
    .beat_lane_row        (beat_lane_row),
    .probe_mode           (run_mode_next && run_request_next),
    .issue_allow          (issue_allow),
    .result_ready         (m_axis_result_tready),
    .result_fifo_empty    (result_fifo_empty),
    .slice_probe_valid    (prb_valid),
    .slice_probe_code     (prb_code),
    .slice_probe_row      (prb_row),
    .slice_replay_enable  (replay_enable),
    .slice_credit_return  (credit_return),
    .slice_replay_starved (replay_starved),
    .idle                 (dispatch_idle)
  );

  // Scan chains through the slices
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    assign slice_scan_in[slice][2:0] = {slice_scan_out[slice][1:0], scan_in[slice]};
    assign scan_out[slice] = slice_scan_out[slice][2];
  end

  assign slice_scan_in[0][3] = scan_in[4];
  assign slice_scan_in[1][3] = slice_scan_out[0][3];
  assign scan_out[4] = slice_scan_out[1][3];
  assign slice_scan_in[2][3] = scan_in[5];
  assign slice_scan_in[3][3] = slice_scan_out[2][3];
  assign scan_out[5] = slice_scan_out[3][3];
  assign scan_out[6] = 1'b0;
  assign scan_out[7] = 1'b0;

  dje_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_reset[0]),
    .prb_valid      (prb_valid[0]),
    .prb_code       (prb_code[0]),
    .prb_row        (prb_row[0]),
    .replay_enable  (replay_enable[0]),
    .res_valid      (res_valid[0]),
    .res_row        (res_row[0]),
    .res_payload    (res_payload[0]),
    .res_match      (res_match[0]),
    .credit_return  (credit_return[0]),
    .replay_starved (replay_starved[0]),
    .req_valid      (req_valid[0]),
    .req_bucket     (req_bucket[0]),
    .req_tag        (req_tag[0]),
    .req_slot       (req_slot[0]),
    .req_entry      (req_entry[0]),
    .req_credit     (req_credit[0]),
    .rtn_valid      (rtn_valid[0]),
    .rtn_entry      (rtn_entry),
    .rtn_hit        (rtn_hit),
    .rtn_slot       (rtn_slot),
    .rtn_bucket     (rtn_bucket),
    .rtn_value      (rtn_value),
    .ld_valid       (ld_valid[0]),
    .ld_table       (ld_table),
    .ld_address     (ld_address),
    .ld_data        (ld_data),
    .fill_event     (fill_event[0]),
    .idle           (slice_idle[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (slice_scan_in[0]),
    .scan_out       (slice_scan_out[0])
  );

  dje_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_reset[1]),
    .prb_valid      (prb_valid[1]),
    .prb_code       (prb_code[1]),
    .prb_row        (prb_row[1]),
    .replay_enable  (replay_enable[1]),
    .res_valid      (res_valid[1]),
    .res_row        (res_row[1]),
    .res_payload    (res_payload[1]),
    .res_match      (res_match[1]),
    .credit_return  (credit_return[1]),
    .replay_starved (replay_starved[1]),
    .req_valid      (req_valid[1]),
    .req_bucket     (req_bucket[1]),
    .req_tag        (req_tag[1]),
    .req_slot       (req_slot[1]),
    .req_entry      (req_entry[1]),
    .req_credit     (req_credit[1]),
    .rtn_valid      (rtn_valid[1]),
    .rtn_entry      (rtn_entry),
    .rtn_hit        (rtn_hit),
    .rtn_slot       (rtn_slot),
    .rtn_bucket     (rtn_bucket),
    .rtn_value      (rtn_value),
    .ld_valid       (ld_valid[1]),
    .ld_table       (ld_table),
    .ld_address     (ld_address),
    .ld_data        (ld_data),
    .fill_event     (fill_event[1]),
    .idle           (slice_idle[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (slice_scan_in[1]),
    .scan_out       (slice_scan_out[1])
  );

  dje_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_reset[2]),
    .prb_valid      (prb_valid[2]),
    .prb_code       (prb_code[2]),
    .prb_row        (prb_row[2]),
    .replay_enable  (replay_enable[2]),
    .res_valid      (res_valid[2]),
    .res_row        (res_row[2]),
    .res_payload    (res_payload[2]),
    .res_match      (res_match[2]),
    .credit_return  (credit_return[2]),
    .replay_starved (replay_starved[2]),
    .req_valid      (req_valid[2]),
    .req_bucket     (req_bucket[2]),
    .req_tag        (req_tag[2]),
    .req_slot       (req_slot[2]),
    .req_entry      (req_entry[2]),
    .req_credit     (req_credit[2]),
    .rtn_valid      (rtn_valid[2]),
    .rtn_entry      (rtn_entry),
    .rtn_hit        (rtn_hit),
    .rtn_slot       (rtn_slot),
    .rtn_bucket     (rtn_bucket),
    .rtn_value      (rtn_value),
    .ld_valid       (ld_valid[2]),
    .ld_table       (ld_table),
    .ld_address     (ld_address),
    .ld_data        (ld_data),
    .fill_event     (fill_event[2]),
    .idle           (slice_idle[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (slice_scan_in[2]),
    .scan_out       (slice_scan_out[2])
  );

  dje_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_reset[3]),
    .prb_valid      (prb_valid[3]),
    .prb_code       (prb_code[3]),
    .prb_row        (prb_row[3]),
    .replay_enable  (replay_enable[3]),
    .res_valid      (res_valid[3]),
    .res_row        (res_row[3]),
    .res_payload    (res_payload[3]),
    .res_match      (res_match[3]),
    .credit_return  (credit_return[3]),
    .replay_starved (replay_starved[3]),
    .req_valid      (req_valid[3]),
    .req_bucket     (req_bucket[3]),
    .req_tag        (req_tag[3]),
    .req_slot       (req_slot[3]),
    .req_entry      (req_entry[3]),
    .req_credit     (req_credit[3]),
    .rtn_valid      (rtn_valid[3]),
    .rtn_entry      (rtn_entry),
    .rtn_hit        (rtn_hit),
    .rtn_slot       (rtn_slot),
    .rtn_bucket     (rtn_bucket),
    .rtn_value      (rtn_value),
    .ld_valid       (ld_valid[3]),
    .ld_table       (ld_table),
    .ld_address     (ld_address),
    .ld_data        (ld_data),
    .fill_event     (fill_event[3]),
    .idle           (slice_idle[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (slice_scan_in[3]),
    .scan_out       (slice_scan_out[3])
  );

  // Lookup unit and its macros
  dje_lookup u_lookup (
    .clk               (clk),
    .rst_n             (reset_sync),
    .scan_en           (scan_en),
    .request_valid     (req_valid),
    .request_bucket    (req_bucket),
    .request_tag       (req_tag),
    .request_slot      (req_slot),
    .request_entry     (req_entry),
    .request_credit    (req_credit),
    .return_valid      (rtn_valid),
    .return_entry      (rtn_entry),
    .return_hit        (rtn_hit),
    .return_slot       (rtn_slot),
    .return_bucket     (rtn_bucket),
    .return_value      (rtn_value),
    .load_bucket_write (table_bucket_write),
    .load_value_write  (table_value_write),
    .load_address      (table_address),
    .bucket_enable     (bucket_enable),
    .bucket_write      (bucket_write),
    .bucket_address    (bucket_address),
    .bucket_read_data  (bucket_read_data),
    .value_enable      (value_enable),
    .value_write       (value_write),
    .value_address     (value_address),
    .value_read_data   (value_read_data),
    .lookup_taken      (lookup_taken),
    .idle              (lookup_idle)
  );

  dje_sram_256x256 u_bucket (
    .clk        (clk),
    .enable     (bucket_enable),
    .write      (bucket_write),
    .address    (bucket_address),
    .write_data (table_write_data),
    .read_data  (bucket_read_data)
  );

  dje_sram_256x256 u_value0 (
    .clk        (clk),
    .enable     (value_enable[0]),
    .write      (value_write),
    .address    (value_address),
    .write_data (table_write_data),
    .read_data  (value_read_data[0])
  );

  dje_sram_256x256 u_value1 (
    .clk        (clk),
    .enable     (value_enable[1]),
    .write      (value_write),
    .address    (value_address),
    .write_data (table_write_data),
    .read_data  (value_read_data[1])
  );

  dje_sram_256x256 u_value2 (
    .clk        (clk),
    .enable     (value_enable[2]),
    .write      (value_write),
    .address    (value_address),
    .write_data (table_write_data),
    .read_data  (value_read_data[2])
  );

  dje_sram_256x256 u_value3 (
    .clk        (clk),
    .enable     (value_enable[3]),
    .write      (value_write),
    .address    (value_address),
    .write_data (table_write_data),
    .read_data  (value_read_data[3])
  );

  // Result merge
  dje_merge u_merge (
    .clk                  (clk),
    .rst_n                (reset_sync),
    .port_rst_n           (port_reset_sync),
    .scan_en              (scan_en),
    .slice_result_valid   (res_valid),
    .slice_result_row     (res_row),
    .slice_result_payload (res_payload),
    .slice_result_match   (res_match),
    .result_valid         (m_axis_result_tvalid),
    .result_data          (m_axis_result_tdata),
    .result_keep          (m_axis_result_tkeep),
    .result_ready         (m_axis_result_tready),
    .issue_allow          (issue_allow),
    .fifo_empty           (result_fifo_empty),
    .result_lanes         (result_lanes),
    .idle                 (merge_idle)
  );

  // Dictionary loader
  dje_dict_load u_dict_load (
    .clk                (clk),
    .rst_n              (reset_sync),
    .port_rst_n         (port_reset_sync),
    .scan_en            (scan_en),
    .dict_valid         (s_axis_dict_tvalid),
    .dict_data          (s_axis_dict_tdata),
    .dict_user          (s_axis_dict_tuser),
    .dict_last          (s_axis_dict_tlast),
    .dict_ready         (s_axis_dict_tready),
    .run_mode_next      (run_mode_next),
    .run_request_next   (run_request_next),
    .packet_active      (packet_active),
    .bus_valid          (ld_valid),
    .bus_table          (ld_table),
    .bus_address        (ld_address),
    .bus_data           (ld_data),
    .table_bucket_write (table_bucket_write),
    .table_value_write  (table_value_write),
    .table_address      (table_address),
    .table_write_data   (table_write_data),
    .beat_taken         (dict_taken),
    .idle               (load_idle)
  );

  // Register the slices' idle terms, which cross the spine. Every unit's idle
  // is registered in the same way, so engine_idle lags by exactly one cycle.
  always_ff @(posedge clk) begin
    if (!reset_sync) begin
      slice_idle_q <= '1;
    end else begin
      slice_idle_q <= slice_idle & ~res_valid & ~req_valid;
    end
  end

  // Nothing in flight anywhere, one cycle ago
  assign engine_idle = dispatch_idle && lookup_idle && merge_idle && load_idle && slice_idle_q == 4'hF;

  // Control crossing and registers
  dje_cdc u_cdc (
    .clk               (clk),
    .rst_n             (reset_sync),
    .scan_en           (scan_en),
    .engine_idle       (engine_idle),
    .packet_active     (packet_active),
    .probe_lanes       (probe_lanes),
    .result_lanes      (result_lanes),
    .fill_events       (fill_event),
    .lookup_taken      (lookup_taken),
    .dict_taken        (dict_taken),
    .run_mode_next     (run_mode_next),
    .run_request_next  (run_request_next),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .control_write     (control_write),
    .control_run       (control_run),
    .control_clear     (control_clear),
    .write_outstanding (write_outstanding),
    .snapshot_valid    (snapshot_valid),
    .snapshot_mode     (snapshot_mode),
    .snapshot_pending  (snapshot_pending),
    .snapshot_idle     (snapshot_idle),
    .snapshot_packet   (snapshot_packet),
    .snapshot_counters (snapshot_counters),
    .clk_reset         (clk_reset)
  );

  dje_regs u_regs (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr[11:2]),
    .ahb_htrans_active (ahb_htrans[1]),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hwdata        (ahb_hwdata[1:0]),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .control_write     (control_write),
    .control_run       (control_run),
    .control_clear     (control_clear),
    .write_outstanding (write_outstanding),
    .snapshot_valid    (snapshot_valid),
    .snapshot_mode     (snapshot_mode),
    .snapshot_pending  (snapshot_pending),
    .snapshot_idle     (snapshot_idle),
    .snapshot_packet   (snapshot_packet),
    .snapshot_counters (snapshot_counters),
    .clk_reset         (clk_reset)
  );

endmodule
