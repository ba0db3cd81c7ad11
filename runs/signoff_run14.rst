signoff_run14: make signoff with the top's repair decided on sign-off's timing
==============================================================================

`make signoff` (scripts/signoff.sh, 15 cores, 48 GB) at commit 1ffb592, in a checkout of its own whose build folder
was a copy of signoff_run13's, from 01:55 to 05:51. The stage runner kept the stages whose inputs had the same
content (the slice's synthesis to routing, the reset simulation); every other stage ran again, the top from
synthesis on, because constraints/malaga_dje_ports.sdc had changed since signoff_run13 (commit 9a17d05). The run
is therefore not one from an empty build folder. After it, the figures of both tops were recorded (commit 812b299)
and the run was resumed at that commit, which ran the four sign-off stages again and the stages that read them
(section "Resumed at 812b299").

New against signoff_run13: top-final decides the repair after routing on sign-off's timing of the routed top, with
sign-off's port budgets and with flat timing's, and the round takes a failing path off hold buffers that its stem's
other loads need (runs/top_repair_hold_stems.rst). The top's ECO round reads its constraints twice.

Stages
------

.. list-table:: Stages that ran, minutes and threads (from 01:55)
   :header-rows: 1

   * - stage
     - result
     - minutes
     - threads
   * - slice_synth to slice_route, slice_netlist, reset_sim
     - up to date (signoff_run13's)
     - 
     - 
   * - slice_final, slice_parasitics, slice_views
     - passed, no repair needed; the views are byte for byte signoff_run13's
     - 2, 2, 1
     - 8, 2, 2
   * - slice_signoff, eco_slice, eco_slice_signoff
     - SIGNOFF PASS; passed; SIGNOFF PASS
     - 13, 5, 13
     - 4
   * - top_synth, top_floorplan, top_place, top_cts
     - passed
     - 1, 1, 6, 6
     - 8
   * - top_route
     - passed, 0 router violations
     - 93
     - 8
   * - top_final
     - passed; sign-off's timing: setup +12.3 ps, -15.5 ps over every level, hold +12.9 ps, so the repair ran
     - 27
     - 8
   * - top_signoff
     - SIGNOFF FAIL on the record alone (29 pass)
     - 22
     - 10
   * - scan_shift, slvt_share, floorplan, handoff_920 and the self-tests
     - passed
     - 19, 0, 0, 3
     - 1 to 2
   * - flat_timing, clock_tree
     - FAILED (flat setup -1.28 ps; skew 148.6 ps)
     - 2, 1
     - 4, 1
   * - eco_top_start_parasitics, eco_top
     - passed; the round routed clean in its third run
     - 4, 45
     - 2, 4
   * - eco_top_signoff
     - SIGNOFF FAIL on the record alone (30 pass; malaga_dje_eco had no row)
     - 22
     - 10
   * - eco_touched, eco_slvt_share, eco_scan_shift, handoff_960
     - passed
     - 0, 0, 20, 3
     - 1 to 2
   * - eco_flat_timing, eco_clock_tree
     - FAILED (flat setup -21.55 ps; skew 148.6 ps)
     - 2, 1
     - 4, 1

The top at 920 MHz
------------------

The top did not come out as signoff_run13's: the router's check found 537 markers on the routed top against 659,
and sign-off's timing read +12.3 ps of setup against -3.2 ps. The beat gate's enable failed only against flat
timing's budgets (-15.5 ps), and the repair ran on that figure:

::

   needs_repair: by sign-off's timing: setup over every level -15.5 ps at SS
   eco: hold_split0 (BUFx6f_ASAP7_75t_SL) drives _20842_/B from s_axis_dict_tvalid ahead of the hold buffers from hold20298,
        for u_dict_load.u_beat_gate.u_icg_copy2/ENA at -15.5 ps
   eco: after the loads were taken off hold buffers, budgets of clk from the mean over every level: setup 3.6 ps
   eco: after resizing, budgets of clk from the mean over every level: setup 3.8 ps
   eco: after the edits, func: setup 30.0 ps, hold 12.9 ps; shift: hold 18.3 ps
   eco: detailed route, 3 nets; the router ended with 0 violations; check_drc: 537 markers, all as on the start database

Sign-off of the repaired top:

::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed   (port skew of clk 22.1 ps at SS, at most 54.3 ps; clock slew 49.8 ps)
   PASS  ir           0.44% VDD, 0.338% VSS (at most 2%)
   PASS  drc, lvs, routing, electrical, power (101.03 mW), gatesim, mutants and the rest: 29 checks
   FAIL  record       fail setup_slack_ns: 0.023878, recorded as -0.003199 (within 0.0217)
   figures: cell_area_um2=6350.1 wire_length_um=7.3411e+05 setup_slack_ns=0.023878 hold_slack_ns=0.012931

The record failed because the repair moved setup by 27 ps; the figures were recorded from this run's databases.

Flat timing over every level fails by 1.28 ps on the enables of the beat gate copies 2 and 1. The enable net from
_20843_ reaches copy 2 with a 138 ps edge, and the clock gate's setup at that edge is 59.8 ps; the round had judged
the path at +3.8 ps against the mean over every level, with the new buffer's wires not yet routed. Hold in flat
timing is +7.33 ps. The skew over every level is 148.6 ps (insertion 570.7 ps, met).

A probe after the run, on a copy of this run's routed top with the round's scripts of 812b299, added
repair_timing's buffering (-skip_buffer_removal -skip_gate_cloning) to the round's pass against flat timing's
budgets: ``eco: after buffering, budgets of clk from the mean over every level: setup 3.8 ps``, the same as after
resizing, so the resizer found no buffering move on the path. The probe was stopped before routing and not kept.

The top at 960 MHz
------------------

The round started from the repaired top at -15.2 ps with sign-off's budgets and -23.3 ps with flat timing's, on the
same enables. Threshold swaps took sign-off's reading to +6.1 ps; against flat timing's budgets it stopped at
-21.7 ps, since the path's cells are SLVT already and the round buffers only what fails with sign-off's budgets.
Its routing needed three runs (1 and 5 new check markers, then none). 14 cells were touched (12 swapped, 2
replaced), 0.03% of 45,910.

::

   PASS  slack        42 of 42 items passed   (setup +3.6 ps at 1041.7 ps, hold +12.9 ps)
   PASS  frozen, clocks (port skew 22.1 ps, at most 52.1 ps), ir (0.458% VDD, 0.351% VSS), drc, lvs and the rest: 30 checks
   ERROR record       0 of 1 items passed (no row for malaga_dje_eco)

Flat timing of the 960 MHz databases fails by 21.55 ps on 4 endpoints (the beat gate's enables); hold +7.33 ps.
SLVT: slice 1.53%, top 1.71% (limit 25%). The scan shift passes through every chain of both ECO levels.

Resumed at 812b299
------------------

The resumption ran slice_signoff, eco_slice_signoff, top_signoff and eco_top_signoff again on the same databases,
and the own checks that read them (flat_timing, clock_tree, handoff_920, handoff_960, flat_selftest):

::

   SIGNOFF PASS dje_slice_eco: 30 passed
   SIGNOFF PASS dje_slice: 29 passed
   FAIL  record       fail listed: 9 figures are not in runs/signoff.csv (--record writes them): bench_hit_latency_cycles, ...
   SIGNOFF FAIL malaga_dje_eco (not signed off): 30 passed; failed: record
   SIGNOFF PASS malaga_dje: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The 960 MHz top's recording run had read placement, routing, parasitics and slack only, so 9 of its 16 figures
had no row. They were recorded at 7eae9a4 (bench, power, exceptions, constrained, sdc, size, design and structure
with --record on the same databases), and malaga_dje_eco was signed off again at that commit by hand, outside the
stage runner (``signoff run signoff/malaga_dje_eco.toml -j 8``): SIGNOFF PASS malaga_dje_eco, 31 passed, record 18 of 18.
