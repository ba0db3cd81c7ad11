signoff_run23: the top laid out again with wide leaf buffers split (clock slew met, setup at ready_q missed)
==========================================================================================================

``make signoff`` (SIGNOFF_CORES=14, SIGNOFF_MEMORY_GB=44) started at 20:19 at commit cfb0e26, in a build folder
that was a copy of signoff_run22's, on the same machine (15 cores, 47 GB). The stage runner reruns a stage whose
inputs changed in content. The slice's repair stage (slice_final) reads flow/scripts, which 738ed53 had changed, so
it ran again, found no repair needed and gave views equal byte for byte to signoff_run22's; the slice's later stages
and the 960 MHz slice ran again with the same results. The top reran from synthesis, because its configuration
(flow/malaga_dje/config.mk, DJE_TOP_LEAF_SPAN) had changed. The checkout took commits 0c7a716 and df76796 (the ECO
round's rerouting of cells whose pins move to other nets, runs/eco_pin_swap.rst) at 21:17, before top_final and the
ECO stages were judged: the top's stages through routing are at cfb0e26, top_final and every ECO stage of the top at
df76796.

The slice
---------

As in signoff_run22: SIGNOFF PASS at 920 MHz (setup +20.7 ps, hold +6.0 ps at FF, clock slew at TT 44.0 ps,
17.65 mW, IR 0.437%) and at 960 MHz (setup +11.1 ps, hold +5.5 ps, 18.17 mW, IR 0.455%), record passed at both.

The top through routing
-----------------------

top_place took 8 minutes and top_cts 6. The tree stage split two leaf buffers whose registers spread over 40 um
into 5 copies (top_cts: "5 leaf buffer copies"), as in runs/top_leaf_split.rst. At global route the repair left
setup at -22.0 ps on u_dispatch.ready_q from m_axis_result_tready (signoff_run22: -18.9 ps), and the useful-skew
step put no cell there: with one, hold at the register would have been 43.8 ps, under the flow's 45 ps. Detailed
routing ended with 0 violations; top_route took 58 minutes.

The repair after routing
------------------------

Sign-off's timing of the routed top read setup -14.1 ps at SS (-27.6 ps with flat timing's budgets), so the repair
ran. The round of Vt swaps alone (now with -skip_pin_swap) swapped one cell and left -14.1 ps, and failed. The whole
round then swapped the inputs of one gate on the path (RSZ-0043): its own timing read +13.4 ps, it rerouted the 2 nets
of that cell (0 router violations, 542 check markers, all as on the start database), and the round passed.
top_final took 38 minutes.

Sign-off of the top at 920 MHz
------------------------------

**SIGNOFF FAIL**, 28 checks passed, slack and record failed.

- slack: setup -17.5 ps at SS, u_dispatch.ready_q from m_axis_result_tready, 1 of 17,271 endpoints; hold +20.1 ps
  at FF. From the east port the path passes an inverter and five OR5 stages, with two buffer stages (BUFx10,
  BUFx12f) of 83 ps each, mostly wire, after the second OR5. The round's +13.4 ps came from the pin swap, timed
  on an estimate of the two rerouted nets; routed, the path was 3.4 ps worse than before the round.
- clocks: passed. Clock slew at TT 53.5 ps at most (signoff_run22: 99.7 ps), port skew 35.4 ps at SS.
- record: setup (above), cell area 6,028.5 um2 against 6,164 um2 and wire 692,449 um against 727,320 um, both
  recorded from release 1.0.
- Passed: routing (0 opens, 0 shorts), DRC, LVS, parasitics, electrical, IR 0.423%, power 111.56 mW, crossings,
  equiv, rtl, bench, gatesim, mutants and the rest.

The project's checks at 920 MHz: flat timing fails (setup -27.19 ps on the same endpoint, hold +9.38 ps at FF);
insertion 461.6 ps (met) and skew 116.8 ps over every level (not met); the scan shift passes through every chain;
SLVT 1.37%; the floorplan check passes; the 920 MHz hand-off views were built.

960 MHz
-------

The slice's round and sign-off are as in signoff_run22. The top's round (eco_top, 68 minutes, three runs of the
round) started from -41.7 ps, swapped Vt, repeated the two long wires of the ready_q path (wire_repeat0 and 1) and
swapped the pins of 5 cells, whose 4 further nets it rerouted (eco_rewired). Its own timing read +12.4 ps; its
third run's check found 0 new markers.

Sign-off of the 960 MHz top: **SIGNOFF FAIL**, 29 checks passed, slack and record failed. Routing, LVS and parasitics
pass, so the opens and shorts of signoff_run22 are gone; clocks pass (53.5 ps). Setup -49.1 ps at SS on
u_dispatch.ready_q from m_axis_result_tready; hold +20.1 ps; 114.71 mW, IR 0.440%. The touched count passes (11
cells, 0.03%), the scan shift passes through every chain, SLVT 1.40%. Flat timing at 960 MHz: setup -59.10 ps (1
endpoint), hold +9.38 ps; skew 116.8 ps.

The repair after routing again, without pin swaps (9c9e420)
-------------------------------------------------------------

In a copy of signoff_run23's build folder, at commit 9c9e420, the routed top's 6_final was put back from 6_route
(the database before the repair) and ``make -f flow/top.mk top-repair-if-needed NUM_CORES=8`` ran by hand. The
round of swaps alone failed as before (-14.1 ps). The whole round, with no pin swap, repeated the two long wires of
the path (wire_repeat0 after place17951, wire_repeat1 between place12000 and place11999) and read +13.4 ps; it
routed 10 nets clean in its third run (0 new markers). Sign-off of that top (``signoff run
signoff/malaga_dje.toml -j 10``, stopped after its slack check, so no verdict) read setup -45.2 ps at SS on the
same endpoint: the path arrives 26 ps later than without the repeaters. wire_repeat1 sits on a wire that place11999
already repeats, and the round's estimate of the new nets read that as a gain. This database is not the one of the
figures above, and the top's flow at 9c9e420 is therefore no better on this path than at df76796.

What it shows
-------------

- The leaf split mends the clock slew at TT at the top (53.5 ps against 99.7 ps).
- The ECO round's new rerouting of moved pins leaves no open or short (routing and LVS pass at both revisions).
- The round's timing of a rerouted net rests on an estimate that read 31 ps too much at 920 MHz and 61 ps too much
  at 960 MHz on this path, and 59 ps too much for the repeaters of the run without pin swaps. Since 9c9e420 the
  top's round swaps no pins; its repeaters are still judged on the estimate.
- The one failing endpoint is u_dispatch.ready_q, whose input m_axis_result_tready enters at the start of a chain
  of five OR5 gates, with a die-wide wire inside it; signoff_run22 met it at 920 MHz only with one useful-skew cell, which the hold
  margin refused here.
