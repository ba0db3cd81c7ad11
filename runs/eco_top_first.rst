eco_top_first: the top's first timing ECO round to 960 MHz
===========================================================

The top (malaga_dje) was taken to 960 MHz (1041.7 ps) by one round of eco/top_round.tcl, on a copy of the
development start database build/eco_dev/start/malaga_dje/6_final.odb, the routed top of the latest rebuild before
its sign-off, with slew misses at 90 pins. The round read that level's sign-off parasitics, the views of the ECO
slice of run eco_slice_first (build/eco_dev/work/out/abstract) and that slice's GDS. The round was run three times
with the same edits, because the routing step changed between them (see Routing); the figures are of the third:

::

   make -f eco/eco.mk eco-top ECO_ROUTE_ITERATIONS=12 ECO_OUT=build/eco_dev/work/out \
     ECO_TOP_START=build/eco_dev/start/malaga_dje \
     ECO_TOP_START_SPEF=build/eco_dev/start/malaga_dje/signoff_parasitics

Worst paths before
------------------

At 1041.7 ps in func, 8 endpoints missed setup at SS, all enables of the result merge's and dispatcher's clock
gates behind a slice output, and hold held at FF by +0.6 ps:

::

   eco: before the round: setup -44.5 ps (8 endpoints under 0, tns -165.7 ps), hold 0.6 ps (0),
        90 slew and 0 capacitance violations
   u_merge.g_fifo[3].u_slot_gate.u_icg_copy2/ENA (ICGx1_ASAP7_75t_L) 1233.21 1277.70  -44.49 (VIOLATED)
   u_merge.g_fifo[3].u_slot_gate.u_icg_copy1/ENA (ICGx1_ASAP7_75t_L) 1232.80 1275.35  -42.55 (VIOLATED)
   u_merge.g_fifo[1].u_slot_gate.u_icg_copy1/ENA (ICGx1_ASAP7_75t_L) 1234.69 1267.76  -33.07 (VIOLATED)

The worst path leaves u_slice0/res_valid 502.7 ps after the slice's clock pin, by the slice view, and crosses two
BUFx5, an OR4x1 and an AND3x1 to the gate's enable.

What the round changed
----------------------

The Vt swap closed setup with 10 cells. Slew came next. repair_design saw 30 of the 90 pins, because it judges a
net by its own estimate of the wire, and inserted 24 buffers. The round then upsized the drivers of the nets still
over their limit, timed on the routed wires, for five steps until no driver had a larger size:

::

   [INFO RSZ-0051] Resized 10 instances: 0 up, 0 up match, 0 down, 10 VT
   eco: after the Vt swaps: setup 10.3 ps (0 endpoints under 0, tns 0.0 ps), hold 0.6 ps (0), 90 slew
   [INFO RSZ-0038] Inserted 24 buffers in 30 nets.
   eco: after the slew repair: setup 9.9 ps, hold -5.7 ps (1), 68 slew
   eco: slew step 1, 9 of 9 drivers upsized: 28 slew
   eco: slew step 3, 6 of 6 drivers upsized: 14 slew
   eco: slew step 5, 0 of 4 drivers upsized: 12 slew
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   eco: after the edits, func: setup 10.3 ps (0 endpoints under 0, tns 0.0 ps), hold 7.0 ps (0), 12 slew
   eco: after the edits, shift: hold 13.1 ps (0), 18 slew

The hold miss of -5.7 ps after the slew repair was a stale estimate on one new net: the hold repair that followed
found it at +7.0 ps and changed nothing. The 12 pins left are the SE pins of nine copied clock gates of the merge
(323.9 to 329.3 ps against 320 ps) and four inputs of u_slice1 (rtn_bucket[122], [202], [205], [209], 62.5 to
80.5 ps against the view's 60 ps), whose drivers are at their largest size.

The round changed 10 cells by Vt swap, added 24 buffers, upsized 24 drivers in five steps (some of them more than
once) and one more cell for setup, and legalized 37 cells with new or moved pins. eco/touched_count.py was not run
on the top, because no ECO database of the top was written (see Routing); by the round's own lines the edits stay
well under 100 cells, against 4% of the start's cells.

Routing
-------

The 37 cells with new or moved pins were legalized alone, and 244 nets were routed again: 74 of those cells' nets
and 170 nets whose M1 or M2 wires crossed them. The other 38,132 nets were held, with 417,291 of their shapes fixed
within 2 um of the guides to route.

The first run gave the router 64 iterations and the 920 MHz views (which equal the ECO slice's but for one value
at 0.03 fs). It came from 2,181 violations after the 0th iteration to 3 at the 35th, then swung between 3 and 24,
and its 51st iteration (guides tiles) ran on one thread for more than 7 minutes, so the run was stopped. The
second run capped each router run at 24 iterations; its first ended at 6 violations, and the second, on the 6
nets that its report named, stopped on DRT-0218 (a guide not connected to its net), because the router drops the
guides of the nets that it routes. The round now keeps those guides and puts them back after each run.

.. list-table::
   :header-rows: 1

   * - router run
     - nets routed
     - violations by iteration
   * - run 1, attempt 1 (stopped)
     - 244
     - 2,181, 836, 655, 192, 35, 27, 25, 25, 10, 10, 7, 7, 5, 5, 4, 4, 4, 6 ... 3 (35th to 40th), 24, 9 ... 20 (50th)
   * - run 2, attempt 1
     - 244
     - 2,181, 836, 655, 192, 35, 27, 25, 25, 10, 10, 7, 7, 5, 5, 4, 4, 4, 6, 6, 6, 6, 6, 6, 6
   * - run 2, attempt 2 (stopped, DRT-0218)
     - 6
     - 
   * - run 3, attempt 1
     - 244
     - 2,181, 836, 655, 192, 35, 27, 25, 25, 10, 10, 7, 7, 5 (12 iterations)
   * - run 3, attempt 2 (stopped, DRT-0218)
     - 8
     - 

The third run kept the guides and capped each router run at 12 iterations. Its first run ended at 5 shorts, all in
the band x 184 to 203 um, y 124 to 127 um, four between routed nets and one against VDD:

::

   violation type: Short  srcs: net:ld_data\[81\] net:net22564  on Layer M2 at (184.747, 126.810)
   violation type: Short  srcs: net:net12912 net:net15400         on Layer M2 at (200.983, 125.766)
   violation type: Short  srcs: net:ld_data\[3\] net:ld_data\[80\] on Layer M3 at (202.860, 124.645)
   violation type: Short  srcs: net:net12793 net:VDD              on Layer M3 at (195.927, 125.533)

The second router run, on the 8 nets named there, stopped again on DRT-0218 for four of them (net15852,
ld_data[80], net15400, net22564), although their guides had been put back. The round stopped with it, before it
wrote its database, so this run left no ECO top. The round now writes the database whatever the router did and
then fails, so that the next run can be diagnosed on it; that change has not run yet.

Sign-off at 960 MHz
-------------------

Sign-off did not run on the top, because no ECO database of the top was written. The table gives the round's own
timer, on sign-off's parasitics of the start and the resizer's estimate of the new nets.

.. list-table::
   :header-rows: 1

   * - figure (func unless named)
     - 920 MHz start at 1041.7 ps
     - after the edits, before routing
   * - setup at SS
     - -44.5 ps, 8 endpoints, tns -165.7 ps
     - +10.3 ps
   * - hold at FF
     - +0.6 ps
     - +7.0 ps
   * - hold, shift
     - 
     - +13.1 ps
   * - slew violations
     - 90
     - 12 (18 in shift)
   * - router violations
     - 0
     - 5 after the first router run of run 3

Open
----

- The second router run of a round stops on DRT-0218 for nets that the first run routed and its report named.
  The guides are put back unchanged, so the cause is not yet known; it may lie in what the first run leaves on
  those nets or their pins. Until it is mended, the top's ECO ends with the first run's violations.
- Twelve pins stay over their slew limit in func (18 in shift): nine SE pins of the merge's copied clock gates and
  four inputs of u_slice1, whose drivers are at their largest size. They need a buffer at the load, which the
  round does not yet place.
- Each held RECT patch is a square of twice the layer's width, not its real shape, so a short against a patch
  can be real or not; sign-off's routing check, not the router's count, settles it.
- The clock slew at TT (60.285 ps at 4 pins at 920 MHz) and the skew over every level were not addressed.
- The real 920 MHz databases of the rebuild were not run.
