route_repair_second: what the router does not see, and keep-outs at the markers
================================================================================

route_repair_first left the repair after routing with one open fault: the router, routing the changed nets with
every other net held as fixed shapes, reported 0 violations, and the router's own checker on the written database
(and sign-off's routing check) then found end-of-line and corner violations between routed and held nets. This
record traces which of the two nets the router misses, and gives the round a way round it. Every run read copies
of the databases of signoff_run10 in build folders of their own.

Which side the router misses
----------------------------

Two of the markers that sign-off's routing check found on the repaired slice of route_repair_first (Lef58EolKeepOut
on M5 between net2144 and net2145 at 17.052 80.033 um, and Lef58EolKeepOut with Lef58SpacingEndOfLine on M4
between _02909_ and net2016 at 62.287 71.244 um) were checked with drt::check_drc -box over 3 x 3 um around each, on
the layout that sign-off read, first as it is and then with one of the two nets held as the round holds it (its
wire's shapes copied into a special wire, the wire detached, its pins disconnected, the net made special):

.. list-table::
   :header-rows: 1

   * - net held
     - markers at 17.052 80.033
     - markers at 62.287 71.244
   * - none
     - 3 (Lef58EolKeepOut)
     - 4 (3 Lef58EolKeepOut, 1 Lef58SpacingEndOfLine)
   * - net2144 / _02909_
     - 0
     - 0
   * - net2145 / net2016
     - 3
     - 5 (the same 4, and a Metal Spacing)
   * - net2144 / _02909_ held with its pins connected
     - 0
     - 0
   * - net2144 / _02909_ as routing obstructions instead
     - 0
     - 0

So the checker, and the router that shares it, does not hold a wire to the end-of-line rules of a line end that
belongs to a fixed shape, whether a special net's or an obstruction's; held the other way round the marker stays.
The pins are not the cause. A routed wire that the router moved next to a held net's line end is therefore never
seen as a violation by the router, and only the check on the written database, with every net regular again,
finds it.

What the router does see
------------------------

The same test, with the slice's own last router violation (Lef58EolKeepOut between a via patch of
table_read_data[47] and the unused pin of table_read_data[45], runs/slice_route_fifth.rst), showed that the checker
does report a routed shape that overlaps or comes too near a routing obstruction: Short and Lef58EolKeepOut markers
between the obstruction and the patch, and Metal Spacing between a 48 nm wide obstruction and the wires into the
neighbouring pins (a wide shape needs 72 nm on M4). So an obstruction is something the router keeps its own wires
clear of, and a minimum-width one (24 nm) does not push the neighbours' wires away.

Keep-outs at the markers
------------------------

The round (eco/eco_steps.tcl, eco/check_round.tcl) now turns each marker that its check keeps (new against the start
database's check, between two nets of which one was routed here) into a keep-out: the marker's box grown by half
the layer's minimum width, and cut to that width in its narrower direction. eco/eco.mk runs the round again from the
start database, with every keep-out of the earlier runs put in as a routing obstruction for the router's run and
taken out again before the database is written. Freeing the held net at a marker, as the round did before, is left
out for these markers: that net then meets other held nets, which is how the loop of route_repair_first diverged.

The 920 MHz repair round on signoff_run10's slice (make -f eco/eco.mk eco-slice at 1086.9 ps, the router report of
the base route naming the two nets of its violation, 4 threads), with the keep-outs:

.. list-table::
   :header-rows: 1

   * - run
     - nets routed
     - keep-outs in
     - router violations by iteration
     - check: markers, as on the start, new
   * - 1
     - 38
     - 0
     - 80, 9, 9, 0
     - 289, 267, 22
   * - 2
     - 38
     - 16 (15 on M4, 1 on M3)
     - 78, 9, 9, 0
     - 267, 267, 0

The start database's check had 268 markers; after the second run it has 267, the one fewer being the base route's
own violation at 32.131 80.052 um. The round changed no cell (setup +23.2 ps and hold +7.2 ps in func, +14.1 ps hold
in shift, above its margins). The two runs took about nine minutes together.

Sign-off's routing check on that slice (`signoff run signoff/dje_slice_eco.toml --only routing`, with the round's
output as the ECO database):

::

   FAIL  routing      5 of 6 items passed, 120 s
           fail pending/*: nothing fails under the pending row dje_slice_eco:routing: remove the row

Every rule item passes; the only failed item is the pending row that still listed the old violation.

What changed in the flow
------------------------

- The ECO round's routing takes keep-outs at the markers of its earlier runs (commit d96ac58).
- slice-final and top-final now run the repair round after their final report when that report shows a setup or
  hold miss at the flow's extraction or a router violation (flow/scripts/needs_repair.py and
  repair_if_needed.sh). If the round fails, 6_final stays the routed database, and the outcome is written to
  build/flow/dje_slice_repair_status.txt and build/topflow/malaga_dje_repair_status.txt.

The top
-------

The same round at 1086.9 ps on signoff_run10's top (make -f eco/eco.mk eco-top, hold margin 5 ps, 4 threads), with
the slice views and the sign-off parasitics that the top was built and signed with.

A first try read the flow's slew margin, which is now 40% (runs/top_route_fifth.rst), for the round's
repair_design: it found 1,370 nets over 60% of their limit and inserted 1,402 buffers for 2 real slew misses. It
was stopped. The round has had margins of its own since (ECO_SLEW_MARGIN 15%, ECO_CAP_MARGIN 10%, commit dbd4089),
since it has only to cover the routing of the nets that it repairs, which came 10% over in route_repair_first.
With them the round's timing went as before:

::

   eco: before the round: setup -6.3 ps (7 endpoints under 0, tns -27.7 ps), hold -20.3 ps (44), 2 slew
   eco: after the Vt swaps: setup 10.8 ps (0 endpoints under 0, tns 0.0 ps), hold -20.3 ps (44), 2 slew
   eco: after the slew repair: setup 32.0 ps, hold -20.3 ps (44), 0 slew      (92 buffers in 95 nets)
   eco: after hold repair: setup 24.3 ps, hold 5.0 ps (0), 0 slew             (156 hold buffers)
   eco: after the edits, shift: hold 13.8 ps (0)

Its routing did not converge, and this time on violations that the router itself reports:

.. list-table::
   :header-rows: 1

   * - run
     - nets routed
     - router violations by iteration (12 a run)
     - left
   * - 1
     - 970 (249 cells with new pins, 499 of their nets, 471 crossing)
     - 2,898, 1,031, 819, 213, 99, 92, 92, 8, 8, 4, 4, 4
     - 4 Shorts on M2 and M3 at x = 202.0 to 203.5 um, y = 123.8 to 125.3 um, in the channel below u_slice1,
       two of them on the slice input rtn_bucket[216]
   * - 2
     - 1,140 (the 227 nets with a pin or wire within 1 um of those freed too)
     - 4,656, 1,752, 1,497, 522, 214, 163, 109, 98, 94, 91, 81, 59, 57
     - 57
   * - 3
     - 1,893
     - stopped in its first iteration, to keep the machine's memory for the whole run signoff_run12
     -

Each run took about 40 minutes at 4 threads. Freeing the nets near the router's own violations grows the region
and the count, as on the slice in route_repair_first: the round's routing is no stage for a top whose repair adds
some 250 cells in one channel. So the repair after routing stays a fallback in make signoff, and the base flow is
meant to need none (the margins of runs/top_route_fifth.rst).

Not yet shown
-------------

- A keep-out can also stand where a routed net has to reach its own pin; such a run would stop on DRT-1231, which
  the round handles as before (it frees the nets of the pins without access), but that has not been seen yet.
- Where the router's own report keeps violations between routed nets, as on the top above, nothing here helps.
