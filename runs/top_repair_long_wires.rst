top_repair_long_wires: a repeater on the beat gate's long enable wire
======================================================================

The fourth attempt on flat timing over every level (class 2, timing across the hierarchy). Run by hand on a copy of
signoff_run14's top before its repair after routing (6_route.odb of that run, with the sign-off parasitics that
top-repair-timing had extracted from it), with the scripts of main after 0535cd6 plus this change:
``make -f flow/top.mk top-repair NUM_CORES=6``, then ``signoff run signoff/malaga_dje.toml --only parasitics,slack
-j 4`` and ``make check-flat-timing FLAT_JOBS=4`` on the repaired database, with signoff_run14's slice sign-off
folder.

Cause
-----

In signoff_run14 the repaired top passed sign-off (setup +23.9 ps) but flat timing missed by 1.28 ps at 920 MHz, and
the 960 MHz top by 21.55 ps, on the dictionary load's beat gate copies. The path in flat timing at SS (signoff_run14):

::

   s_axis_dict_tvalid (in)                                   1148.99
   hold_split0/Y (BUFx12f_ASAP7_75t_SL)                      1169.35
   _20842_/Y (NAND2x2_ASAP7_75t_SL)                          1190.60
   rebuffer20813/Y (BUFx12f_ASAP7_75t_SL)        19.30 fF    1217.87
   _20843_/Y (CKINVDCx16_ASAP7_75t_SL)  slew 26.5 24.81 fF   1253.63
   u_dict_load.u_beat_gate.u_icg_copy2/ENA  slew 138.1 ps, wire 44.97 ps   1298.60
   library setup time  -59.76 ps                     slack -1.28 ps

The enable net u_dict_load.accept runs from _20843_ at (294.9, 38.1) um to copy 2 at (228.2, 3.0) um, about 100 um
on the lower metals: sign-off's extraction gives it 20.9 fF and 45 ps of wire, and the 138 ps edge at ENA costs the
clock gate 59.8 ps of setup, against 38 to 40 ps with a sharp edge. At 960 MHz copies 1 and 0 fail behind the same
wire (rebuffer31385 beside copy 2 is fed from it: 81.7 ps through that buffer). The round's timing of the new buffers
was +3.8 ps; repair_timing's own rebuffering (the signoff_run14 probe) found no move, because it estimates the wire
from the placement.

Fix
---

``eco_repeat_long_wires`` in eco/eco_steps.tcl, called by the round (eco/top_round.tcl) after the hold stems are
split, against the budgets over every level and again against sign-off's: for each endpoint under the setup margin,
each net on its data path with more than 20 ps of wire from its driver to the path's load gets a BUFx12f (SLVT)
halfway between the two, and the net's loads nearer that load than the driver move to it. The new nets are timed on
the placement's estimate and every other net on sign-off's extraction, until the round routes and the check extracts
them. The paths are read before the first edit: a pin's arrival, read after find_timing_paths, leaves the path ends
stale, and the first version of the step crashed on them. The names of the new cells, and of hold_split cells, now
skip names that an earlier call or round has used.

Result
------

::

   eco: with the budgets of clk from the mean over every level: setup -15.5 ps (3 endpoints under 0, tns -44.2 ps)
   eco: hold_split0 (BUFx6f_ASAP7_75t_SL) drives _20842_/B from s_axis_dict_tvalid ahead of the hold buffers from hold20298
   eco: after the loads were taken off hold buffers, budgets of clk from the mean over every level: setup 3.6 ps
   eco: wire_repeat0 (BUFx12f_ASAP7_75t_SL) repeats net20784 after 25.1 ps of wire from rebuffer20813/Y, driving 2 of its loads
   eco: wire_repeat1 (BUFx12f_ASAP7_75t_SL) repeats u_dict_load.accept after 45.2 ps of wire from _20843_/Y, driving 2 of its loads
   eco: after the long wires were repeated, budgets of clk from the mean over every level: setup 25.4 ps
   eco: after the edits, func: setup 30.0 ps, hold 12.4 ps; shift: hold 13.3 ps
   eco: legalizing 3 cells, 45900 locked
   eco: detailed route, 9 nets; the router ended with 0 violations
   eco: check_drc: 537 markers, 537 of them as on the start database, 0 new

The round added three cells and swapped none; it routed clean in its first run. In flat timing the path now reads
(SS): _20843_/Y 1254.93, wire_repeat1/Y 1284.57, copy 2 ENA 1291.32 with a 26.2 ps edge, setup 50.7 ps, slack
+15.07 ps.

.. list-table:: Before and after, signoff_run14's top at 920 MHz
   :header-rows: 1

   * - figure
     - repaired in signoff_run14
     - repaired with the repeaters (this run)
   * - sign-off setup at SS (parasitics, slack)
     - +23.9 ps
     - +30.0 ps
   * - sign-off hold at FF
     - +12.9 ps
     - +12.9 ps
   * - flat timing, func SS setup / FF hold
     - -1.28 ps (2 endpoints) / +7.33 ps
     - +15.07 ps / +7.33 ps (PASS)
   * - cells added by the repair
     - 1 (hold_split0, resized to BUFx12f by the round's resizing step, which gained 0.2 ps)
     - 3 (hold_split0, wire_repeat0, wire_repeat1)

Only sign-off's parasitics and slack checks ran on this copy; DRC, LVS, the clocks and the rest were not run on it.
No whole run has used the step yet.

The 960 MHz round on the repaired top
-------------------------------------

Then, on the same copy: ``make -f eco/eco.mk ECO_THREADS=6 eco-top-start-parasitics eco-top`` (with signoff_run14's
960 MHz slice and its views), ``signoff run signoff/malaga_dje_eco.toml --only parasitics,slack -j 6``, ``make -f
eco/eco.mk eco-check-flat-timing`` and ``make -f eco/eco.mk eco-touched``.

::

   eco: before the round: setup -15.2 ps (2 endpoints under 0, tns -29.0 ps), hold 12.9 ps (0)
   eco: after the Vt swaps: setup 10.5 ps
   eco: with the budgets of clk from the mean over every level: setup -7.0 ps (3 endpoints under 0, tns -12.1 ps)
   eco: 0 long wires repeated
   eco: after resizing, budgets of clk from the mean over every level: setup -4.6 ps (2 endpoints under 0)
   eco: after the edits, func: setup 10.5 ps, hold 12.9 ps; shift: hold 21.4 ps
   run 1: router 0 violations, check 1 new marker; run 2: 5 new markers; run 3: 0 new (537 as on the start)
   touched_count: swapped 12, replaced 2, touched 14, 0.03% of 45912: PASS

.. list-table:: Before and after at 960 MHz (1041.7 ps)
   :header-rows: 1

   * - figure
     - signoff_run14's 960 MHz top
     - this run
   * - sign-off setup at SS (parasitics, slack)
     - +3.6 ps
     - +10.5 ps
   * - sign-off hold at FF
     - +12.9 ps
     - +12.9 ps
   * - flat timing, func SS setup
     - -21.55 ps (4 endpoints)
     - -12.29 ps (3 endpoints)
   * - touched
     - 14 (0.03%)
     - 14 (0.03%)

Flat timing at 960 MHz still fails, on two kinds of path, neither of which has a long wire now:

- u_merge.issue_history[1] to u_slice0/u_replay.replay_starved, -12.29 ps, the same figure as in signoff_run14 (its
  fourth endpoint there). The top's part of the path is a string of six placement buffers and a wire buffer
  (place17411 to 17416 and wire18348, BUFx2 to BUFx10, 38 to 63 ps each) into the slice's pin replay_enable, and the slice's part a hold buffer of 91 ps
  and a BUFx2 driving 28 loads (124 ps edge). The slice's view is 28 ps more optimistic than flat timing at that pin
  (the pin group table of flat timing), so neither round sees the path fail.
- The beat gate copies 2 and 1, -5.25 and -2.01 ps: the enable's edge is sharp now (26 ps), but the gates are
  clocked about 240 ps before the register that the port budget counts from, and the path from the port to ENA
  (153 ps through six cells, all SLVT) is what is left. The round's resizing found 2.4 ps.

What these call for is not in the round yet: the top's buffer string ahead of replay_enable sized against flat timing
rather than the view, and the beat gate copies placed nearer the dictionary load's port, a placement matter for the
base flow.
