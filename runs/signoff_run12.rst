signoff_run12: the second whole make signoff, at one commit
===========================================================

`make signoff` (scripts/signoff.sh, which runs scripts/stage.py on scripts/signoff_stages.toml with 15 cores and
48 GB) ran from an empty build folder, in a checkout of its own at commit dbd4089, from 15:14. New against
signoff_run10's flow (commit db9837d):

- the slice's keep-outs beside the translation table's unused pins (runs/slice_route_fifth.rst);
- the top's margins from the tree on: hold 45 ps, setup 30 ps, slew 40% (runs/top_route_fifth.rst);
- the repair after routing, run by slice-final and top-final only where their final report shows a timing miss or
  a router violation, and the ECO round's keep-outs at the markers that the router does not see and its own
  repair_design margins (runs/route_repair_second.rst);
- the router's own repair passes removed (runs/route_repair_first.rst).

Two earlier starts of this run were stopped within its first 20 minutes, at commits e00bb26 and d96ac58, for the
second and third items above; their build folder was emptied each time, so nothing of them is in this run.

Stages
------

.. list-table:: Stages, minutes and threads (from 15:14; 245 minutes to the last stage that ran)
   :header-rows: 1

   * - stage
     - result
     - minutes
     - threads
   * - slice_synth, slice_floorplan, slice_place, slice_cts
     - passed
     - 0.6, 0.5, 2.1, 2.4
     - 8
   * - slice_route
     - passed, 0 router violations
     - 79.7
     - 8
   * - slice_final (with the repair check)
     - passed, no repair needed
     - 2.5
     - 8
   * - slice_parasitics, slice_views
     - passed
     - 1.7, 0.8
     - 2
   * - slice_signoff
     - SIGNOFF PASS
     - 14.2
     - 4
   * - eco_slice, eco_slice_parasitics, eco_slice_views
     - passed (29 threshold swaps, nothing routed)
     - 5.6, 2.0, 1.0
     - 4, 2, 2
   * - eco_slice_signoff
     - SIGNOFF PASS
     - 13.7
     - 4
   * - top_synth, top_floorplan, top_place, top_cts
     - passed
     - 0.6, 0.7, 8.7, 6.8
     - 8
   * - top_route
     - passed, 0 router violations
     - 102.3
     - 8
   * - top_final (with the repair check)
     - passed, no repair needed
     - 7.0
     - 8
   * - top_signoff
     - SIGNOFF FAIL (clocks, record)
     - 21.5
     - 10
   * - scan_shift, slvt_share, floorplan and the self-tests
     - passed
     - 20.1 (scan shift)
     - 1
   * - flat_timing
     - passed
     - 1.9
     - 4
   * - clock_tree
     - FAIL (skew)
     - 1.3
     - 1
   * - handoff_920
     - passed
     - 2.5
     - 2
   * - eco_top_start_parasitics
     - passed
     - 3.5
     - 2
   * - eco_top
     - FAILED: its check of the start database was killed for memory (26 GB) beside top_signoff
     - 2.3
     - 4
   * - eco_top_signoff, eco_touched, handoff_960
     - not run, since eco_top did not finish
     -
     -

The run's plan gave top_signoff 16 GB and eco_top 28 GB, which the scheduler fitted within 48 GB; the kernel's
log shows the check's process at 26.0 GB when it was killed, so top_signoff took more than its 16 GB there. The
960 MHz top is therefore not built in this run. A resume of the same run (same commit, same build folder) runs
eco_top and the stages after it.

Sign-off
--------

::

   SIGNOFF PASS dje_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dje_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

::

   SIGNOFF FAIL malaga_dje (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, antenna,
                rebuilt, faults
     fail port_skew/func/SS/clk: 0.064688 ns (at most 0.054345), u_reset_sync.release_second$_DFF_PN0_/CLK at
          0.5161, mean 0.4514; 20 of 669 port registers over
     fail port_skew/func/TT/clk: 0.063597 ns (at most 0.054345) ...; 9 of 669 port registers over
     fail port_skew/func/FF/clk: 0.062907 ns (at most 0.054345) ...; 9 of 669 port registers over
     fail cell_area_um2: 6465.9, recorded as 5307.1 (within 106)
     fail setup_slack_ns: 0.031469, recorded as 0.000714 (within 0.0217)
     fail wire_length_um: 7.337e+05, recorded as 7.05e+05 (within 1.41e+04)

Slack, electrical (slew and capacitance), routing, DRC, LVS, IR, power, levels (the slice's run says PASS on the
same GDS), gatesim (24 of 24) and mutants pass. The record check compares with runs/signoff.csv, which held
signoff_run10's figures; those three figures are recorded again from this run's databases
(`signoff run signoff/malaga_dje.toml --only placement,routing,parasitics,slack --record`). The port skew stands
open on a pending row (malaga_dje:clocks).

The slice
---------

The slice routed clean with the keep-outs (9,359, 1,412, 1,065, 51, 3, 3, 0 router violations), and its final report
needed no repair ("needs_repair: none (setup +28.6 ps, hold +6.9 ps, 0 router violations)"). Sign-off: setup
+28.6 ps at SS, hold +6.9 ps at FF, power 15.54 mW, IR 0.437% (3.06 mV), cell area 3,203.2 um2.

The 960 MHz slice: the ECO round at 1041.7 ps on sign-off's parasitics of that slice swapped 29 cells from LVT to
SLVT (0.15% of its 19,051 logic cells), which took setup from -16.6 ps (26 endpoints) to +19.1 ps, with hold
unchanged at +6.9 ps; no net was routed, and the check found no new marker. Its sign-off passes 30 checks: frozen
(6 of 6), equiv (the ECO netlist against the synthesized one), and rtl (against the frozen RTL, with 384 of 13,744
compare points, u_miss.entry_hash and others, resting on 20,000 random cycles, which sign-off states is not a full
proof). Setup +19.1 ps at SS at 1041.7 ps, power 15.97 mW, IR 0.455%.

The top
-------

The top routed clean (22,962, 5,325, 4,722, 169, 4, 3, 3, 0 router violations, 73 minutes of detailed routing), and
its final report needed no repair ("needs_repair: none (setup +45.7 ps, hold +1.2 ps, 0 router violations)", the
flow's extraction). Sign-off's own timing, with the slice's views:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_run10
     - signoff_run12
   * - setup at SS
     - -6.3 ps (7 endpoints)
     - +31.5 ps
   * - hold at FF
     - -20.3 ps (8 endpoints)
     - +10.9 ps
   * - slew and capacitance
     - 2 slice pins over 60 ps
     - met
   * - flat timing over every level (scripts/flat_timing.py)
     - setup +10.76 ps, hold -20.26 ps
     - setup +3.30 ps at SS, hold +7.35 ps at FF in func (shift: hold +7.35 ps); PASS
   * - port skew of clk (sign-off clocks)
     - met
     - 64.7 ps against 54.3 ps on 20 of 669 port registers
   * - insertion and skew over every level (scripts/clock_tree_figures.py)
     - 547.9 ps, 155.1 ps
     - 549.0 ps (met), 161.6 ps (not met)
   * - the top's own sinks, late arrivals
     - 451.3 to 524.0 ps
     - 449.5 to 549.0 ps, mean 483.6 ps; the slices' sinks 503.7 to 542.9 ps
   * - IR drop, VDD and VSS
     - 0.371%, 0.377%
     - 0.52%, 0.44% (the grid of runs/top_ir_grid.rst, now routed; supply pins on M9, 19 shapes a net)
   * - power
     - 99.9 mW
     - 101.08 mW
   * - logic cells, hold buffers
     - 36,385, 2,418
     - 47,015, 10,505 (9,423 of them from the tree stage's repair)
   * - standard cell area (taps and fill left out)
     - 5,298.6 um2
     - 6,465.9 um2
   * - routed wire length
     - 709,949 um
     - 733,698 um
   * - SLVT share (scripts/slvt_share.py)
     - 2.03%
     - 1.75% (slice 1.38%)

The margins did what they were set for: the scan endpoints into the FIFO slots that missed by 20.3 ps stood at
+55 to +78 ps after global routing (against +18.7 to +26.6 ps in signoff_run10), and setup kept 31.5 ps. Their
cost is in the table: the hold repair at the tree stage, at 45 ps, added 9,423 hold buffers (2,193 in
signoff_run10), and with the slew margin's buffers the standard cell area grew 22%. The worst hold after global routing stayed at +15.5 ps, on D
pins in u_dict_load that the hold repair did not raise to its margin (why was not read from its log); at sign-off
the worst hold is +10.9 ps at u_dict_load.beat_value_bank/D.

The tree's spread grew, and not from the hold buffers. The tree stage's own balancing log shows it before any
repair: the tree builder's latest branch came out at 509.8 ps against a balancing target of 460.8 ps (round 0;
454.6 against 434.5 ps in signoff_run10), and the balancing, which only delays early groups, ended with the
register sinks from 452.4 to 509.8 ps (424.2 to 454.6 ps in signoff_run10). The placement it was built on had
changed: SLEW_MARGIN is read by every repair_design of the flow, so the 40% meant for the repair after global
routing also drove the placement's repair, which found 1,123 nets over 60% of their limit and inserted 1,193
buffers (419 nets and 432 buffers at 20% in signoff_run10). After the tree stage's repairs the register sinks
spread 59.2 ps at the estimate (31.2 ps in signoff_run10) and 99.6 ps once routed (72.7 ps). The latest sinks are
the reset synchronizer and u_dict_load's beat registers at 549.0 ps, the earliest u_probe_in's lane rows at
387.4 ps (early). The port registers' spread is what sign-off's clocks check now fails on. The next run should
keep the 40% to the repair after global routing and leave placement at 20%; why the tree builder's latest branch
lies 49 ps above its target on this placement has not been traced.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - reset simulation and its self-test
     - pass; the self-test fails its damaged input
   * - scan shift through every chain of the slice and of the top (make check-scan-top)
     - pass (top chain 7: 4,179 bits after 244 stages, chain 6: 2,323 bits after 2,100 stages, and the others);
       its self-test fails a broken chain
   * - SLVT share
     - slice 1.38%, top 1.75%, pass; its self-test fails
   * - floorplan figures
     - pass; its self-test fails
   * - flat timing over every level
     - PASS: every mode and corner meets timing
   * - clock insertion and skew over every level
     - FAIL: insertion 549.0 ps (met), skew 161.6 ps
   * - touched-count self-test
     - pass: it fails its copy with 5% of the cells swapped
   * - ECO touched count
     - not run (eco_top did not finish)

Outcome
-------

The slice is signed off at 920 MHz and at 960 MHz from this one run at commit dbd4089. The top is not: its
sign-off fails on the clock's port skew (pending) and on the record of the figures, which is renewed. The skew over
every level stays open. The 960 MHz top, its sign-off and touched count, and its hand-off views did not run.
