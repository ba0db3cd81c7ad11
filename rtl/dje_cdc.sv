// Control and snapshot crossing

module dje_cdc (
  // clk side
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             engine_idle,
  input  logic             packet_active,
  input  logic [2:0]       probe_lanes,
  input  logic [2:0]       result_lanes,
  input  logic [3:0]       fill_events,
  input  logic             lookup_taken,
  input  logic             dict_taken,
  output logic             run_mode_next,
  output logic             run_request_next,

  // hclk side
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             control_write,
  input  logic             control_run,
  input  logic             control_clear,
  output logic             write_outstanding,
  output logic             snapshot_valid,
  output logic             snapshot_mode,
  output logic             snapshot_pending,
  output logic             snapshot_idle,
  output logic             snapshot_packet,
  output logic [5:0][31:0] snapshot_counters,
  output logic             clk_reset
);

  localparam int COUNTERS = 6;
  localparam int CYCLE = 0;
  localparam int PROBE = 1;
  localparam int RESULT = 2;
  localparam int FILL = 3;
  localparam int LOOKUP = 4;
  localparam int DICT = 5;
  localparam int SNAPSHOT_BITS = 32 * COUNTERS + 4;

  // Handshake, hclk to clk
  logic                       request;
  logic                       send_write;
  logic                       send_run;
  logic                       send_clear;

  // Handshake, clk to hclk
  logic                       request_sync;
  logic                       acknowledge;
  logic                       capture;
  logic                       serve;
  logic                       write_now;
  logic                       clear_now;

  // Mode
  logic                       run_mode;
  logic                       run_request;
  logic                       pending;
  logic [1:0]                 pending_history;
  logic                       packet_q;
  logic                       quiet;
  logic [1:0]                 quiet_history;
  logic                       change;

  // Counters and snapshot
  logic [3:0]                 fill_q;
  logic [2:0]                 fill_total;
  logic [COUNTERS-1:0][31:0]  counter;
  logic [COUNTERS-1:0][31:0]  increment;
  logic                       holding_clk;
  logic [SNAPSHOT_BITS-1:0]   holding;

  // hclk side state
  logic                       acknowledge_sync;
  logic                       clk_running;
  logic [1:0]                 settle;
  logic                       held_valid;
  logic                       held_run;
  logic                       held_clear;
  logic                       take_valid;
  logic                       take_run;
  logic                       take_clear;
  logic                       write_in_flight;
  logic                       launch;
  logic                       finish;
  logic                       snapshot_clk;
  logic [SNAPSHOT_BITS-1:0]   snapshot;

  // clk side

  dje_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // Apply a write at one edge and take the snapshot at the next, so the
  // snapshot already shows the write
  assign serve = request_sync && !acknowledge && !capture;
  assign write_now = serve && send_write;
  assign clear_now = write_now && send_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      capture <= serve;
      acknowledge <= capture || (acknowledge && request_sync);
    end
  end

  // Mode change once the engine has been quiet for two cycles, both after
  // the old mode's port closed. The second cycle covers a slice idle that
  // lags its pipeline by one cycle. engine_idle and packet_q show the
  // previous cycle, so pending must have lasted three cycles.
  assign pending = run_request != run_mode;
  assign quiet = engine_idle && !packet_q;
  assign change = pending && pending_history == 2'b11 && quiet_history == 2'b11 && !write_now;
  assign run_request_next = write_now ? send_run : run_request;
  assign run_mode_next = change ? run_request : run_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_mode <= 1'b0;
      run_request <= 1'b0;
      pending_history <= '0;
      packet_q <= 1'b0;
      quiet_history <= '0;
    end else begin
      run_mode <= run_mode_next;
      run_request <= run_request_next;
      pending_history <= {pending_history[0], pending};
      packet_q <= packet_active;
      quiet_history <= {quiet_history[0], quiet};
    end
  end

  // Counters
  assign fill_total = {2'b00, fill_q[0]} + {2'b00, fill_q[1]} + {2'b00, fill_q[2]} + {2'b00, fill_q[3]};
  assign increment[CYCLE] = 32'd1;
  assign increment[PROBE] = {29'd0, probe_lanes};
  assign increment[RESULT] = {29'd0, result_lanes};
  assign increment[FILL] = {29'd0, fill_total};
  assign increment[LOOKUP] = {31'd0, lookup_taken};
  assign increment[DICT] = {31'd0, dict_taken};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q <= '0;
    end else begin
      fill_q <= fill_events;
    end
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n || clear_now) begin
        counter[index] <= 32'd0;
      end else begin
        counter[index] <= counter[index] + increment[index];
      end
    end
  end

  // The holding register has no reset, so a clk reset cannot change it while
  // hclk copies it. hclk copies it only after an acknowledge, which follows
  // its first load.
  dje_clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  // Snapshot. IDLE and PACKET show the same edge as the counters, one edge
  // before MODE and PENDING.
  always_ff @(posedge holding_clk) begin
    holding <= {pending, packet_q, engine_idle, run_mode, counter};
  end

  // hclk side

  dje_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  dje_sync #(.WIDTH(1)) u_clk_reset_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (rst_n),
    .q     (clk_running)
  );

  assign clk_reset = !clk_running;

  // Merge writes that land before the crossing leaves
  assign take_valid = held_valid || control_write;
  assign take_run = control_write ? control_run : held_run;
  assign take_clear = held_clear || (control_write && control_clear);

  // Wait two cycles after hresetn, because the acknowledge synchronizer
  // reads 0 until then and an acknowledge may still be up
  assign launch = !request && settle[1] && !acknowledge_sync;
  assign finish = request && acknowledge_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      settle <= '0;
      request <= 1'b0;
      held_valid <= 1'b0;
      held_run <= 1'b0;
      held_clear <= 1'b0;
      write_in_flight <= 1'b0;
      snapshot_valid <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      held_run <= take_run;
      if (launch) begin
        request <= 1'b1;
        write_in_flight <= take_valid;
        held_valid <= 1'b0;
        held_clear <= 1'b0;
      end else begin
        held_valid <= take_valid;
        held_clear <= take_clear;
      end
      if (finish) begin
        request <= 1'b0;
        write_in_flight <= 1'b0;
        snapshot_valid <= 1'b1;
      end
    end
  end

  // Crossing data, kept out of hresetn because clk may still see the
  // request for two edges after hresetn clears it
  always_ff @(posedge hclk) begin
    if (hresetn && launch) begin
      send_write <= take_valid;
      send_run <= take_run;
      send_clear <= take_clear;
    end
  end

  assign write_outstanding = held_valid || write_in_flight;

  // Snapshot copy, stable while the acknowledge is up
  dje_clock_gate u_snapshot_gate (
    .clk         (hclk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= holding;
  end

  assign snapshot_counters = snapshot[32*COUNTERS-1:0];
  assign snapshot_mode = snapshot[32*COUNTERS];
  assign snapshot_idle = snapshot[32*COUNTERS+1];
  assign snapshot_packet = snapshot[32*COUNTERS+2];
  assign snapshot_pending = snapshot[32*COUNTERS+3];

  // Invariants
  idle_before_change: assert property (@(posedge clk) disable iff (!rst_n) !change || engine_idle);

`ifndef SYNTHESIS
  // Crossing data held while the other side sees its request or acknowledge.
  // Check from each side's first reset on, because both start at random.
  // verilator lint_off PROCASSINIT
  logic                     clk_checks = 1'b0;
  logic                     hclk_checks = 1'b0;
  // verilator lint_on PROCASSINIT
  logic [2:0]               send_seen;
  logic [SNAPSHOT_BITS-1:0] holding_seen;
  logic                     scan_seen;

  always_ff @(posedge clk) begin
    send_seen <= {send_write, send_run, send_clear};
    if (!rst_n) begin
      clk_checks <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    holding_seen <= holding;
    scan_seen <= scan_en;
    if (!hresetn) begin
      hclk_checks <= 1'b1;
    end
  end

  send_stable: assert property (@(posedge clk) disable iff (!rst_n || !clk_checks)
    !request_sync || {send_write, send_run, send_clear} === send_seen);
  // Scan shift opens the holding register's gate at every clk edge, so its check stops at scan_en and for
  // the first hclk edge after it, whose last copy was taken in the shift.
  holding_stable: assert property (@(posedge hclk) disable iff (!hresetn || !hclk_checks || scan_en || scan_seen)
    !acknowledge_sync || holding === holding_seen);
`endif

endmodule
