top_route_second: the top in the new floorplan, through the tree and routing
=============================================================================

The top was synthesized, floorplanned and placed in the floorplan of top_floorplan_ratio (die 446.7 x 235.2 um,
band of 38 um over the lookup macros), against the views of the rebuilt slice (slice_route_second, written one
corner a session from its routed database with sign-off's extracted parasitics), and taken through the tree,
routing and GDS with `make -f flow/top.mk top-synth top-floorplan top-place` and `top-layout` at 8 threads.

Placement
---------

.. code-block:: text

   top floorplan: die 446.688 x 235.170 um (ratio 1.90), slice 86.400 x 104.760 um
   worst setup slack   69.0 ps
   utilization         8.9% of the open rows (50541.5 um2)

Tree stage
----------

The early groups were delayed toward the 98th percentile of the top's sinks, and then the new trim step upsized
balancing cells whose groups came out more than 8 ps late:

.. code-block:: text

   top_cts: round 0, late arrivals 289.9 to 554.9 ps, target 504.7 ps, 606 groups delayed
   top_cts: round 4, late arrivals 493.3 to 554.9 ps, target 504.7 ps, 0 groups delayed
   top_cts: trim round 0, latest late arrival 554.9 ps, target 504.7 ps, 170 balancing cells upsized
   top_cts: trim round 2, latest late arrival 554.9 ps, target 504.7 ps, 36 balancing cells upsized
   top_cts: slice latency 225.9 to 275.4 ps, mean taken as 250.7 ps
   top_cts: round 1, top sinks 532.1 ps, slice flops 525.1 ps, difference -7.0 ps

The latest sinks, at 554.9 ps before any balancing, stayed where they were: they are on the tree builder's own
latest branches and have no balancing cell in front of them, so the trim step cannot reach them. The early end
came up from 289.9 to 493.3 ps. With the register tree's extra BUFx4, the stage report gives:

.. list-table::
   :header-rows: 1

   * - figure, after the tree and its repair (placement parasitics, top's own sinks)
     - top_route_first
     - this run
   * - insertion delay at SS (ps)
     - 582.5
     - 575.3
   * - skew at SS (ps)
     - 147.0
     - 127.0
   * - late arrivals at SS (ps)
     - 496.6 to 582.5
     - 514.0 to 575.3
   * - worst setup slack at SS, hold at FF (ps)
     - +12.7, +8.8
     - -6.7, +8.1

Skew is still above the 100 ps target. The next step is to speed up the builder's latest branches (their leaf
buffers and the macro clock feeds), which the balancing procedures do not touch.

Global routing
--------------

Global routing converged with no overflow, in place of 16,154 units in the old floorplan:

.. code-block:: text

   M4             1449675        283001           19.52%             0 /  0 /  0
   M6             1116225        221715           19.86%             0 /  0 /  0
   Total          8582610       1210037           14.10%             0 /  0 /  0

The flow's repair after global routing reported a worst setup slack of -186 ps. The worst paths run from
test_mode and scan_en into the hclk domain's reset synchronizer and snapshot register, under the crossing's
set_max_delay. The flow's SDC leaves test_mode and scan_en free, while sign-off's func mode holds them at 0 and
its shift mode runs at 10 ns, so these paths exist only in the flow. Repair could not fix them and left four
endpoints.

Detailed routing, GDS and sign-off
----------------------------------

Detailed routing took 79.5 minutes at 8 threads (peak 21.4 GB) and ended with no violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15663.
   [INFO DRT-0199]   Number of violations = 2282.
   [INFO DRT-0199]   Number of violations = 1670.
   [INFO DRT-0199]   Number of violations = 66.
   [INFO DRT-0199]   Number of violations = 0.

The GDS (103 MB, with the routed slice merged) was written. The flow's final report, in its own mode with
test_mode and scan_en free, gives -95.6 ps setup at SS (the test-mode paths into hclk above), -13.4 ps hold at
FF, 585.0 ps insertion and 155.8 ps skew of the top's own sinks at SS with extracted parasitics. Its drop
estimate is 2.89% on VDD and 2.92% on VSS, top cells only, above the top's 2% share.

A whole `signoff run signoff/malaga_dje.toml --record` was started on the routed top. When the session ended,
these checks had reported and the deck (drc) and mutants had not:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, bench, coverage, constrained, exceptions, sdc
     - pass
   * - antenna, placement, crossings, grid, equiv, rtl, parasitics, corners, macros, lvs, gatesim
     - pass but for their pending rows from before routing, which are now removed
   * - slack
     - setup passes at every corner in func and shift; hold misses by up to 13.4 ps at FF (60 of 16,532
       endpoints), 3.6 ps at SS (3) and 7.7 ps at TT (1)
   * - electrical
     - slew over 320 ps at 446 pins at SS (worst 450.6 ps), 16 at TT, 17 at FF; 2 drivers over their
       capacitance limit
   * - clocks
     - clock slew of 109.2 ps against 60 ps at 68 of 6,548 clock pins at TT
   * - structure
     - 66 constant outputs and 152 unread inputs not yet listed with reasons
   * - power, ir
     - stopped: the locked power.macro_mw names fakeram_256x128 and fakeregfile_64x64, which stand only inside
       the slice and so are not macros of the top's layout
   * - drc, mutants, levels, record
     - not finished

The hold and slew misses are the work of an ECO stage on the routed top (as slice-repair does for the slice),
which was not run. The flat timing and the insertion and skew figures over every level need this run's output
and were not run.
