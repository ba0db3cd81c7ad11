signoff_run13: the third whole make signoff, at one commit
==========================================================

`make signoff` (scripts/signoff.sh on scripts/signoff_stages.toml, 15 cores, 48 GB) ran from an empty build folder
in a checkout of its own at commit b05d00a, from 20:04 to 00:09 (245 minutes), without a stop or a resume. New
against signoff_run12 (commit dbd4089): the top's 40% slew margin is kept to the repair after global routing, and
placement and the tree are back at 20% (commit 6e7ed8b); the pending row of the port skew of clk was removed
ahead of the run, since the run was to settle it.

Stages
------

.. list-table:: Stages, minutes and threads (from 20:04; 245 minutes to the last stage)
   :header-rows: 1

   * - stage
     - result
     - minutes
     - threads
   * - slice_synth, slice_floorplan, slice_place, slice_cts
     - passed
     - 0.6, 0.4, 1.7, 1.9
     - 8
   * - slice_route, slice_final
     - passed, 0 router violations, no repair needed
     - 71.8, 2.1
     - 8
   * - slice_parasitics, slice_views
     - passed
     - 1.6, 0.7
     - 2
   * - slice_signoff
     - SIGNOFF PASS
     - 12.4
     - 4
   * - eco_slice, eco_slice_parasitics, eco_slice_views, eco_slice_signoff
     - passed; SIGNOFF PASS
     - 4.6, 1.5, 0.8, 12.3
     - 4, 2, 2, 4
   * - top_synth, top_floorplan, top_place, top_cts
     - passed
     - 0.5, 0.6, 6.7, 5.8
     - 8
   * - top_route
     - passed, 0 router violations
     - 92.2
     - 8
   * - top_final
     - passed, no repair needed by the flow's final report (setup +13.3 ps, hold +11.5 ps)
     - 7.3
     - 8
   * - top_signoff
     - SIGNOFF FAIL (slack, record)
     - 22.2
     - 10
   * - reset_sim, reset_selftest, scan_selftest, slvt_selftest, flat_selftest, floorplan_selftest,
       eco_touched_selftest
     - passed (each self-test fails its damaged input)
     - 0.1 to 1.2
     - 1
   * - scan_shift, slvt_share, floorplan
     - passed
     - 20.3, 0.0, 0.0
     - 1
   * - flat_timing
     - FAILED (flat setup -17.31 ps)
     - 2.1
     - 4
   * - clock_tree
     - FAILED (skew 149.4 ps)
     - 1.4
     - 1
   * - handoff_920
     - passed
     - 2.7
     - 2
   * - eco_top_start_parasitics
     - passed
     - 3.4
     - 2
   * - eco_top
     - FAILED: setup -40.1 ps at 1041.7 ps after the round, 2 check markers that keep-outs did not remove
     - 25.0
     - 4
   * - eco_top_signoff, eco_touched, handoff_960
     - not run (they need eco_top)
     - 
     - 

The slice's databases and figures are those of signoff_run12 (the slice's inputs did not change, and its stages
repeat exactly at 8 threads). The memory plan held: the ECO's 26 GB check no longer ran beside the top's sign-off.

The top at 920 MHz
------------------

::

   PASS  clocks       16 of 16 items passed
         port_skew/func/SS/clk 0.028599 ns (at most 0.054345), u_cdc.u_request_sync.q$_SDFF_PN0_/CLK at 0.4575, mean 0.4861; 0 of 669 port registers over
   FAIL  slack        41 of 42 items passed
         fail setup/func/SS: -0.003199 ns (at least 0), s_axis_dict_tvalid to u_dict_load.u_beat_gate.u_icg_copy1/ENA; 1 of 16734 endpoints miss
   FAIL  record       17 of 18 items passed
         fail setup_slack_ns: -0.003199, recorded as 0.031469 (within 0.0217)
   SIGNOFF FAIL malaga_dje (not signed off): 28 passed; failed: slack, record

The port skew of clk is back to 28.6 ps (64.7 ps in signoff_run12, 28.5 ps in signoff_run10): with placement at
the 20% slew margin (422 buffers inserted by placement's repair, against 1,193 at 40%), the register sinks spread
69.3 ps once routed (483.3 to 552.6 ps) against 99.6 ps. The change of 6e7ed8b did what it was made for.

The tree itself came out slower. The tree builder's latest branch was at 523.9 ps and the balancing target at
515.1 ps (509.8 and 460.8 ps in signoff_run12, 454.6 and 434.5 ps in signoff_run10), so the balancing delayed the
early groups further, and the top's registers sit at a mean of 519.5 ps late at SS. That moved sign-off's port
budgets, which count from the register nearest the mean arrival (here u_dispatch.g_slice[3].g_slot[5].entry[2] at
519.0 ps). The one failing path:

::

   u_dispatch.g_slice[3].g_slot[5].entry[2]$_DFF_P_/CLK          519.0  (reference of the budget)
   input external delay (55%)                            597.8   1116.8
   s_axis_dict_tvalid, hold32452, hold32389, hold20298 (BUFx6f)    1169.5   (three hold buffers, 48 ps)
   input367, _20842_ NAND2x2, rebuffer20813, _20843_ CKINVDCx16, rebuffer20817 BUFx10   1367.1
   u_dict_load.u_beat_gate.u_icg_copy1/ENA              arrival 1367.1
   u_dict_load.u_beat_gate.u_icg_copy1/CLK              1437.1 (350.2 ps after the edge), -30 uncertainty, -43.2 setup
   slack                                                 -3.2 ps

The enable of the beat gate's seven copies is captured at the gate's clock pin, 169 ps before the reference
register, and its ICG takes 43 ps of setup. The input's shared net, ahead of its fan-out, carries three hold
buffers that the tree stage's hold repair (45 ps margin) put there for the late registers among its loads. The
flow's final report, in the flow's own mode and on the flow's extraction, gave +13.3 ps, so top-final did not run
the repair; sign-off's timing of the same database gave -3.2 ps. The gap between the two readings on this path
was not traced in this run.

Flat timing over every level fails on the same gate (-17.31 ps on the enables of copies 1, 2 and 4), for the
reason recorded in runs/eco_top_fourth.rst: flat timing counts the budgets from a later register. Hold in flat
timing passes (+7.35 ps).

The top at 960 MHz
------------------

The round (at this commit, without the pass of runs/eco_top_fourth.rst) started from setup -42.3 ps on 12
endpoints at 1041.7 ps: the beat gate's enables again. Threshold swaps, resizing and buffering took it to -40.1 ps
on 6 endpoints and could go no further: the path's cells are SLVT, and the three hold buffers are not the round's
to remove. Its routing of 6 nets ended with 0 router violations, and its check found 2 new markers; the second run
put keep-outs there and its check found 2 markers at the same places, so the round stopped, as it is written to
("every marker already had a keep-out, so another run would end the same"). No ECO top was written, so its
sign-off, touched count and hand-off did not run.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - signoff_run13
     - signoff_run12
   * - reset simulation, self-tests
     - pass
     - pass
   * - scan shift, every chain of both levels
     - pass (slice 4 chains, top 8 chains)
     - pass
   * - SLVT share (limit 20%)
     - slice 1.38%, top 1.69%
     - slice 1.38%, top 1.75%
   * - floorplan figures
     - pass
     - pass
   * - flat timing (setup at SS, hold at FF)
     - -17.31 ps (3 endpoints), +7.35 ps
     - +3.30 ps, +7.35 ps
   * - insertion, skew over every level
     - 569.8 ps (met), 149.4 ps (not met)
     - 549.0 ps, 161.6 ps

Arrivals of clk by level at SS (scripts/clock_tree_figures.py):

::

   level       sinks  hclk sinks  late min   mean      max  early min
   malaga_dje   6309         244     483.3  519.5    552.6      420.4
   u_slice0     4453           0     531.8  546.4    566.8      457.2
   u_slice1     4453           0     534.8  549.4    569.8      459.8
   u_slice2     4453           0     518.7  533.3    553.7      447.2
   u_slice3     4453           0     520.7  535.3    555.7      448.8

Figures of the top
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_run13
     - signoff_run12
   * - setup at SS, hold at FF (sign-off)
     - -3.2 ps, +14.2 ps
     - +31.5 ps, +10.9 ps
   * - port skew of clk at SS
     - 28.6 ps
     - 64.7 ps
   * - standard cell area
     - 6,345.0 um2
     - 6,465.9 um2
   * - logic cells, hold buffers
     - 45,855, 9,986
     - 47,015, 10,505
   * - wire length
     - 731,615 um
     - 733,698 um
   * - power (TT, workload)
     - 101.02 mW
     - 101.08 mW
   * - IR drop VDD, VSS
     - 0.445%, 0.340%
     - 0.52%, 0.44%

What it decided
---------------

Placement at 20% fixed the port skew. The top's 920 MHz closure now fails on one path class, the beat gate's
enable from s_axis_dict_tvalid, which is also the whole of the flat-timing miss and of the 960 MHz ECO's miss.
Its parts are measured: 169 ps between the budget's reference register and the gate's clock pin, 43 ps of ICG
setup, and 48 ps of hold buffers on the input's shared net. The hold buffers are the part that the flow put
there and can keep off: a hold repair that leaves the shared net of a port to its branches, or a margin aimed at
the paths that lose hold once routed instead of every endpoint, and a repair decision on sign-off's timing rather
than the flow's final report. None of these has been run. The top's figures of this run were recorded
(runs/signoff.csv) after it.
