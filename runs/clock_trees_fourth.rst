clock_trees_fourth: the clock gates at the tree's leaves, and the tree estimated on its clock layers
====================================================================================================

This is the fourth attempt at the skew over every level (the first three: top_eco_trial, clock_trees_second,
clock_trees_third). Each of those balanced the tree on the placement estimate, and the routed clock did not follow
it. This one first reads where each level's insertion delay and spread come from, mends that at its cause, and
then measures how far the routed clock follows its estimate, group by group
(flow/scripts/clock_groups.tcl, ``make -f flow/flow.mk slice-clock-groups``).

The slice's experiments ran on copies of signoff_run17's placed slice (``make signoff`` at a77a8ca from an empty
build folder on a new machine, runs/signoff_run17.rst), with the project's own make targets and scripts at the
commits named below. The top's experiments were built from s_cts3's routed slice: its views (``make -f flow/top.mk
top-abstract``), then the top's own synthesis, floorplan and placement (scripts/stages.mk stage-top-synth,
stage-top-floorplan, stage-top-place), then ``top-cts`` and ``top-route`` with the settings named below on make's
command line, and the final report's steps (do-6_1_fill, the clock trim, do-6_report) without the GDS and the
repair after routing.

Where the slice's insertion came from
-------------------------------------

signoff_run17's slice tree stage (the flow of release 1.0) reads 322.3 ps of insertion at SS on the placement
estimate, and the path to its latest sink shows why. The slice has 93 clock gates (the word, value, code, replay,
return and load gates, from 8 to 365 flops each). The tree builder gave each gate's output a tree of its own, one
or two BUFx12 levels even below a gate of 8 flops, and then delayed the ungated register branch to match by up to
five buffers in a row (delaybuf_14 to delaybuf_18, 25.5 ps each). On top of that, the balancing step put 665
BUFx2 cells in front of early groups. 1,648 clock cells in all, and detailed routing took 84 minutes
(signoff_run17's slice_route), with the clock free to take M4 to M6 while it was estimated on M5.

What changed in the slice
-------------------------

Commit 762be98, with the balancing rounds of 9ceacae:

- Every clock gate is cloned into parts of at most 16 flops within 12 um (cts_clone_gates with the rule "both",
  moved from top_cts.tcl), and each copy is sized for its flops, one size for each 6 (cts_size_gates, ICGx1 to
  ICGx5; a macro's clock pin counts as 48 flops). 606 copies, 699 gates in all.
- Only clk gets a tree (CTS_ARGS -clk_nets clk), so each gate drives its flops directly, and the gates' clock
  pins, which the builder takes for macro sinks, are clustered by eight within 20 um (it clusters such sinks by
  four over up to 168 um unless told).
- The tree is estimated by direction on M5 and M6's resistance and capacitance (DJE_CLOCK_LAYERS, set_wire_rc
  -clock -layers M5 M6), where it was estimated on M5 alone. The commit also meant to route the clock on M5 and M6
  alone (MIN_CLK_ROUTING_LAYER M5), but the router takes its clock layers from the floorplan stage, which stores
  them in the database, and these experiments started from release 1.0's placed slice: s_cts3 was routed on M4 to
  M6, as release 1.0's slice. The config now keeps M4 (commit after 7e0ce5b), so that a whole run builds what
  s_cts3 measured; a clock held to M5 and M6 has not been routed.
- The macros are fed from the leaf level (one level up put them 80 ps ahead of the flops in the new tree), and
  the early groups are delayed in up to five rounds.

Trials at the tree stage (placement estimate)
---------------------------------------------

Late arrivals at SS from the slice's clock pin, as the stage report gives them (standard cell area without taps
and fill):

.. list-table::
   :header-rows: 1

   * - trial
     - what
     - insertion
     - spread
     - clock cells
     - hold buffers
     - cell area (um2)
   * - signoff_run17
     - the flow of release 1.0
     - 322.3 ps
     - 23.4 ps
     - 1,648
     - 1,096
     - 3,194.7
   * - s_cts1
     - gates split while they span over 12 um or hold over 16 flops (either), -clk_nets clk
     - 328.4 ps
     - 112.5 ps
     -
     -
     -
   * - s_cts2
     - split until both hold; macros fed one level up; estimate on M5
     - 256.1 ps
     - 42.1 ps (macros 214 and 216 ps)
     - 1,032
     - 964
     - 3,231.8
   * - s_cts3 (kept)
     - the gates' pins clustered by eight within 20 um, macros from the leaf level, five rounds, estimate on M5 and M6
     - 257.4 ps
     - 26.9 ps
     - 1,015
     - 1,002
     - 3,220.3
   * - s_cts4
     - s_cts3, and the gates fed from one level higher in place of the leaf buffers that drove only gates
     - 315.3 ps before balancing
     - 122.8 ps before balancing
     -
     -
     -
   * - s_cts5
     - s_cts3, and every group's driver, the gates' too, sized towards the median
     - 256.1 ps
     - 25.7 ps
     - 1,015
     - 1,066
     - 3,231.8

s_cts1 left the return gate's 365 flops in parts of 91, since its parts spanned under 12 um, and the ICGx5 on each
came last (268 to 275 ps), with the register file's write gate, an ICGx1 on a 25 fF pin, at 328 ps. s_cts4 hung
33 gate clusters on the level above, whose nets then carried up to 32 gate pins each and came later, not earlier
(reverted). s_cts5 gained 1.3 ps for 248 resized drivers (not kept).

The slice routed
----------------

s_cts3 went on through routing and the final stage at 6 threads (``make -f flow/flow.mk SLICE_WORK=build/exp/s_cts3
slice-cts slice-route slice-final`` on a copy of signoff_run17's placed slice, at 762be98). Figures from the flow's
own extraction and final report, and from flow/scripts/clock_groups.tcl; the clock trim on the routed extraction
(SLVT drivers for the late groups) ran in both:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_run17 (release 1.0's flow)
     - s_cts3
   * - insertion at SS, routed
     - 318.2 ps
     - 246.1 ps
   * - late spread, routed (all sinks)
     - 35.0 ps (283.1 to 318.2)
     - 28.5 ps (217.6 to 246.1)
   * - late spread, routed, 2% to 98%
     - 29.2 ps
     - 19.3 ps
   * - skew of the slice alone at SS (latest late less earliest early)
     - 74.8 ps
     - 60.6 ps
   * - late spread on the estimate
     - 22.4 ps
     - 24.2 ps
   * - routed less estimate over the groups
     - -13.9 ps average, 5.5 ps standard deviation, -25.6 to -0.4 ps; 350 of 485 within 5 ps of the average
     - -10.4 ps average, 2.7 ps standard deviation, -17.6 to -3.3 ps; 699 of 748 within 5 ps of the average
   * - setup at SS, hold at FF (flow's report)
     - +28.6 ps, +6.9 ps
     - +34.2 ps, +6.8 ps
   * - hold buffers
     - 1,192
     - 1,071
   * - clock tree cells
     - 1,648
     - 1,015
   * - standard cell area
     - 3,203.2 um2
     - 3,232.5 um2
   * - detailed routing
     - 84 minutes at 8 threads (in the whole run)
     - 18 minutes at 6 threads (alone but for signoff_run17's own stages), 0 violations

What is left in the slice: the register tree's leaves come out 13 to 17 ps earlier once routed than on the
estimate, and the gates' groups only 3 to 10 ps earlier. The routed register tree's long nets are faster than
their estimate, and each gate's short net to its flops slower. The earliest sinks once routed are thus the ungated registers' groups and the macros (217.6 to 226 ps),
which the clock trim, which only speeds up late groups, cannot move.

The top
-------

The same structure at the top (experiment t1: top_cts.tcl with DJE_TOP_GATE_SPAN 15, DJE_TOP_GATE_FLOPS 16,
DJE_TOP_GATE_RULE both, DJE_TOP_GATE_SIZE 6; CTS_ARGS with -clk_nets clk and the gate clustering; DJE_CLOCK_LAYERS
M6 M7 on make's command line from the tree stage on, so the tree was estimated on M6 and M7, while the floorplan,
made at an earlier commit, had stored M4 to M7 as the clock's routing layers), built from the slice views of s_cts3 through the top's own synthesis, floorplan and placement:

- t1, with the balancing cells next to each group's sinks as in release 1.0: 554 gate copies; the top's own sinks
  at 389.0 to 444.7 ps at the tree stage, but the dictionary loader's beat gate enable failed by 23.1 ps: each
  gate copy's clock pin stood 133 ps before the budget's reference register, because the balancing delay sat
  between the gate and its flops, and the enable crossed 111 ps of wire to reach the copies. Stopped.
- t1b, with a BUFx2 in front of each group's driver: the latest sinks went from 392.7 to 489.0 ps in five rounds.
  Stopped.
- t1c, with place "gates" (9ceacae): BUFx6f cells in front of a gate's clock pin for a gate's group, and next to
  the sinks for the others. Rounds converged (latest 385.6 ps), the registers were aligned to the slices' mean
  with one BUFx4 (394.8 ps against the slices' flops at 404.1 ps), and the tree stage met timing: setup +11.3 ps
  at SS, hold +33.5 ps at FF (hold margin 45 ps), the top's own sinks at 374.2 to 410.1 ps (35.9 ps of spread,
  on the estimate on M6 and M7), 1,511 clock cells and 8,667 hold buffers.

The top's tree stage against signoff_run17's (release 1.0's top flow, estimate on M5; t1c's on M6 and M7), the
top's own sinks only (the stage report leaves the slices out):

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_run17, top_cts
     - t1c, top_cts
   * - setup at SS, hold at FF
     - +10.1 ps, +15.3 ps
     - +11.3 ps, +33.5 ps
   * - insertion, late spread
     - 515.5 ps, 32.0 ps (483.6 to 515.5)
     - 410.1 ps, 35.9 ps (374.2 to 410.1)
   * - skew of the top's own sinks
     - 98.0 ps
     - 87.5 ps
   * - clock tree cells, hold buffers
     - 2,794, 9,212
     - 1,511, 8,667 (9,851 once routed)
   * - standard cell area
     - 5,929.6 um2
     - 5,794.8 um2

The top routed
--------------

t1c went on through routing (global route with no overflow; detailed routing with 0 violations in the end, after
the kernel stopped its first try at 20 violations for memory, beside signoff_run17's own top routing), the clock
trim and the final report. The overall figures are scripts/clock_tree_figures.py's on sign-off's parasitics of both
levels (``signoff run ... --only parasitics`` with -D for the experiment's folders); the groups are
flow/scripts/clock_groups.tcl's on the flow's extraction.

.. list-table:: Late arrivals of clk at SS over every level, t1c with the slice of s_cts3
   :header-rows: 1

   * - level
     - sinks
     - late min
     - mean
     - max
     - early min
   * - malaga_dje (own sinks)
     - 6,309
     - 375.8
     - 416.6
     - 466.9
     - 325.3
   * - u_slice0
     - 4,453
     - 447.1
     - 462.2
     - 475.6
     - 384.4
   * - u_slice1
     - 4,453
     - 450.8
     - 465.9
     - 479.3
     - 387.5
   * - u_slice2
     - 4,453
     - 409.7
     - 424.7
     - 438.2
     - 351.9
   * - u_slice3
     - 4,453
     - 410.8
     - 425.9
     - 439.3
     - 352.8

Insertion over every level is 479.3 ps (575.3 ps in release 1.0), and skew 154.0 ps (150.5 ps in release 1.0):
the gain in insertion is real, but the routed top does not follow its estimate, in two ways.

- The top's own groups: on the estimate 381.4 to 406.7 ps (25.3 ps), routed 375.8 to 466.9 ps (91.1 ps). Routed less
  estimate is +24.3 ps on average with 15.4 ps of standard deviation over 650 groups (-12.9 to +62.9 ps; 126 within
  5 ps of the average). The latest are the 45 groups behind balancing cells next to their sinks (+47.2 ps on
  average, up to +62.9 ps), then the gates' groups (+22.6 ps on average over 605). The estimate took M6 and M7
  (about 12 ohm/um), and the router, free to use M4 to M7, put much of the clock on M4 and M5 (about 20 ohm/um).
- The slice pins: slices 0 and 1 (west) start 37 to 41 ps after slices 2 and 3 (east) once routed, where the trunk
  was balanced within a picosecond on the estimate. The trunk's arrivals, on the estimate and routed: at the fork
  above the lookup macros 103.9 and 119.7 ps; at the west branch buffer 151.4 and 204.1 ps, at the east one 150.7
  and 169.8 ps. The west leg (96 um) was routed on M4 (94 um) and M5 (33 um), the east leg on M6 (95 um).

Timing of the routed top by the flow's report: setup +0.3 ps at SS, hold +17.7 ps at FF; 9,851 hold buffers
(8,667 at the tree stage); standard cell area 6,190.1 um2; 1,511 clock cells; routed wire 720,637 um.

What follows from it
--------------------

- The slice's new tree is in the flow (the rebuild of the slice in a whole run will use it).
- The top keeps the new structure (gates at the leaves, balancing in front of a gate's clock pin), and its tree is
  now estimated on M4 to M7, the layers that its floorplan routes it on (flow/malaga_dje/config.mk). That
  combination has not been routed.
- Still to do: hold the trunk to M6 and M7 (a non-default rule, or the trunk's nets routed first), so that its legs
  match, balance the trunk and the groups on the routed extraction, and route a clock held to the layers of its
  estimate from a floorplan that stores them.

Flat timing and the views on t1c
--------------------------------

scripts/flat_timing.py on the sign-off parasitics of t1c and s_cts3, in func at 920 MHz with ``--table-only``
(the pin group table, with the slice views that t1c was built with, which carry the derates in their input
checks, commit 154ea04): flat setup +14.02 ps at SS and hold +6.79 ps at FF. Against flat timing the views read,
at every slice placement, 2.6 to 9.3 ps less setup slack and 2.5 to 5.8 ps less hold slack at the functional
input groups (pessimistic, where release 1.0's views read 7 to 40 ps more), 26 to 28 ps less setup slack and about
20 ps more hold slack at the output groups, and at the scan inputs up to 12.2 ps more setup slack and up to
19.1 ps less hold slack in func.

The same run wrote references.txt: flat timing's budgets of clk count from u_dict_load.bus_data[19] (late 437.1 ps,
early 376.0 ps at SS) and u_lookup.return_bucket[51] at FF. eco/start_timing.tcl with DJE_ECO_FLAT_REFERENCE set
to it (commit 37a826a) chose u_lookup.result_bucket[230] (late 440.3 ps) as the top's register and added -3.2 ps
to the max budgets and +1.1 ps to the min budgets of clk; setup with those budgets was +0.3 ps, as with sign-off's.
On this tree the top's registers reach the mean over every level, so the offsets are small; the run that showed
the 15 ps gap (signoff_run16) had the top's registers all before it.

Pictures
--------

runs/clock_trees_fourth_slice_before.png is signoff_run17's routed slice, runs/clock_trees_fourth_slice.png the
routed slice of s_cts3, and runs/clock_trees_fourth_top.png the routed top of t1c with the slice of s_cts3, all
drawn by flow/scripts/layout_figure.py: cells grey, hold buffers blue, clock buffers and gates red with a line from
each clock driver to each clock cell and macro that it drives, macros green.
