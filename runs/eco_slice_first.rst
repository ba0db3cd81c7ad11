eco_slice_first: the slice's first timing ECO round to 960 MHz
===============================================================

The slice (dje_slice) was taken from 920 MHz to 960 MHz (1041.7 ps) by one round of eco/slice_round.tcl, on a copy
of the development start database build/eco_dev/start/dje_slice/6_final.odb. That database is the routed slice of
the latest rebuild before its sign-off; it carries one router violation on M4 (table_read_data[45] and [47]). The
round read that level's sign-off parasitics (signoff_parasitics/SS.spef and FF.spef) and ran as

::

   make -f eco/eco.mk eco-slice ECO_THREADS=2 ECO_OUT=build/eco_dev/work/out \
     ECO_SLICE_START=build/eco_dev/start/dje_slice \
     ECO_SLICE_START_SPEF=build/eco_dev/start/dje_slice/signoff_parasitics

Worst paths before
------------------

At 1041.7 ps in func, 34 endpoints missed setup at SS, all in the miss unit, and hold held at FF:

::

   eco: before the round: setup -25.8 ps (34 endpoints under 0, tns -484.0 ps), hold 7.0 ps (0)
   u_miss.second_bucket[10]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1238.49 1264.28  -25.78 (VIOLATED)
   u_miss.ask_slot[30]$_SDFFE_PP0P_/D      (SDFHx1_ASAP7_75t_L) 1239.47 1264.73  -25.26 (VIOLATED)
   u_miss.second_bucket[9]$_SDFFE_PP0P_/D  (SDFHx1_ASAP7_75t_L) 1238.31 1263.41  -25.09 (VIOLATED)
   u_miss.entry_hash[20]$_DFF_P_/SI        (SDFHx1_ASAP7_75t_L)  188.44  195.41    6.97 (MET, hold)

The worst path runs from u_miss.return_entry[2] through two placement buffers of fanout 47 and 28 and a chain of
OR4, OR5 and AO32 cells, all LVT, to the second bucket's flops.

What the round changed
----------------------

The Vt swap alone closed setup, so resizing, buffering and hold repair had nothing left to do:

::

   [INFO RSZ-0094] Found 44 endpoints with setup violations.
   [INFO RSZ-0051] Resized 17 instances: 0 up, 0 up match, 0 down, 17 VT
   eco: after the Vt swaps: setup 12.8 ps (0 endpoints under 0, tns 0.0 ps), hold 7.0 ps (0)
   eco: after the edits, shift: hold 14.1 ps (0)

The swapped cells are on the failing paths: ten buffers (three BUFx5, two each of BUFx2, BUFx3 and BUFx6f, one
BUFx10) and seven gates (AND2x2, NAND2x1, AND4x2, AND3x1, AO32x1, AO221x1 and NOR3x2). A Vt
twin has the pins of its LVT cell, so no cell moved and no net was routed again (`eco: no net to route`).

.. list-table::
   :header-rows: 1

   * - kind (eco/touched_count.py)
     - cells
   * - swapped
     - 17
   * - resized, replaced, added, removed, moved
     - 0
   * - touched, of 19,046 cells (fillers, taps and decaps left out)
     - 17 (0.09%, limit 4%)

Routing
-------

The router did not run in this round, because no net lost its wires, so the later changes to the routing step
(run eco_top_first) do not bear on it. The start's M4 violation therefore stands in
the ECO slice too. A second round was run with that pair named for rerouting
(ECO_SLICE_REROUTE='table_read_data[45] table_read_data[47]'). Only [47] has a wire; it was routed alone with every
other net held, and the router reported 2 violations at every iteration from the 0th to the 45th, where it was
stopped. The pair stays open, as it was at 920 MHz.

Before that, a plain detailed_route on the loaded database was tried. It re-routed the whole slice (0, 0 and then
873 violations at 10%, 20% and 30% of its 0th iteration, the first full route's pattern) and was stopped, although
the database holds guides for every routed net. The router rips up every regular net, so the round now holds every
net that it does not route (the ECO guide, "A round").

Sign-off at 960 MHz
-------------------

Sign-off ran on the ECO slice by groups, each with -D eco=build/eco_dev/work/out -D
slice_start=build/eco_dev/start/dje_slice and an --out folder of its own under build/eco_dev:

.. list-table::
   :header-rows: 1

   * - --only
     - result
   * - parasitics,timing,electrical (so_slice)
     - 8 checks pass: parasitics, corners, slack, electrical, clocks, sdc, constrained, exceptions
   * - frozen (so_slice_frozen)
     - pass on logic, ports, pins, pin_order, outline and clock_tree; cells_resized 17, no cell added, removed or moved
   * - equiv,rtl (so_slice_logic)
     - both pass; 384 of 13,744 compare points of rtl rest on 20,000 random cycles
   * - routing,placement (so_slice_routing)
     - placement passes; routing fails on the start's Lef58EolKeepOut on M4 between table_read_data[45] and [47]

.. list-table::
   :header-rows: 1

   * - figure
     - 920 MHz start at 1041.7 ps (round's timer)
     - ECO slice (sign-off)
   * - setup at SS, func
     - -25.8 ps, 34 endpoints
     - +12.8 ps
   * - hold at FF, func
     - +7.0 ps
     - +7.0 ps
   * - hold, shift
     - +14.1 ps (round's timer)
     - +7.0 ps at FF
   * - clock skew, latency (sign-off)
     - 
     - 33.8 ps, 277.8 ps
   * - SLVT cells, of 19,046
     - 167 (0.88%)
     - 184 (0.97%)
   * - router violations
     - 1
     - 1 (the start's)

The slice's views were written from this database with sign-off's parasitics (`make -f eco/eco.mk
eco-slice-views`). The new dje_slice.lef equals the one that the top was built with, and the Liberty views differ
from the 920 MHz ones in one value of the SS and FF views, by 0.03 fs.

Not checked
-----------

drc, lvs, ir and the function checks were not run on this database. The routing check stays failed until the M4
pair is mended, which this round did not do. The real 920 MHz database of the rebuild is still to be run through
the same targets.
