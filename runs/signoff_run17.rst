signoff_run17: make signoff at a77a8ca from an empty build folder on a new machine
==================================================================================

``make signoff`` at commit a77a8ca (release 1.0's flow with the work after it: the view corrections of the
960 MHz round, the long-wire repeater's rule, and the slice views written with the derates in their input checks,
which no run had used), from an empty build folder on a machine of the same kind as signoff_run15's (15 cores,
47 GB), started at 02:04. It serves as the rebuild on another machine, as the baseline that
runs/clock_trees_fourth.rst compares with, and as the first run of the derated slice views.

The run was stopped at 05:31, in its stage top_route (detailed routing, 87 minutes into the stage), to free the
memory that experiment t1c's detailed routing of the top needed: the kernel had stopped that routing for memory
beside this run's (21.5 GB and 27 GB against 47 GB). Everything before the top's routing had passed: the slice
from synthesis to its final stage, its sign-off (SIGNOFF PASS), its views, the 960 MHz slice's round and sign-off
(SIGNOFF PASS), the top's synthesis, floorplan, placement and tree, and every self-test that the runner had
started (reset, scan, SLVT, touched count, flat timing). The top's routing, its sign-off, the 960 MHz top, the
project's checks over both levels and the hand-offs did not run; so this run gives no top figures beyond its tree
stage (runs/clock_trees_fourth.rst compares that stage with the new tree's).

Stage times (minutes): slice_synth 1, slice_place 2, slice_cts 2, slice_route 84, slice_final 3, slice_signoff 16,
eco_slice 6, eco_slice_signoff 17, top_synth 1, top_floorplan 1, top_place 10, top_cts 9.

The slice rebuilds as released
------------------------------

Every figure of the slice that the two runs' sign-off reports give is the same as in signoff_run15:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_run15
     - signoff_run17
   * - dje_slice: verdict, setup at SS, hold at FF
     - SIGNOFF PASS, +28.6 ps, +6.9 ps
     - SIGNOFF PASS, +28.593 ps, +6.855 ps
   * - placed cells, cell area
     - 19,051, 3,203.2 um2
     - 19,051, 3,203.18 um2
   * - power, IR drop
     - 15.54 mW, 0.437%
     - 15.539 mW, 0.4369%
   * - dje_slice_eco: verdict, setup at 1041.7 ps
     - SIGNOFF PASS, +19.1 ps
     - SIGNOFF PASS, +19.055 ps
   * - slice_route
     - 84 minutes
     - 84 minutes

So on this machine the slice repeats signoff_run15's. The slice's clock, by scripts/clock_tree_figures.py on this run's sign-off
parasitics: insertion 318.2 ps, skew of the slice alone 74.8 ps, late arrivals 283.1 to 318.2 ps (mean 297.8 ps),
1,358 buffers, 309 inverters and 93 clock gates in the tree.
