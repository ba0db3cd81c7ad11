eco_top_second: the top's ECO to 960 MHz on the database of the whole sign-off run
==================================================================================

The round of eco_top_first (eco/top_round.tcl) was run on the routed top of signoff_run10 (top_route_fourth), with
sign-off's parasitics of that database (`make -f eco/eco.mk eco-top-start-parasitics`) and the views of the ECO
slice of eco_slice_second, at commit 8e5e099:

::

   make -f eco/eco.mk eco-top-start-parasitics eco-top ECO_THREADS=4

What the round found and changed
--------------------------------

At 1041.7 ps in func, on sign-off's parasitics:

::

   eco: before the round: setup -51.5 ps (15 endpoints under 0, tns -454.1 ps), hold -20.3 ps (44), 2 slew
   [INFO RSZ-0051] Resized 19 instances: 0 up, 0 up match, 0 down, 19 VT
   eco: after the Vt swaps: setup 8.3 ps (0 endpoints under 0, tns 0.0 ps), hold -20.3 ps (44), 2 slew
   eco: after resizing: setup 10.0 ps (0 endpoints under 0), hold -20.3 ps (44), 0 slew
   [INFO RSZ-0032] Inserted 119 hold buffers.
   eco: after hold repair: setup 10.1 ps (0 endpoints under 0), hold 3.0 ps (0), 0 slew
   eco: after the edits, shift: hold 13.8 ps (0)
   eco: 122 cells with new or moved pins, 243 of their nets and 156 crossing or named nets to route again

The hold misses are those of the 920 MHz database (runs/top_route_fourth.rst), which do not depend on the period;
the setup misses are the 920 MHz ones and the paths that 45 ps of period take below zero. Threshold swaps closed
setup, and the hold buffers are what needs routing.

Routing
-------

The router's first run on the 399 nets, with every other net held, went 718, 209, 132, 27, 20, 19, 19, 4 violations
over its first eight iterations.
