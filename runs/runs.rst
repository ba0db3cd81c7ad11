Runs
====

Each row is a run that decided something. WNS and TNS are setup at SS in the flow's own mode (functional period, scan flops, clock gates, 5% and 10% derates, 30 ps uncertainty) unless the record says otherwise. Hold is with ideal clocks until a clock tree exists, and at FF after it.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 10 10 10 8 18

   * - run
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - `slice_place_e8 <slice_place_e8.rst>`_
     - placement
     - +63.2
     - 0
     - +10.1
     - not run
     - not run
     - 2,311.5
   * - `slice_place_e12 <slice_place_e12.rst>`_
     - placement
     - +83.4
     - 0
     - +10.2
     - not run
     - not run
     - 2,898.9
   * - `top_place_trial <top_place_trial.rst>`_
     - placement
     - +2.5
     - 0
     - +11.9
     - not run
     - not run
     - 4,368.6 (top's own)
   * - `top_place_fix <top_place_fix.rst>`_
     - placement
     - +102.8
     - 0
     - +11.7
     - not run
     - not run
     - 4,359.6 (top's own)
   * - `slice_cts_balance <slice_cts_balance.rst>`_
     - clock tree
     - +36.0
     - 0
     - +5.0 (FF)
     - not run
     - not run
     - 3,427.3
   * - `slice_route_first <slice_route_first.rst>`_
     - GDS (trial)
     - +13.5
     - 0
     - +2.8 (FF, extracted)
     - 0
     - 0 (router)
     - 3,432.3
   * - `slice_cts_scan_reorder <slice_cts_scan_reorder.rst>`_
     - clock tree
     - +30.3
     - 0
     - +10.7 (FF)
     - not run
     - not run
     - 3,269.5
   * - `slice_route_final <slice_route_final.rst>`_
     - GDS, whole sign-off run
     - -6.1 (func, sign-off)
     - -19.7
     - +7.2 (FF, sign-off)
     - 0
     - 0 (router and deck)
     - 3,274.0
   * - `top_cts_trial <top_cts_trial.rst>`_
     - clock tree (slice's tree-stage views)
     - +16.7
     - 0
     - +6.0 (FF)
     - not run
     - not run
     - 4,733.7 (top's own)
   * - `top_route_first <top_route_first.rst>`_
     - global route, stopped
     - +12.7 (after the tree)
     - 0
     - +8.8 (FF)
     - 16,154
     - not run
     - not kept
   * - `top_floorplan_band <top_floorplan_band.rst>`_
     - global route from placement (side floorplan)
     - +86.4 (placed)
     - 0
     - ideal clocks
     - 487
     - not run
     - not kept
   * - `top_floorplan_ratio <top_floorplan_ratio.rst>`_
     - global route from placement (five side floorplans)
     - +64.7 (placed, band of 38 um)
     - 0
     - ideal clocks
     - 188, 175, 50, 0 and one failed placement
     - not run
     - not kept
   * - `slice_route_second <slice_route_second.rst>`_
     - GDS, whole sign-off run
     - +31.4 (sign-off)
     - 0
     - +7.5 (FF, sign-off)
     - 0
     - 0 (router and deck)
     - 3,196.0
   * - `top_route_second <top_route_second.rst>`_
     - GDS, sign-off run not finished
     - setup met (sign-off); -95.6 in the flow's mode
     - 0 (sign-off)
     - -13.4 (FF, sign-off)
     - 0
     - 0 (router); deck not finished
     - 4,726.5 (top's own, after the tree)
   * - `top_signoff_first <top_signoff_first.rst>`_
     - whole sign-off run of the routed top
     - +29.5 (func, sign-off); -20.4 flat
     - 0 (sign-off)
     - -13.4 (FF, sign-off); -29.0 flat
     - 0
     - 0 (router); deck: 40 M6.AUX.3 markers
     - 4,772.9 (top's own)
   * - `top_eco_trial <top_eco_trial.rst>`_
     - timing ECO on the routed top (failed)
     - +14.6 (flow mode, on wires with shorts)
     - 0
     - -2.6 (FF)
     - 0
     - 1,195 (router)
     - 4,810.3 (top's own)
   * - `clock_trees_second <clock_trees_second.rst>`_
     - slice tree settings, slice views, top trunk and balancing
     - 
     - 
     - 
     - 
     - 
     - 
   * - `slice_route_third <slice_route_third.rst>`_
     - GDS, whole sign-off run (FAIL on routing only)
     - +19.4 (sign-off)
     - 0
     - +7.0 (FF, sign-off)
     - 0
     - 1 (router); deck passes
     - 3,202.2
   * - `top_route_third <top_route_third.rst>`_
     - GDS, whole sign-off run
     - met (sign-off); -7.58 flat
     - 0 (sign-off)
     - met (sign-off); +0.62 flat
     - 0
     - 0 (router)
     - 5,307.1 (top's own)
   * - `top_ir_grid <top_ir_grid.rst>`_
     - the top's grid against sign-off's IR check
     - 
     - 
     - 
     - 
     - 
     - 
   * - `top_slew_repair <top_slew_repair.rst>`_
     - global route of top_route_third, the slew repair's trials
     - +10.1 to -15.3 (global route)
     - 
     - 
     - 
     - 
     - 
   * - `slice_route_fourth <slice_route_fourth.rst>`_
     - GDS, whole make signoff (OPEN on routing only)
     - +23.2 (sign-off)
     - 0
     - +7.7 (FF, sign-off)
     - 0
     - 1 (router); deck passes
     - 3,203.2
   * - `top_route_fourth <top_route_fourth.rst>`_
     - GDS, whole make signoff (FAIL on slack)
     - -6.3 (sign-off); +10.76 flat
     - -27.7 (flow)
     - -20.3 (FF, sign-off); -20.26 flat
     - 0
     - 0 (router); deck passes
     - 5,298.6 (sign-off)
   * - `clock_trees_third <clock_trees_third.rst>`_
     - the clock over every level, trimmed on the routed extraction
     - 
     - 
     - 
     - 
     - 
     - 
   * - `signoff_run10 <signoff_run10.rst>`_
     - the first whole make signoff, resumed twice
     - 
     - 
     - 
     - 
     - 
     - 
   * - `eco_slice_first <eco_slice_first.rst>`_
     - ECO to 960 MHz on the last round's slice
     - +12.8 (round)
     - 0
     - +7.0
     - 
     - 1 (kept from the start)
     - 
   * - `eco_top_first <eco_top_first.rst>`_
     - ECO to 960 MHz on the last round's top, not routed clean
     - +10.3 (round)
     - 0
     - +7.0 (round)
     - 
     - 5 after 12 iterations, then DRT-0218
     - 
   * - `eco_slice_second <eco_slice_second.rst>`_
     - ECO to 960 MHz on the slice of signoff_run10 (OPEN on routing only)
     - +12.1 (sign-off)
     - 0
     - +7.7 (FF, sign-off)
     - 0
     - 1 (kept from the start)
     - 3,203.2
   * - `eco_top_second <eco_top_second.rst>`_
     - ECO to 960 MHz on the top of signoff_run10, not routed clean
     - +10.1 (round)
     - 0
     - +3.0 (round)
     - 
     - 4 after 24 iterations, then DRT-0218
     - 
   * - `route_repair_first <route_repair_first.rst>`_
     - repair round at 920 MHz on signoff_run10's top (and slice), not routed clean
     - +5.9 (sign-off)
     - 0
     - +3.6 (FF, sign-off)
     - 
     - 0 from the router; 70 at sign-off's routing check, against held nets
     - 
   * - `route_repair_second <route_repair_second.rst>`_
     - repair round at 920 MHz with keep-outs at the checker's markers: signoff_run10's slice routed clean, its top not
     - +23.2 (slice, round's timing)
     - 0
     - +7.2 (slice)
     - 
     - slice: 22 new markers, then 0, and sign-off's routing check passes; top: 4, then 57 router violations
     - 
   * - `slice_route_fifth <slice_route_fifth.rst>`_
     - slice of signoff_run12, keep-outs beside the translation table's unused pins
     - +28.6 (sign-off)
     - 0
     - +6.9 (FF, sign-off)
     - 0
     - 0 router violations (7 iterations); SIGNOFF PASS
     - 3,203.2
   * - `top_route_fifth <top_route_fifth.rst>`_
     - top of signoff_run12, margins of 45 ps hold, 30 ps setup and 40% slew from the estimate's measured loss
     - +31.5 (sign-off)
     - 0
     - +10.9 (FF, sign-off)
     - 0
     - 0 router violations; SIGNOFF FAIL on the port skew of clk and the record
     - 6,465.9
   * - `signoff_run12 <signoff_run12.rst>`_
     - the second whole make signoff, at one commit (dbd4089)
     - slice +28.6, top +31.5
     - 0
     - slice +6.9, top +10.9
     - 0
     - slice and 960 MHz slice SIGNOFF PASS; top SIGNOFF FAIL (clocks, record); 960 MHz top not run
     - 
   * - `eco_top_third <eco_top_third.rst>`_
     - 960 MHz ECO of signoff_run12's top, by hand (8 threshold swaps, 0.02% touched)
     - +10.4 (sign-off, 1041.7 ps)
     - 0
     - +10.9 (FF, sign-off)
     - 0
     - 0 router violations, 0 new check markers after 2 runs; SIGNOFF FAIL on the inherited port skew and the record
     - 6,465.9
   * - `eco_top_fourth <eco_top_fourth.rst>`_
     - 960 MHz ECO of signoff_run12's top with a second pass against the mean clock arrival over every level, by hand
     - +10.4 (sign-off, run 1); flat -7.61
     - flat -7.61
     - +7.4 (FF, sign-off, run 1)
     - 0
     - run 1: 29 sign-off checks pass; with resizing: 5, 1, 1 and 0 new check markers in four runs of the round, flat -0.56 ps
     - 6,466.0
   * - `signoff_run13 <signoff_run13.rst>`_
     - the third whole make signoff, at one commit (b05d00a), placement back at the 20% slew margin
     - slice +28.6, top -3.2
     - top -3.2
     - slice +6.9, top +14.2
     - 0
     - slice and 960 MHz slice SIGNOFF PASS; top SIGNOFF FAIL (slack on the beat gate's enable, record), port skew 28.6 ps; 960 MHz top stopped at -40.1 ps
     - 6,345.0
   * - `top_repair_hold_stems <top_repair_hold_stems.rst>`_
     - the top's repair after routing on signoff_run13's top, decided on sign-off's timing, with the failing paths taken off shared hold buffers; then the 960 MHz round on it, by hand
     - +32.3 (sign-off, 1086.9 ps); flat +18.80; 960 MHz: +11.8 by the round's timing
     - 0
     - +14.2 (FF, sign-off)
     - 0
     - 3 runs of the round (2, 2, 0 new check markers); the 960 MHz round routed clean in one run
     - 6,345.3
   * - `signoff_run14 <signoff_run14.rst>`_
     - make signoff at 1ffb592, resumed from signoff_run13's build (the top from synthesis on), with the top's repair after routing decided on sign-off's timing
     - slice +28.6, top +23.9; 960 MHz top +3.6; flat -1.28 and -21.55
     - 0 (sign-off)
     - slice +6.9, top +12.9
     - 0
     - slice and 960 MHz slice SIGNOFF PASS; top 29 and 960 MHz top 30 checks pass, each failing on its record (recorded at 812b299); skew 148.6 ps
     - 6,350.1
   * - `top_repair_long_wires <top_repair_long_wires.rst>`_
     - the top's repair after routing on signoff_run14's top with a repeater on long wires of failing paths (the beat gate's enable); then the 960 MHz round on it, by hand
     - +30.0 (sign-off, 1086.9 ps); flat +15.07; 960 MHz: +10.5 (sign-off), flat -12.29
     - 0
     - +12.9 (FF, sign-off)
     - 0
     - 920 MHz: routed clean in one run, 3 cells added; 960 MHz: 14 touched, clean in three runs (1, 5, 0 new check markers)
     - not measured (sign-off's size check not run)
   * - `signoff_run15 <signoff_run15.rst>`_
     - make signoff from an empty build folder at 0535cd6, one run at one commit, 323 minutes
     - slice +28.6, top +35.0; 960 MHz top +11.0; flat +6.99 and -8.74
     - 0 (sign-off)
     - slice +6.9, top +15.3
     - 0
     - SIGNOFF PASS on all four configurations; no repair after routing needed; skew 150.5 ps; --release passes on all four: release 1.0
     - 6,347.2

   * - `eco_view_corrections <eco_view_corrections.rst>`_
     - the 960 MHz round on signoff_run15's databases with the slice views' input checks raised to flat timing's, and the long-wire repeater rule of a6b169e, by hand
     - +11.0 (sign-off, 1041.7 ps); flat -19.33 at the start, +2.31 after (try 1: -7.53)
     - 0
     - +15.3 (sign-off), flat +7.35
     - 0
     - SIGNOFF PASS, 31 checks; 21 cells touched (0.05%); routed clean in two runs
     - 6,347.6

   * - `signoff_run16 <signoff_run16.rst>`_
     - make signoff at a6b169e, resumed in signoff_run15's build folder: the top from synthesis, both ECO rounds with the view corrections, all four sign-off runs, 249 minutes
     - slice +28.6, top +34.0; 960 MHz top +13.4; flat +7.78 and -1.33
     - 0 (sign-off)
     - slice +6.9, top +15.0
     - 0
     - SIGNOFF PASS on all four configurations; skew 171.2 ps; 960 MHz flat misses on one input budget; --release not run
     - 6,339.9

   * - `clock_trees_fourth <clock_trees_fourth.rst>`_
     - the clock gates at the tree's leaves and the tree estimated by direction on its layers, slice (s_cts3) from signoff_run17's placed slice and top (t1c) built from s_cts3's views, both through routing
     - slice +34.2, top +0.3 (flow's reports)
     - 0
     - slice +6.8, top +17.7
     - 0
     - slice: insertion 246.1 ps, spread 28.5 ps, routed in 18 minutes with 0 violations; top estimated on M6 and M7 and routed on M4 to M7: 0 violations, insertion over every level 479.3 ps, skew 154.0 ps; the top's leaf nets up to 63 ps slower than their estimate, the west slice pins 40 ps late (west trunk leg on M4 and M5)
     - slice 3,232.5, top 6,190.1

   * - `signoff_run17 <signoff_run17.rst>`_
     - make signoff at a77a8ca from an empty build folder on a new machine
     - slice +28.6 (sign-off), the same as signoff_run15; 960 MHz slice +19.1
     - 0 (sign-off)
     - slice +6.9
     - 0
     - both slice configurations SIGNOFF PASS; stopped in top_route for memory, so no top figures beyond its tree stage
     - 3,203.2 (slice)

   * - `clock_trees_fifth <clock_trees_fifth.rst>`_
     - the top's clock layers at global route (t2: tree on M4 to M7; t1c's tree held to M6 and M7), the views' output arcs against flat timing on t1c, the top's tree stage built twice from one placed database (t2, t3; t4, t5 without the last mirroring)
     - top tree stage +6.8 (t2), +11.8 (t4, t5)
     - 0
     - top +29.6 (t2), +38.8 (t4, t5)
     - 0 (global route, both layer ranges)
     - groups against estimate at global route: 16.5 ps standard deviation on M4 to M7, 5.7 ps on M6 and M7; slice pins 21 ps against 4.6 ps apart; t4 and t5 byte for byte the same, spread on the estimate 27.2 ps against 43.5 ps mirrored; slice outputs' views from 28 to 34 ps pessimistic setup and up to 79 ps optimistic hold to at most 6.6 ps and 3.1 ps
     - top 5,819.4 (t2, t4)

   * - `signoff_run18 <signoff_run18.rst>`_
     - make signoff at 1ffa5ec from an empty build folder: the new trees at both levels, the top's clock on M6 and M7, the new views; then each configuration signed off by hand with --record
     - slice +32.4, top +19.0 (sign-off); 960 MHz slice +13.5, top +11.0; flat +22.08 and +10.99
     - 0 (sign-off)
     - slice +7.3, top +22.2
     - 0
     - SIGNOFF FAIL on record at all four (the trees moved power, endpoints and the top's area), and at the top on hclk's missing tree (fixed in 8006fc5); skew 173.7 ps (the top's leaf clock nets on M2 and M3), insertion 525.7 ps; power slice 17.79 mW, top 112.4 mW
     - slice 3,232.5, top 6,164.0

   * - `signoff_run19 <signoff_run19.rst>`_
     - make signoff from an empty build folder at ba5bf7b (the RTL mends), slice stages started at 24e601c; top built again at 7a1126d after global routing stopped; stopped before the top's sign-off
     - slice +34.2 (sign-off); top +7.1 after global route (flow)
     - 0 (slice sign-off)
     - slice +6.8; top +45.0 after global route (flow)
     - first build M6 40, M7 96 (GRT-0116); second build 0
     - slice SIGNOFF FAIL on clocks (61.3 ps of clock slew at TT against 60 ps) and on the bench of ba5bf7b (admission run of the old rule)
     - slice 3,232.5, top 5,808.9 (tree stage)

   * - `slice_gate_size <slice_gate_size.rst>`_
     - signoff_run19's placed slice with one gate size step for every five flops: tree, routing, final stage, sign-off's clocks and timing checks
     - +24.7 (sign-off)
     - 0
     - +8.5
     - not run
     - clocks passed, 58.8 ps of clock slew at TT on an ICGx1 with five flops; with a step for every four flops (the flow's setting now, a second experiment) 44.0 ps, setup +20.7 ps, hold +6.0 ps, 0 route violations
     - not read

   * - `clock_trees_sixth <clock_trees_sixth.rst>`_
     - copies of signoff_run20's routed top (59f652d, before the repair after routing): the clock at global route against the routed extraction, and two fixes at global route (balancing cells off the late groups; the upper clock nets routed again)
     - top -3.4 (global route, flow's measure); +4.3 with both fixes
     - not read
     - top +45.0 (global route); +37.0 and +32.6 with the fixes
     - not read
     - skew over every level 117.4 ps at global route, 122.7 ps routed (trim undone, flow's extraction); 97.0 and 101.7 ps at global route with the fixes, 122.7 ps projected routed for the first; cause: four upper BUFx12 nets with far-end edges of 120 to 158 ps
     - not read

   * - `signoff_run20 <signoff_run20.rst>`_
     - make signoff from an empty build folder at 59f652d (resumed at 8cdc9db from top_final); stopped in the top's repair after routing; the top signed off by hand before the repair
     - slice +24.5, 960 MHz +10.2 (sign-off); top -10.4 (sign-off, 7 endpoints), flat -6.82
     - top -53.6 (sign-off)
     - slice +5.9, 960 MHz +5.5; top +23.1 (flow)
     - 0
     - slice SIGNOFF PASS at both revisions; top: 0 router violations, sign-off FAIL on slack (merge FIFO slot gate enables), clocks (60.7 ps slew at TT) and record (setup slack, wire length); the repair's incremental routing did not converge in four runs; skew over every level 118.4 ps, insertion 445.7 ps
     - slice 3,223.2, top 6,116.9

   * - `signoff_run21 <signoff_run21.rst>`_
     - make signoff from an empty build folder in three invocations (top tree without dummy loads from d302893, tb/run.sh back as locked at a6d5cab); cut off by a machine shutdown in the top's detailed routing
     - slice 960 MHz +11.1 (sign-off); top -18.9 (global route, flow, 1 endpoint: u_dispatch.ready_q from m_axis_result_tready)
     - not read
     - slice 960 MHz +5.5 (sign-off), +4.6 (slice final, flow)
     - top 0
     - slice SIGNOFF PASS at both revisions (record passed at 960 MHz); first invocation stopped in top_cts on DPL-0036 (a dummy load between the lookup macros), second on sign-off's lock of tb/run.sh; top detailed routing at 70% of its first pass (1,181 violations) when the machine stopped
     - slice 3,223.2

   * - `signoff_run22 <signoff_run22.rst>`_
     - make signoff from an empty build folder, every stage once (slice at e0e5561, top at f9f73fb: useful skew at global route)
     - slice +20.7, 960 MHz +11.1 (sign-off); top +5.6 (sign-off), flat +0.63
     - top 0 (sign-off)
     - slice +6.0, 960 MHz +5.5; top +21.7 (sign-off), flat +9.39
     - 0
     - slice SIGNOFF PASS at both revisions; top 0 router violations, repair after routing by Vt swaps alone; top SIGNOFF FAIL on clocks (99.7 ps clock slew at TT on one leaf net of four registers over 77 um) and record (wire length); skew over every level 114.8 ps, insertion 458.1 ps
     - slice 3,223.2, top 6,065.0

   * - `signoff_run23 <signoff_run23.rst>`_
     - make signoff in a copy of signoff_run22's build folder (top again from synthesis at cfb0e26 with the leaf split; top_final and the ECO stages at df76796)
     - slice +20.7, 960 MHz +11.1 (sign-off); top -17.5 (sign-off), flat -27.19; top 960 MHz -49.1 (sign-off), flat -59.10
     - top -17.5 (sign-off)
     - slice +6.0, 960 MHz +5.5; top +20.1 (sign-off), flat +9.38
     - 0
     - slice SIGNOFF PASS at both revisions; top clock slew at TT 53.5 ps (met); top SIGNOFF FAIL on slack (u_dispatch.ready_q) and record at both revisions; routing and LVS pass at 960 MHz; skew over every level 116.8 ps; the repair run again without pin swaps (9c9e420) read -45.2 ps at sign-off
     - slice 3,223.2, top 6,028.5

   * - `signoff_run25 <signoff_run25.rst>`_
     - make signoff from an empty build folder at c4bce68 (m_axis_result_tready registered on its own); ended with the working session in the top's 960 MHz round, build folder lost with the machine
     - slice +20.7, 960 MHz +11.1 (sign-off); top +7.2 (sign-off), flat +10.43
     - top 0 (sign-off)
     - slice +6.0, 960 MHz +5.5; top +21.8 (sign-off), flat +9.39
     - 0
     - slice SIGNOFF PASS at both revisions; top 0 router violations, no repair after routing; top SIGNOFF FAIL at 920 MHz on record alone (wire length 4.8% under release 1.0's); result_ready_q +125.8 ps; skew over every level 128.4 ps, insertion 455.7 ps; 960 MHz not finished
     - slice 3,223.2, top 6,043.0

   * - `signoff_run26 <signoff_run26.rst>`_
     - make signoff from an empty build folder at 4338699 (RTL, constraints and flow of c4bce68), every stage once, 232 minutes; then each top signed off again with --record, and each configuration with --release; all four pass
     - slice +24.5, 960 MHz +10.2 (sign-off); top +8.6, 960 MHz +10.3 (sign-off); flat +12.71 and +12.56
     - 0 (sign-off)
     - slice +5.9, 960 MHz +5.5; top +17.2 at both (sign-off), flat +9.42
     - 0
     - slice SIGNOFF PASS at both revisions; top stages fail only record (release 1.0's figures), SIGNOFF PASS with --record at both; 0 DRC, 0 router violations; no repair after routing; 960 MHz round 10 cells at the top, 13 in the slice; result_ready_q +142.2 and +117.4; skew over every level 123.2 ps, insertion 443.5 ps
     - slice 3,223.2, top 6,054.3

   * - `eco_pin_swap <eco_pin_swap.rst>`_
     - the opens and shorts of signoff_run22's 960 MHz top: repair_timing's pin swaps, and the round's check of them
     - not timed
     - not timed
     - not timed
     - not run
     - the round's check finds the 6 shorts that sign-off found; in signoff_run23 the rerouted pins routed clean, but their estimate read 31 to 61 ps too much setup
     - not measured

   * - `top_leaf_split <top_leaf_split.rst>`_
     - signoff_run22's placed top, tree stage with leaf buffers split where their registers spread over 40 um
     - +9.0 (tree stage, flow)
     - 0
     - +40.8
     - not run
     - 5 leaf buffer copies at 2 buffers; spread of late arrivals 23.8 ps against 20.1 ps; not routed
     - 5,778.5

   * - `top_gate_size <top_gate_size.rst>`_
     - signoff_run20's placed top, tree stage with one gate size step for every four flops
     - +8.6 (tree stage, flow)
     - 0
     - +40.4
     - not run
     - largest clock pin slew on the estimate 69.3 ps against 90.8 ps, pins over 55 ps 37 against 2,764; not routed
     - 5,804.7

Runs that decided something without a layout: `rtl_result_stall_crossing <rtl_result_stall_crossing.rst>`_ (the two faults of the top's RTL mended in ba5bf7b, and the bench runs that show them), `rtl_scan_assertions <rtl_scan_assertions.rst>`_ (the simulation assertions stopped in scan shift, f26c849, and the bench's scan_shift run), `rtl_ready_retime <rtl_ready_retime.rst>`_ (m_axis_result_tready registered on its own in the dispatcher, c4bce68, and its equivalence proof), `mutants_part_select <mutants_part_select.rst>`_ (the bench through the Yosys path) `placement_check <placement_check.rst>`_ (the placement of random dictionaries), `tests_mutants <tests_mutants.rst>`_ (the bench against the mutant survivors, and two timing dependencies) and `top_drc_via_clash <top_drc_via_clash.rst>`_ (the M6 bends made by the GDS merge) and `view_flat_difference <view_flat_difference.rst>`_ (the slice views against flat timing at every slice pin group).
