// Replay places

module dje_replay (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Issue
  input  logic         replay_issue,
  output logic         replay_ready,
  output logic [3:0]   replay_place,
  output logic [7:0]   replay_code,
  output logic [31:0]  replay_row,

  // Translation read stage
  input  logic         read_valid,
  input  logic         read_replay,
  input  logic [3:0]   read_place,
  input  logic [7:0]   read_code,
  input  logic [31:0]  read_row,

  // Decision
  input  logic         wait_new,
  input  logic         wait_again,
  input  logic         replay_release,
  input  logic         wait_any,
  input  logic [3:0]   wait_entry,
  input  logic         wait_ready,

  // Fill written at this edge
  input  logic         fill_valid,
  input  logic [3:0]   fill_entry,

  output logic         replay_starved,
  output logic         places_empty
);

  localparam int PLACES = 16;

  logic [PLACES-1:0]        occupied;
  logic [PLACES-1:0]        ready;
  logic [PLACES-1:0]        tag_any;
  logic [PLACES-1:0][3:0]   tag_entry;
  logic [PLACES-1:0][2:0]   age;
  logic [PLACES-1:0][7:0]   place_code;
  logic [PLACES-1:0][31:0]  place_row;
  logic [PLACES-1:0]        free_onehot;
  logic [PLACES-1:0]        above_pointer;
  logic [PLACES-1:0]        ready_high;
  logic [PLACES-1:0]        grant;
  logic [PLACES-1:0]        issued;
  logic [PLACES-1:0]        decided;
  logic [PLACES-1:0]        enter;
  logic [PLACES-1:0]        wake;
  logic [PLACES-1:0]        place_clk;
  logic [3:0]               pointer;
  logic [PLACES-1:0]        long_wait;

  // Pick the lowest free place
  always_comb begin
    free_onehot = '0;
    for (int p = PLACES - 1; p >= 0; p--) begin
      if (!occupied[p]) begin
        free_onehot = '0;
        free_onehot[p] = 1'b1;
      end
    end
  end

  // Round-robin over ready places, starting after the last one issued
  always_comb begin
    for (int p = 0; p < PLACES; p++) begin
      above_pointer[p] = 4'(p) > pointer;
    end
    ready_high = ready & above_pointer;
    grant = '0;
    replay_place = '0;
    for (int p = PLACES - 1; p >= 0; p--) begin
      if (ready_high[p] || (ready_high == '0 && ready[p])) begin
        grant = '0;
        grant[p] = 1'b1;
        replay_place = 4'(p);
      end
    end
  end

  assign replay_ready = |ready;

  // Select the granted probe
  always_comb begin
    replay_code = '0;
    replay_row = '0;
    for (int p = 0; p < PLACES; p++) begin
      replay_code = replay_code | ({8{grant[p]}} & place_code[p]);
      replay_row = replay_row | ({32{grant[p]}} & place_row[p]);
    end
  end

  // Place events at this edge
  always_comb begin
    for (int p = 0; p < PLACES; p++) begin
      issued[p] = replay_issue & grant[p];
      decided[p] = read_valid & read_replay & (read_place == 4'(p));
      enter[p] = (wait_new & free_onehot[p]) | (wait_again & decided[p]);
      wake[p] = fill_valid & occupied[p] & (tag_any[p] | (tag_entry[p] == fill_entry));
    end
  end

  // A replay between issue and decision keeps its place and is not woken, because its decision sees the fill itself
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      ready <= '0;
      pointer <= 4'(PLACES - 1);
    end else begin
      for (int p = 0; p < PLACES; p++) begin
        if (enter[p]) begin
          occupied[p] <= 1'b1;
          ready[p] <= wait_ready;
        end else if (replay_release && decided[p]) begin
          occupied[p] <= 1'b0;
          ready[p] <= 1'b0;
        end else if (issued[p]) begin
          ready[p] <= 1'b0;
        end else if (wake[p]) begin
          ready[p] <= 1'b1;
        end
      end
      if (replay_issue) begin
        pointer <= replay_place;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PLACES; p++) begin
      if (enter[p]) begin
        tag_any[p] <= wait_any;
        tag_entry[p] <= wait_entry;
      end
    end
  end

  // Write the probe into the lowest free place for every new probe, since only a waiting decision takes the place
  for (genvar p = 0; p < PLACES; p++) begin : g_place
    logic [7:0]  code_bank;
    logic [31:0] row_bank;

    dje_clock_gate u_place_gate (
      .clk         (clk),
      .enable      (read_valid & ~read_replay & free_onehot[p]),
      .test_enable (scan_en),
      .gated_clk   (place_clk[p])
    );

    always_ff @(posedge place_clk[p]) begin
      code_bank <= read_code;
      row_bank <= read_row;
    end

    assign place_code[p] = code_bank;
    assign place_row[p] = row_bank;
  end

  // Count the cycles that each ready place has waited, up to seven
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age <= '0;
      replay_starved <= 1'b0;
    end else begin
      for (int p = 0; p < PLACES; p++) begin
        if (!ready[p]) begin
          age[p] <= 3'd0;
        end else if (age[p] != 3'd7) begin
          age[p] <= age[p] + 3'd1;
        end
      end
      replay_starved <= |long_wait;
    end
  end

  // A place still ready after seven counted cycles has waited eight at this edge
  always_comb begin
    for (int p = 0; p < PLACES; p++) begin
      long_wait[p] = ready[p] & ~issued[p] & (age[p] == 3'd7);
    end
  end

  assign places_empty = ~|occupied;

`ifndef SYNTHESIS
  // Start the checks after the first full reset, because the reset pin is a register of the top and holds any value
  // before its first edge. From a random start the top's synchronizer can give a reset of a cycle or two that clears
  // only part of the state, so the checks wait for the specification's shortest reset of eight cycles.
  // Scan shift opens every clock gate, so the checks stop at scan_en and wait for the next full reset.
  // verilator lint_off PROCASSINIT
  logic [3:0] reset_cycles = 4'd0;
  logic       checks_on = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (rst_n || scan_en) begin
      reset_cycles <= 4'd0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (!rst_n && reset_cycles == 4'd7) begin
      checks_on <= 1'b1;
    end
    if (scan_en) begin
      checks_on <= 1'b0;
    end
  end

  // Credits bound the probes in the slice, so a new waiting probe always finds a place
  always_ff @(posedge clk) begin
    if (rst_n && checks_on && !scan_en) begin
      assert (!wait_new || !(&occupied));
      assert (!(wait_new && wait_again));
    end
  end
`endif

endmodule
