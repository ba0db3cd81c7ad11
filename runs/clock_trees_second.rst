clock_trees_second: the slice's tree, the slice's views and the top's trunk
===========================================================================

The first routed top missed both clock targets over every level: insertion 612.6 ps (limit 595) and skew 183.4 ps
(limit 100), measured by scripts/clock_tree_figures.py at SS in func. Skew is the latest late arrival less the
earliest early arrival, and the early arrival measured about 0.87 of the late one, so skew is about 0.13 of the
latest insertion plus 0.87 of the nominal spread. This run worked on the three causes found in top_eco_trial: the
slice's late spread, the latency that the top balanced to, and the trunk.

Slice tree
----------

The slice's tree was read level by level on the signed-off slice (sign-off's SS parasitics): nine or ten levels from
the pin, every one a BUFx12 or a clock gate at 25 to 46 ps, with one or two BUFx2 balancing cells. The late
arrivals spread from 271.7 to 311.5 ps, with 1% to 99% within 274.5 to 300.5 ps. The tail was set by the macro clock
pins (u_build.u_macro/clk at 307.8 ps, the latest sink) and the early one by groups with one balancing cell fewer.

The tree builder's settings were tried first, from the same placed slice at the placement estimate, with the tree and
macro feed alone:

.. list-table:: Slice tree builder settings (placement estimate, SS, late arrivals in ps)
   :header-rows: 1

   * - setting
     - mean
     - max
   * - as built (BUFx12, sink clustering)
     - 284.9
     - 334.0
   * - -balance_levels
     - 284.9
     - 334.0
   * - clusters of 30 sinks, 50 um
     - 286.1
     - 334.7
   * - ICGx3 gates, clusters of 30
     - 272.8
     - 310.8
   * - gates sized by fanout, root BUFx24, 200 um between buffers
     - 281.5
     - 309.8
   * - no tree below gates of 50 flops or fewer
     - 280.9
     - 327.7 (min 204.5)

None moved the mean by more than 12 ps, because the builder balances every branch to the deepest one (gate and two
levels below it). A trim of every group by its driver's size (BUFx4f to BUFx24) resized some 200 drivers a round and
did not converge (group means 288 to 342 ps after four rounds), since each size change moves its siblings' upstream
load. What did work was the macro feed: each macro's buffer is now fed one level above the nearest leaf buffer's
input. At the estimate the spread fell from 42.5 ps (288.7 to 331.2 ps, the macros latest) to 23.4 ps (298.9 to 322.3
ps). Once routed, the macros came out early instead, as an earlier trial had warned:

.. list-table:: Slice late arrivals at SS (ps)
   :header-rows: 1

   * - 
     - before (slice_route_second)
     - after (slice_route_third)
   * - placement estimate, whole tree
     - 288.7 to 331.2 (42.5)
     - 298.9 to 322.3 (23.4)
   * - routed, flow's extraction, BUFx4 at the pin
     - 
     - 282.9 to 319.4 (36.5)
   * - routed, sign-off's parasitics, 25 ps at the pin (view)
     - 258.1 to 297.1 (39.0), mean 274.6
     - 269.4 to 305.9 (36.5), mean 285.1

So the slice's routed spread came down by 2.5 ps only, against the 20 ps that the plan needs. The tree builder's
depth, not the balancing, sets its insertion (about 285 ps mean), and the routed spread follows the leaf wires,
which the placement estimate does not see.

Slice views
-----------

The views were written with the clock pin undriven and the data inputs ideal, and the top balanced its registers to
the midpoint of the view's earliest early and latest late clock path (250.7 ps), about 35 ps below the slice's mean
late latency. The views are now written with the clock pin at the slew of the top's pin driver (25, 20 and 16 ps at
SS, TT and FF), and flow/scripts/views.tcl writes the slice's mean, earliest and latest late arrival beside them
(dje_slice_clock_SS.txt), which the top's balancing reads. The view's setup and hold checks are single values, so
the slow view takes its data inputs at 60 ps, the fast view at an ideal edge, and every input pin of the view carries
max_transition 60, which the top's repair and sign-off's electrical check then hold.

Top trunk
---------

The clk pin moves from west of the macro row (x 111.2 um) into the channel east of value bank 1 (x 200.8 um), 22 um
from the die's middle. The trunk is built of BUFx16f legs, each with a driver of its own, and a BUFx16f stands 3 um
below each slice's clock pin and drives that pin alone.

.. list-table:: Trunk at the placement estimate (SS, ps)
   :header-rows: 1

   * - trunk
     - slice pins
     - note
   * - first routed top (BUFx12, one buffer drives two legs)
     - 277 to 298 (routed)
     - 91 to 95 ps a stage over 100 um
   * - legs of at most 50 um
     - 255.5
     - 30 to 35 ps a stage, eight stages
   * - legs of at most 100 um
     - 217.0
     - a fork on one buffer left 69 ps at SS
   * - legs of at most 100 um, a driver on every leg (kept)
     - 209.6, within 0.4 ps
     - 15.5 ps at the slice pins, 67.7 ps at the leg ends

Top balancing
-------------

The top's early groups were delayed by BUFx2 cells next to their sinks, which left 109 ps of clock slew at TT. With
BUFx2 cells in front of each group's driver instead, nested branches were delayed twice and the latest top sink went
from 479 to 562 ps at the estimate, so that run was stopped before routing. The kept version puts BUFx6f cells next to
the sinks: 475.3 to 505.1 ps (29.9 ps) over the top's own sinks at the estimate, with the slices' flops balanced to
within 7.3 ps of their mean.

Result
------

Routed, the top of top_route_third measures at SS in func over every level (scripts/clock_tree_figures.py on both
levels' sign-off parasitics):

::

   level       sinks  hclk sinks  late min   mean      max  early min  buffers  inverters  gates
   malaga_dje   6309         244     464.0  490.5    527.9      404.5     2255        513    101
   u_slice0     4453           0     496.9  512.6    533.3      428.6     1358        309     93
   u_slice1     4453           0     493.7  509.4    530.2      425.7     1358        309     93
   u_slice2     4453           0     496.8  512.5    533.2      429.3     1358        309     93
   u_slice3     4453           0     493.3  509.0    529.7      425.8     1358        309     93
   Insertion delay 533.3 ps (limit 595 ps)
   Skew 128.9 ps, latest late less earliest early arrival (limit 100 ps)

.. list-table:: Clock over every level at SS
   :header-rows: 1

   * - figure
     - before (top_eco_trial)
     - after (top_route_third)
   * - insertion
     - 612.6 ps
     - 533.3 ps
   * - skew
     - 183.4 ps
     - 128.9 ps
   * - late spread over every level
     - 
     - 69.3 ps (464.0 to 533.3)

Insertion meets its limit; skew does not. The nominal spread is 69.3 ps against the 38 ps that a latest sink of
533 ps allows. Of it, the top's own sinks spread 63.9 ps once routed (29.9 ps at the estimate), their mean stands
20 ps before the slices' flops, and each slice spreads 36 to 40 ps. This is the second recorded attempt on the clock
class (the first was the ECO of top_eco_trial). What is left for the third: balance the top's groups on the routed
database's extraction rather than at the placement estimate, align the top's mean to the slices' there, and narrow
the slice's tree, whose routed spread the placement estimate did not predict.
