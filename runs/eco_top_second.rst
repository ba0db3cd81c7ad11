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

The router's first run on the 399 nets, with every other net held, went 718, 209, 132, 27, 20, 19, 19, 4 and then
stayed at 4 violations until its 24th iteration. The round then took the wires off the 7 nets that its report named
and ran the router again, which stopped at once:

::

   eco: attempt 1 ended with 4 router violations
   eco: detailed route, attempt 2, 7 nets
   [WARNING DRT-0215] Pin _36976_/Y not covered by guide.
   [ERROR DRT-0218] Guide is not connected to design for net _19036_
   Error: top_round.tcl, 104 eco: routing stopped: DRT-0218

This is the stop of eco_top_first, on other nets. The pins of the nets of the second run are not covered by their
guides there: the guides of the first run are not carried over to it, so those nets need their global routes made
again (global_route -start_incremental and -end_incremental around the unrouting) before the second run. That has
not been tried. No ECO top database was written past the round's 6_1_fill.odb, so there is no sign-off run, touched
count or 960 MHz hand-off of the top.

.. list-table::
   :header-rows: 1

   * - figure
     - start (920 MHz database at 1041.7 ps)
     - after the edits (round's timing)
   * - setup at SS
     - -51.5 ps, 15 endpoints
     - +10.1 ps
   * - hold at FF
     - -20.3 ps, 44 endpoints
     - +3.0 ps
   * - shift hold
     -
     - +13.8 ps
   * - cells changed
     -
     - 19 Vt swaps, 2 buffers for slew, 119 hold buffers; 122 with new pins
   * - router violations
     -
     - 4 after 24 iterations of the first run; the second run stopped (DRT-0218)
