clock_trees_sixth: the top's clock judged at global route
=========================================================

The top clocks 6,307 of its own sinks in 677 groups (a group is the sinks of one driver, as
flow/scripts/clock_groups.tcl counts them) and the four slices through their clk pins. Its tree is balanced at
the tree stage on the placement estimate, with M6 and M7 for every clock net. This experiment measured, on copies
of signoff_run20's top (commit 59f652d, the build before its repair after routing), how far the global route
already shows what detailed routing does to that balance, found the cause group by group, and tried two fixes
after global routing. Every figure is a late (or early) arrival of clk at SS with the 5% derates, timed in the
flow's own way (ORFS load.tcl, the stage's SDC, cts_balance.tcl's group finder), 3 threads. The routed reference
is the flow's extraction of 6_final with the clock trim's 168 SLVT swaps undone, not sign-off's extraction, and
the figure over every level takes the slices' flops as the slice pin's arrival plus the view's spread from it.
The scripts are in runs/clock_trees_sixth/ (run.sh and start.sh take EXPERIMENT_DIR, the folder with the
copies); they were kept as run, with their paths made relative afterwards, and were not run again after that.

The global route shows the tail
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - estimate
     - global route
     - routed, trim undone
     - routed, as built
   * - the top's own sinks
     - 389.4 to 409.5
     - 398.4 to 457.0
     - 379.7 to 450.0
     - 379.7 to 445.7
   * - the top's earliest early arrival
     - 335.0
     - 345.4
     - 327.3
     - 327.3
   * - slice flops
     - 383.6 to 413.1
     - 396.2 to 428.1
     - 409.7 to 443.2
     - 409.7 to 443.2
   * - insertion over every level
     - 413.1
     - 457.0
     - 450.0
     - 445.7
   * - skew over every level
     - 84.4
     - 117.4
     - 122.7
     - 118.4

Over the 677 groups the global route's means correlate with the routed ones at 0.852, the estimate's at 0.479,
and 23 of the 30 latest routed groups are among the global route's 30 latest. The lookup unit's groups come
+23.2 ps after their estimate at global route and +15.1 ps routed; in this build its tail ends at 450.0 ps, not
at signoff_run18's 525.7 ps. Three limits remain. The global route reads the top's groups 12.6 ps later than
routing but the slice pins about 13 ps earlier, so it misjudges the top against the slices by about 26 ps. It
predicts only the routing that follows its own guides: a second global route of the same netlist moved the
median by +14 ps and correlated at 0.589. It does not show the routed early tail, the dispatcher's slot gates of
slice 2 (327.3 ps early routed, 345.4 ps at global route), which set the routed skew with the latest group.

The cause is in the upper tree
------------------------------

The leaf nets lie 97% on M2 and M3 at global route and 96% routed, as in signoff_run18, but they are short (9 um
on average) and add about half a picosecond. Every late group hangs on one of four depth-7 or depth-8 nets of the
tree builder, each a BUFx12 driving 6 to 18 buffers over 160 to 232 um (clknet_3_0_0_clk, clknet_2_0_0_clk_regs,
clknet_3_6_0_clk, clknet_3_2_0_clk). At their far loads the edge is 120 to 158 ps at global route and 90 to
158 ps routed, against 72 to 87 ps on the estimate. On the lookup unit's path the wire of clknet_3_0_0_clk to
clkbuf_leaf_43_clk takes 46.1 ps at global route and 48.2 ps routed against 9.2 ps estimated, and the BUFx12 fed
by that edge takes 11 ps more, so the stage loses 48 ps (51 ps routed). 19% of the wire of the nets that drive
only buffers lies on M4 and M5 at global route (21% routed), although M6 and M7 are the clock layers, and routing
follows those layers net by net.

Fixes tried at global route
---------------------------

grt_balance.tcl takes off the late groups' balancing cells (BUFx6f, about 16.5 ps each) in front of their gates,
for every group more than 5 ps after the slices' latest flop, and routes the changed nets incrementally.
clock_layers.tcl routes the 36 upper nets with 5 um or more below M6 again, by moving each driver one routing
cell inside an incremental pass (taking a pin off and putting it back, an SLVT swap and back, or a move by one
site routed nothing, and narrowing the signal layers stopped on GRT-0232).

.. list-table::
   :header-rows: 1

   * - figure at global route
     - before
     - balancing cells off
     - upper nets again, then balancing cells off
   * - the top's own sinks (ps)
     - 398.4 to 457.0
     - 398.4 to 436.6
     - 386.9 to 435.4
   * - skew over every level (ps)
     - 117.4
     - 97.0
     - 101.7
   * - func setup at SS, hold at FF (ps, flow's measure)
     - -3.4, +45.0
     - -3.3, +37.0
     - +4.3, +32.6
   * - cells changed
     -
     - 21 BUFx6f removed in front of 16 groups
     - 36 drivers moved 0.57 um, 1 BUFx6f removed

Neither fix was routed in detail. Carried sink by sink onto the routed arrivals (a projection), the first leaves
the routed skew at 122.7 ps: the latest routed group (u_merge, 448.6 ps) reads 14.5 ps earlier at global route
and is untouched, and the early tail cannot be seen there. The second still leaves 654.9 of 1,168.5 um below M6
and has no routed figure. Neither was followed by a timing repair, and the endpoints that lost hold were not read.

Next
----

The fix at the cause is at the tree stage: split or repeat the upper nets whose far-end edge exceeds a limit set
from this routed build, then balance on the estimate as now. It has not been tried. Judging the top against the
slices at global route would be wrong by about 26 ps, so the alignment stays on the estimate. The early tail
needs the trim after routing (flow/scripts/clock_trim.tcl) to slow the earliest groups too, since it now only
speeds up late ones. hclk, power, area and the shift mode's setup were not read in this experiment.
