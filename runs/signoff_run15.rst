signoff_run15: make signoff from an empty build folder at 0535cd6
==================================================================

`make signoff` (scripts/signoff.sh, 15 cores, 48 GB) at commit 0535cd6, in a checkout of its own whose build folder
was a new, empty folder, from 07:22 to 12:45 (323 minutes). No stage was kept from an earlier run and the run was not resumed: it
is one run at one commit. Its scripts are those of signoff_run14 (1ffb592); the commits between them changed the
records, the README and runs/signoff.csv only.

Stages
------

.. list-table:: Stages, minutes and threads (from 07:22)
   :header-rows: 1

   * - stage
     - result
     - minutes
     - threads
   * - slice_synth, slice_floorplan, slice_place, slice_cts
     - passed
     - 1, 0, 2, 2
     - 8
   * - slice_route
     - passed, 0 router violations
     - 84
     - 8
   * - slice_final, slice_parasitics, slice_views
     - passed, no repair needed (setup +28.6 ps, hold +6.9 ps by the flow's final report)
     - 2, 2, 1
     - 8, 2, 2
   * - slice_signoff, eco_slice, eco_slice_signoff
     - SIGNOFF PASS; passed (29 swaps); SIGNOFF PASS
     - 14, 5, 14
     - 4
   * - top_synth, top_floorplan, top_place, top_cts
     - passed
     - 1, 1, 7, 7
     - 8
   * - top_route
     - passed, 0 router violations (22,197 to 0 in eight iterations)
     - 108
     - 8
   * - top_final
     - passed; sign-off's timing of the routed top: setup +34.7 ps, +5.1 ps over every level, hold +15.3 ps, so no
       repair was needed
     - 12
     - 8
   * - top_signoff
     - SIGNOFF PASS (30 checks)
     - 24
     - 10
   * - reset_sim, scan_shift, slvt_share, floorplan, flat_timing, handoff_920 and the self-tests
     - passed
     - 0, 21, 0, 0, 2, 3
     - 1 to 4
   * - clock_tree
     - FAILED (skew 150.5 ps; insertion 575.3 ps, met)
     - 1
     - 1
   * - eco_top_start_parasitics, eco_top
     - passed; the round routed clean in its second run (2 new check markers, then none)
     - 4, 36
     - 2, 4
   * - eco_top_signoff
     - SIGNOFF PASS (31 checks)
     - 26
     - 10
   * - eco_touched, eco_slvt_share, eco_scan_shift, handoff_960
     - passed
     - 0, 0, 22, 3
     - 1 to 2
   * - eco_flat_timing, eco_clock_tree
     - FAILED (flat setup -8.74 ps on 1 endpoint; skew 150.5 ps)
     - 2, 2
     - 4, 1

The runner's summary: ``verdicts: slice_signoff: SIGNOFF PASS top_signoff: SIGNOFF PASS eco_slice_signoff: SIGNOFF
PASS eco_top_signoff: SIGNOFF PASS``, ``failed steps: clock_tree eco_flat_timing eco_clock_tree``, ``41 passed (0 of
them up to date), 3 failed, 0 not run``. The stages waited for one another on memory: eco_top (28 GB planned) could
not start beside top_signoff (22 GB), so the two 10-thread sign-offs and the ECO ran one after the other.

The slice
---------

The slice came out byte for byte as signoff_run14's, which had kept signoff_run13's slice stages up to routing:
3_place.odb, 4_cts.odb, 5_route.odb, 6_final.odb, 6_final.v and 6_final.def, and the views written from them
(dje_slice_SS.lib, _TT.lib, _FF.lib, dje_slice.lef and the clock summaries), have the same MD5 in both runs. Its
sign-off and the 960 MHz slice's give the figures of signoff_run14 (setup +28.6 ps and hold +6.9 ps at 920 MHz;
+19.1 ps at 960 MHz). ``signoff run --release`` on both, run by hand on this run's databases beside the stage
runner, gave SIGNOFF PASS for dje_slice (29 checks) and dje_slice_eco (30 checks).

The top at 920 MHz
------------------

The top's synthesis, floorplan and I/O placement came out byte for byte as signoff_run14's, and so did its
placement and clock tree in every cell, master and place; its global routing did not (see "Repeatability" below).
The routed top needed no repair after routing:

::

   needs_repair: none by sign-off's timing (setup +34.7 ps, flat setup +5.1 ps, hold +15.3 ps, 0 router violations)

Sign-off:

::

   PASS  slack        42 of 42 items passed   (setup +35.0 ps at SS, hold +15.3 ps at FF)
   PASS  clocks       16 of 16 items passed   (port skew of clk 31.2 ps at SS, at most 54.3 ps; clock slew 55.5 ps at TT)
   PASS  ir           drop/VDD 0.518 %, drop/VSS 0.316 % (at most 2)
   PASS  power        101 mW on the run test=workload, mode func, corner TT
   PASS  record       18 of 18 items passed
   figures: cell_area_um2=6347.2 wire_length_um=7.3115e+05 power_mw=101 setup_slack_ns=0.034978 hold_slack_ns=0.015303
   SIGNOFF PASS malaga_dje: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's checks on it: flat timing over every level passes (setup +6.99 ps at SS, hold +7.35 ps at FF, func
and shift), the scan shift passes through all eight chains of the top and the four of each slice, SLVT is 1.53% of
the top's 45,914 cells, the floorplan figures are within their limits, and the clock check fails on skew: 150.5 ps
over every level against 100 ps, with insertion 575.3 ps (at most 595 ps).

The top at 960 MHz
------------------

The round started from the routed top at -4.5 ps with sign-off's budgets and -15.3 ps with flat timing's, on the
beat gate's enables:

::

   eco: before the round: setup -4.5 ps (1 endpoints under 0, tns -4.5 ps), hold 15.3 ps (0)
   eco: after the Vt swaps: setup 11.0 ps
   eco: with the budgets of clk from the mean over every level: setup -15.3 ps (6 endpoints under 0, tns -43.7 ps)
   eco: hold_split0 (BUFx6f_ASAP7_75t_SL) drives _20842_/B from s_axis_dict_tvalid ahead of the hold buffers from hold20298
   eco: hold_split1 (BUFx2_ASAP7_75t_L) drives _38799_/B from _20082_ ahead of the hold buffers from hold31410
   eco: after the Vt swaps, budgets of clk from the mean over every level: setup 3.9 ps
   eco: after the edits, func: setup 11.0 ps, hold 15.3 ps; shift: hold 32.6 ps
   run 1: check_drc 559 markers, 2 new; run 2: 557 markers, all as on the start database
   touched_count: swapped 5, replaced 4, added 2, touched 11, 0.02% of 45923: PASS

Sign-off:

::

   PASS  slack        setup +11.0 ps at 1041.7 ps, hold +15.3 ps
   PASS  frozen       logic, ports, pins, pin order, outline and clock tree: 0 changes
   PASS  clocks       port skew of clk 31.2 ps (at most 52.1 ps), clock slew 55.5 ps
   PASS  ir           drop/VDD 0.539 %, drop/VSS 0.329 %
   PASS  power        103.7 mW on the run test=workload +period_ns=1.0417
   PASS  record       18 of 18 items passed
   SIGNOFF PASS malaga_dje_eco: 31 passed; not applicable: antenna, rebuilt, faults

Flat timing of the 960 MHz databases fails by 8.74 ps on one endpoint; hold +7.35 ps. The path runs from
u_merge.issue_history[1] through six placement buffers and a wire buffer of the top (place17411 to 17416 and
wire18348, BUFx2 to BUFx10, 36 to 59 ps each) into u_slice0's pin replay_enable, then through the slice's hold buffer hold4093
(HB4xp67, 91 ps) and place1989 (BUFx2 driving 28 loads, 124 ps edge) to u_replay.replay_starved. At that pin the
view reads 19.22 ps of setup slack and flat timing -8.74 ps (+27.96 ps; the other three slices +26.5 to +27.6 ps).
The view's setup arc on replay_enable is a single value (232.7 ps rise, 244.4 ps fall), not a table over the input
edge. The round times with the views, so it did not touch the path. The same path read -12.29 ps in signoff_run14's
960 MHz top. SLVT: slice 1.53%, top 1.55% (limit 25%). The scan shift passes through every chain of both ECO levels.

Release runs
------------

``signoff run --release`` on this run's databases, by hand beside and after the stage runner, in a checkout at
0535cd6 whose build folder was this run's: dje_slice SIGNOFF PASS (29 checks), dje_slice_eco SIGNOFF PASS (30
checks) and malaga_dje SIGNOFF PASS (30 checks, record 18 of 18). The first run on malaga_dje_eco was stopped in its
DRC check, 1,738 s in and with every earlier check passed, when the session that ran it ended. It was run again
from the start on the same databases and passed: SIGNOFF PASS with 31 checks (DRC 3 of 3 after 1,674 s, record 18
of 18; setup +11.0 ps, hold +15.3 ps, power 103.69 mW). With that, every configuration passes ``signoff run
--release`` on this run's databases, and release 1.0 is commit 0535cd6 from this run.

Repeatability
-------------

From the same inputs, the top's global placement wrote a database that is not byte for byte signoff_run14's
(3_3_place_gp.odb), while its log is the same line for line. Its cells, masters, places, orientations, nets, the
order of each net's pins, and the ids of its nets and cells are the same in both. The repair at placement (the
resize step) then gave two of its new buffers the other order, so that their nets' ids are swapped
(net18114 on u_slice3/ld_data[51] from wire18143, net18115 on u_slice2/test_mode from load_slew18144). The global
router takes nets in id order; it needed 10 extra iterations to clear overflow here and 14 in signoff_run14, and
the routed tops differ from there on (22,197 against 22,145 router violations after the first pass).

Tests by hand on copies: the resize step from signoff_run14's 3_3_place_gp.odb gave signoff_run14's order at 1, 2,
4 and 8 threads, and with the machine loaded by 12 busy processes; from this run's 3_3_place_gp.odb it gave this
run's order at 8 and at 1 thread. Global placement from the common 3_2_place_iop.odb, run three times at 8 threads
(once under load), wrote signoff_run14's database each time. So the resize step and the router repeat; what
differs between the two runs is in the global placement's output, in a part that the comparisons above do not read,
and it did not recur in three tries. A likely candidate, not shown, is the state of the database's free lists that
the timing-driven placement's trial buffering leaves behind. signoff_run13's top, which also differed from signoff_run14's,
can no longer be compared: its build folder was removed.
