// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 4;
  localparam real PERIOD = 10.0;
  localparam int MAX_CYCLES = 131072;
  localparam int FLUSH_BITS = 96;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit invert [CHAINS];
  logic [31:0] lfsr [CHAINS];
  bit history [CHAINS][MAX_CYCLES];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_bad [CHAINS];
  int cycles;
  int longest;
  int failures;

  scan_dut #(.CHAINS(CHAINS)) dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  // Step a chain's pattern generator
  function automatic logic [31:0] lfsr_step(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    failures = 0;
    longest = 0;

    // Read the traced length and inversion of every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("FAIL chain %0d has no traced length", chain);
        failures++;
        value = 0;
      end
      length[chain] = value;
      value = 0;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("FAIL chain %0d has no traced inversion", chain);
        failures++;
      end
      invert[chain] = value[0];
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_bad[chain] = -1;
      if (invert[chain]) begin
        $display("chain %0d: %0d stages, inverting", chain, length[chain]);
      end else begin
        $display("chain %0d: %0d stages, not inverting", chain, length[chain]);
      end
    end

    // Shift a pattern into every chain and compare what comes out
    scan_in = '0;
    cycles = longest + FLUSH_BITS;
    if (cycles >= MAX_CYCLES) begin
      $display("FAIL %0d stages exceed the bench's pattern store", longest);
      failures++;
      cycles = MAX_CYCLES - 1;
    end
    $display("shifting %0d cycles at %.0f MHz", cycles, 1000.0 / PERIOD);
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && length[chain] > 0) begin
          bit expected;
          expected = history[chain][cycle - length[chain]] ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknown[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = cycle;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = cycle;
          end
        end
        lfsr[chain] = lfsr_step(lfsr[chain]);
        history[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      if (cycle % 500 == 0) begin
        $display("  cycle %0d", cycle);
        $fflush();
      end
    end

    // Report every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] <= 0) begin
        $display("CHAIN %0d FAIL: no stages", chain);
        failures++;
      end else if (mismatches[chain] == 0 && unknown[chain] == 0 && checked[chain] > FLUSH_BITS / 2) begin
        $display("CHAIN %0d PASS: %0d bits checked after %0d stages", chain, checked[chain], length[chain]);
      end else begin
        $display("CHAIN %0d FAIL: %0d wrong and %0d unknown of %0d bits, first at cycle %0d", chain, mismatches[chain], unknown[chain], checked[chain], first_bad[chain]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
