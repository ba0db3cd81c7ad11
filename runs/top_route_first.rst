top_route_first: first top run past the tree, stopped in global routing
========================================================================

The top was synthesized and placed against the routed slice's views (written from the slice's 6_final.odb with
sign-off's extracted parasitics of each corner), and taken through the tree stage and into global routing with
`make -f flow/top.mk top-layout` at 8 threads.

Tree stage
----------

The slice's routed views put its clock tree path at 235.8 to 277.2 ps, about 40 ps more than the tree-stage views
of top_cts_trial, so the top's register tree was lengthened by two BUFx4 more to meet the slices' flops. The group
balancing of the first attempt, with the buffers in front of each group's driver, overshot: a clock gate that
drives flops on its own output and on its subtree was delayed once as a group and again through its subtree.

.. code-block:: text

   top_cts: round 0, late arrivals 292.8 to 472.3 ps, target 464.4 ps, 590 groups delayed
   top_cts: round 1, late arrivals 418.1 to 534.5 ps, target 464.4 ps, 141 groups delayed
   top_cts: slice latency 235.8 to 277.2 ps, mean taken as 256.5 ps
   top_cts: round 0, top sinks 470.9 ps, slice flops 513.4 ps, difference 42.6 ps

.. list-table::
   :header-rows: 1

   * - figure, after the tree and its repair (placement parasitics, top's sinks)
     - top_cts_trial, trial 4
     - this run
   * - insertion delay at SS (ps)
     - 502.6
     - 582.5
   * - skew at SS (ps)
     - 96.3
     - 147.0
   * - late arrivals at SS (ps)
     - 463.8 to 502.6
     - 501.1 to 582.5
   * - worst setup slack at SS, hold at FF (ps)
     - +16.7, +6.0
     - +12.7, +8.8
   * - hold buffers
     - 1,704
     - 1,834

The balancing cells now go between a group's driver and the group's own sinks, and each is counted as 30 ps so
that a group comes up to the target from below in several rounds (flow/scripts/cts_balance.tcl, place "sinks").
Run again on the same placement, it converged from below but left the same latest sinks:

.. code-block:: text

   top_cts: round 1, late arrivals 409.3 to 534.5 ps, target 464.4 ps, 347 groups delayed
   top_cts: round 4, late arrivals 448.2 to 534.5 ps, target 464.4 ps, 0 groups delayed
   clk insertion slow           582.5 ps latest late
   clk skew slow                147.0 ps latest late less earliest early

So the outliers are not groups delayed by too many cells but groups delayed by one: next to the sinks, a BUFx2
drives a whole leaf group or a macro's 25 fF clock pin, and that single cell adds some 60 ps. The sink-side
cell must be sized to its load (a BUFx12 there, with BUFx2 cells in front of it), which was not tried.

Global routing
--------------

Global routing did not converge. After thirty extra iterations, and a second thirty with the clock nets' rules
dropped, 16,154 units of overflow remained, 84% of them horizontal:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_regs
   [INFO GRT-0102] Start extra iteration 10/30

.. list-table::
   :header-rows: 1

   * - region
     - overflow
   * - macro row and the spine below it (y under 88 um)
     - 6,029
   * - band between the macros and the slices (7.8 um)
     - 1,410
   * - over the slices, where only M7 (vertical) is free
     - 8,715

The slices close M1 to M6 over their whole area and the top's only other layer, M7, runs vertically, so a slice
offers no horizontal track. The lookup macros close M1 to M4, so over the macro row only M6 runs horizontally. The
nets that run along the die (the 384-bit bucket and value return to four slices, the dictionary write data and
the result paths) have the 7.8 um band and M6 over the macros for their horizontal runs, and the router spilled
the rest over the slices at zero capacity. The run was stopped there; detailed routing was not started.

The floorplan needs more horizontal room between the macros and the slices. A placement with the band widened
from 6 to 26 um (the spine 20 um taller, the die 381.0 x 223.0 um) was taken to global routing to judge the fix;
its result is in top_floorplan_band.
