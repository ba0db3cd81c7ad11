signoff_run22: the mended RTL laid out with useful skew at global route (top fails the clock slew at TT)
=====================================================================================================

``make signoff`` from an empty build folder (build/ a link to a new folder under /var/cache) on a new machine of
the same kind (15 cores, 47 GB), started at 14:30 at commit e0e5561 with SIGNOFF_CORES=14 and SIGNOFF_MEMORY_GB=44.
Before the top's first stage started, the checkout took commit f9f73fb, which adds useful skew to the top's repair
after global routing (flow/scripts/useful_skew.tcl, flow/scripts/top_grt_repair.tcl) and changes nothing that a
slice stage reads. So the slice stages are from e0e5561 and the top's from f9f73fb. Every stage ran once.

The slice
---------

slice_route took 21 minutes at 8 threads. The final report (flow's measure) gave setup +20.7 ps and hold +4.6 ps
with 0 router violations, as in signoff_run21 on another machine, so the slice's repair after routing did not
run, and the 960 MHz sign-off figures equal signoff_run21's. Both revisions gave SIGNOFF PASS with the record check
passing.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - 920 MHz (slice_signoff)
     - 960 MHz (eco_slice_signoff)
   * - setup, hold
     - +20.7 ps (SS), +6.0 ps (FF)
     - +11.1 ps, +5.5 ps
   * - clock slew at TT (at most 60 ps), port skew at SS
     - 44.0 ps, 11.3 ps
     - the same
   * - power, IR drop (VDD)
     - 17.65 mW, 0.437%
     - 18.17 mW
   * - cell area, wire
     - 3,223.2 um2, 153,870 um
     - the same
   * - verdict
     - SIGNOFF PASS, 29 checks, record 17 of 17
     - SIGNOFF PASS, 30 checks, record 17 of 17

The top through routing
-----------------------

top_place took 8 minutes and top_cts 8. The tree stage (flow's measure, placement estimate) gave setup +9.0 ps,
hold +40.8 ps at FF and 8,622 hold buffers, the same as the trial of signoff_run21 without dummy loads.

At global route the repair's two passes left setup at -18.9 ps on one endpoint, u_dispatch.ready_q from
m_axis_result_tready, as in signoff_run21. The new useful-skew step found that register's clock at 420.5 ps
against a 98th percentile of 457.9 ps, and put one BUFx6f in front of its clock pin: the path went to -3.5 ps and
the clock to 436.0 ps. A second cell was taken out again, because hold at the register's D pin would have fallen
to 36.2 ps, under the flow's hold margin of 45 ps. After the extra timing pass the global route read setup
-3.6 ps and hold +43.7 ps; the repair stage took 10 minutes.

Detailed routing ended with 0 violations after 17,074 in its first pass (48 minutes, peak 20.9 GB); top_route took
82 minutes. The routed top has 693,667 um of wire, 6,065.0 um2 of standard cells (43,479 logic cells, 590 of them
SLVT) and 9,491 hold buffers. The final report (flow's extraction, with the clock trim) gives setup -1.5 ps and hold
+21.7 ps, clk's late arrivals at the top's own sinks 395.6 to 458.1 ps at SS and a skew of 114.8 ps.

The repair after routing
------------------------

Sign-off's timing of the routed top read setup -1.7 ps over every level (port budgets of clk counted from flat
timing's reference), so the repair ran. Its first round, Vt swaps alone, met every figure it judges (+5.6 ps with
sign-off's budgets, +0.6 ps with flat timing's, hold +21.7 ps, shift hold +31.9 ps, no slew or capacitance miss)
without routing a net, and that database is the top's 6_final. top_final took 33 minutes.

Sign-off of the top at 920 MHz
------------------------------

SIGNOFF FAIL, 28 checks passed, clocks and record failed (24 minutes at 10 threads):

- clocks: slew at TT 99.7 ps against 60 ps at g_slice_reset[1].reset_q, in func and shift; 4 of 6,546 clock pins
  over. The four sinks of the net clknet_balance_98419574, u_lookup.request_credit[0] and [1],
  u_lookup.g_place[1].write_pointer and g_slice_reset[1].reset_q, lie in the band between the lookup macros and
  the slices from x = 145 to 222 um, and their balancing BUFx6f (SLVT since the clock trim) stands at x = 179 um,
  42 um from the furthest of them. The tree stage sizes a balancing cell up only where the placement estimate
  gives more than 45 ps at SS at its sinks. Not mended in this run.
- record: wire length 693,670 um against 727,320 um recorded from release 1.0 (14,500 um allowed). The other 17
  figures are within their tolerances. runs/signoff.csv was not written again, since the top is not signed off.
- Passed: setup +5.6 ps at SS, hold +21.7 ps at FF, port skew of clk 30.4 ps (54.3 ps allowed), IR drop 0.431%
  (VDD) and 0.393% (VSS), power 111.56 mW, DRC, LVS, electrical, crossings, equiv, rtl, bench (16 items),
  gatesim (24 of 24), mutants, levels and goals.

The project's checks at 920 MHz
-------------------------------

- Flat timing over every level (scripts/flat.mk): func setup +0.63 ps at SS, hold +9.39 ps at FF; shift hold
  +9.39 ps at FF; PASS.
- Insertion and skew over every level (scripts/clock_tree_figures.py): insertion 458.1 ps (595 ps allowed), skew
  114.8 ps against 100 ps, FAIL. The earliest sinks are the crossing's holding register (343.4 ps early) and the
  latest the lookup unit's place counters (458.1 ps late).
- Scan shift through all eight chains of the routed top and four of the slice: PASS (24 minutes).
- SLVT share: 1.36% of the top's cells (20% held), PASS. Floorplan figures: PASS.
- Hand-off views at 920 MHz (handoff_920): built.

The 960 MHz revision
--------------------

- Slice: the round swapped 63 cells to SLVT (0.34% of 18,771) and routed nothing; eco_slice_signoff gave SIGNOFF
  PASS (setup +11.1 ps, hold +5.5 ps), record 17 of 17.
- Top: the round on a copy of the routed 920 MHz top read setup -26.4 ps (9 endpoints) at the ECO period with
  sign-off's budgets. Vt swaps took it to +14.5 ps; with flat timing's budgets two repeaters (BUFx12f, SLVT) went
  on the long wires of the path into u_dispatch.ready_q, and the round ended at +24.3 ps, hold +21.7 ps, shift hold
  +31.9 ps. 6 cells touched (4 swapped, 2 added, 0.01% of 43,488). Its incremental routing of 9 nets ended with 0
  router violations in each of four runs; the round's check found 8, 1 and 1 new markers after the first three and
  none after the fourth. eco_top took 92 minutes.
- Sign-off of the 960 MHz top (eco_top_signoff): SIGNOFF FAIL, 25 checks passed; routing, lvs, parasitics, slack,
  clocks and record failed. 6 nets of the repeaters' region, net11970, net12072, _20395_,
  _20400_, net29530 and one more, are open at their M1 pins and shorted to each other (routing opens and
  Min_Area on M1, lvs shorts and opens, and partial parasitics at SS and TT). Setup misses by 13.9 ps at
  u_dispatch.ready_q from m_axis_result_tready, on those nets. The clock slew at TT is 98.0 ps on the same four
  registers as at 920 MHz. Frozen, equiv, rtl, bench, gatesim, IR, electrical and crossings pass. The round's
  own check compares router markers between the nets that it routed, and did not see these opens and shorts.
- eco_touched (both levels within 4%) and eco_slvt_share (top 1.37%) pass.
- Flat timing at 960 MHz (eco_flat_timing): func setup -18.55 ps at SS on 1 endpoint, hold +9.39 ps at FF, FAIL;
  skew over every level 114.8 ps (eco_clock_tree, FAIL). The scan shift through every chain of both 960 MHz levels
  passes (eco_scan_shift, 34 minutes).
- handoff_960 was running when this record was written and its result is not recorded here.
