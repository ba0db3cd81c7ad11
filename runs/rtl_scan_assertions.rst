rtl_scan_assertions: the simulation assertions in scan shift
============================================================

A scan shift in the RTL simulation stopped on the crossing's assertion holding_stable in dje_cdc about 36 ns
after scan_en rose, on every seed, at 100 MHz and at the functional rates. Nothing that the assertion guards was
wrong. The snapshot holding register's clock gate (u_holding_gate) takes scan_en as its test enable, so in the
shift the register loaded at every clk edge while the snapshot crossing kept running and acknowledge_sync was
high about half of the time. The assertion's disable condition named hresetn and its first-reset flag, not the
shift.

Cause in the other assertions
-----------------------------

Every clock gate of the RTL takes scan_en as its test enable, so in a shift every register behind a gate loads
its data input at every edge. The checks of dje_dispatch, dje_lookup, dje_merge, dje_issue, dje_miss,
dje_replay and dje_slice cover such registers directly or through their valid and count registers: miss entry
codes (the issue's one-pending-entry check), return and fill fields, lookup places and pipeline fields, and
dispatcher and merge slots. A shifted pending entry's code, for example, can equal another's and break the
one-pending-entry check at the next read, although nothing functional is wrong, because the block's state is
undefined after a shift until a reset. The crossing's clk-side check send_stable and idle_before_change cover
only registers without a gate, so they keep checking.

Mend (commit f26c849)
---------------------

- holding_stable is off while scan_en is high and at the first hclk edge after it (scan_en registered at hclk),
  whose stored copy of the holding register was taken in the shift.
- The checks of the seven modules stop at scan_en and start again after the next reset of eight clk cycles,
  as they do after power-up. dje_issue takes scan_en as a new input for its check alone.
- The assertions are only in simulation, so the synthesized netlist does not change.

Bench run
---------

The bench has a new run, test=scan_shift. It loads a dictionary, sends 150 beats, drains the results and
returns to load at 920/400 MHz. It then raises test_mode, slows both clocks to 100 MHz, raises scan_en three
clk cycles later and drives random data on scan_in for 300 clk cycles. Both resets follow at their minimum
length, with test_mode dropped during rst_n. The run then reloads and runs traffic, checked as in the other
runs. +scan_at_speed keeps the functional clock rates through the shift. Sign-off's bench takes twelve runs at
most and design.json has twelve, so scripts/bench_more.sh runs it, at 100 MHz (seed 11) and with
+scan_at_speed (seed 2), on a Verilator build of its own without optimization (58 s with the build at 4
threads), and CI runs that script (step bench_more). tb/run.sh is one
of sign-off's locked files, so it stays as it was.

.. list-table::
   :header-rows: 1

   * - RTL
     - test=scan_shift
   * - before the mend (c190791)
     - FAIL, seeds 11, 1, 2 and 3: ``%Error: dje_cdc.sv:301: Assertion failed in dje_tb.dut.u_cdc.holding_stable``
       at 3970 ns (scan_en high at 3933.9 ns); with +scan_at_speed at 3920 ns
   * - after the mend (f26c849)
     - PASS, seeds 11, 1, 2 and 3, at 100 MHz and with +scan_at_speed (0.40 to 0.45 s each)

scripts/bench_more.sh gives ``bench_more: 2 passed, 0 failed`` on f26c849's RTL and ``0 passed, 2 failed`` with
the RTL of c190791 (DUT_FILES), both at holding_stable (3970 ns and 3920 ns).

The twelve runs of design.json pass on the mended RTL with the new bench, and their logs match those of the
bench before the change cycle for cycle. Verilator compiles the assertions in unless it is given --no-assert;
a failing assertion stops the run with ``%Error`` and exit 1, which the runner scores as a failure.

Not covered
-----------

- The RTL has no scan chains (the flow stitches them), so this run checks the open clock gates and the
  assertions, not what the chains carry. The chains are flushed on the netlists by scripts/scan_shift.py.
- In the 100 MHz plan clk and hclk run at the same rate with one fixed phase between them, so each run covers
  one phase relation, whatever the seed.
- After a shift the module checks stay off until the next reset of eight cycles. A simulation that raises
  scan_en and never resets afterwards runs without those checks and says nothing about it.
