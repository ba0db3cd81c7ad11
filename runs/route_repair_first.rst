route_repair_first: a repair after detailed routing, on the databases of signoff_run10
======================================================================================

Both routed levels of the whole sign-off run signoff_run10 end with misses that only the routed wires show: the
slice with one router violation (Lef58EolKeepOut on M4 between table_read_data[47] and the pin of
table_read_data[45], runs/slice_route_fourth.rst), the top with hold -20.3 ps at FF on 8 scan endpoints, setup
-6.3 ps on 7 endpoints and 2 slice inputs over the slew limit (runs/top_route_fourth.rst). This record is the
development of one stage that takes up both: the round of the timing ECO (eco/slice_round.tcl, eco/top_round.tcl)
run at the 920 MHz period (1086.9 ps) on sign-off's parasitics of the routed database, as the last part of
`make -f flow/flow.mk slice-final` and `make -f flow/top.mk top-final` (targets slice-repair and top-repair). Every
run below read copies of signoff_run10's databases in a build folder of its own, at 4 threads (slice) and 8 (top).

Why not the router's own passes
-------------------------------

The flow had a repair in the router's session (route_repair.tcl as POST_DETAIL_ROUTE_TCL): take the wires off the
nets at each violation and call detailed_route again. On the slice's loaded database, with the wires of the two
nets at the violation taken off and everything else routed, detailed_route routed every net again: its 0th
iteration was at 80% after 8 min 22 s with 1,084 violations, the pace of a whole first route (the slice's took
82 minutes in signoff_run10). The run was stopped there. A second detailed_route in the router's own session
does the same (closing: "Each round of antenna repair, and any ECO, reruns the router's first passes"). The passes
are removed from both configs.

The round's own router step instead holds every other net (made special, with the shapes near the nets to route
kept as fixed shapes; eco_hold_nets in eco/eco_steps.tcl), which routes only the nets that lost their wires.

Second router run in one session: DRT-0218, reproduced
------------------------------------------------------

eco_top_second stopped its second router run on DRT-0218. The same happened on the slice: the first run routed
table_read_data[47] and ended with 2 violations against the pins of table_read_data[38] and [39]; the second run,
on those three nets, stopped at once:

::

   eco: detailed route, attempt 2, 3 nets
   [WARNING DRT-0215] Pin u_translation.u_macro/rdata_out[39] not covered by guide.
   [ERROR DRT-0218] Guide is not connected to design for net table_read_data\[39\]
   [ERROR DRT-0218] Guide is not connected to design for net table_read_data\[38\]

Both nets had been held in the first run. A hold and release of table_read_data[38] alone, in a separate session
(no routing), gave back the same 11 guides in the reverse order, and its two pins in the reverse order too; making
the guides again with global_route -start_incremental and -end_incremental changed none of them ("0 with new
guides"). So the guides are not what changed; the pins, disconnected and connected again for the hold, are the
likeliest cause of the router's finding them uncovered. The cause inside the router was not traced further. The round now runs the router
once: a run that leaves violations lists the nets at them (and at a DRT-1231 stop, the nets of the pins without
access) in a file, and eco/eco.mk runs the whole round again from the start database with those nets freed too,
up to three runs, only while a run finds nets that it held.

The slice's violation
---------------------

Freeing only the two nets named by the router's report left the violation where it was (1 violation after 24
iterations, then against rdata_out[45]). The route of table_read_data[47] (its wire read from the database)
leaves the macro pin on M4, drops on M3 to the free track between the pins of [45] and [46], and climbs to M5 at
x = 32.076 um, because the global router's guides give it only the gcell column at the macro's edge, where the M5
tracks carry the other rdata nets. Freeing every net with a pin or a wire within 1 um of the violation (46 nets, of
which 43 have pins to route) still left 1 violation. With those nets' guides also widened by 0.6 um (about a
gcell) on every side, the router found another way out:

.. list-table::
   :header-rows: 1

   * - try
     - nets routed
     - violations by iteration
     - left
   * - the two nets of the report
     - 1 (table_read_data[45] has no wire: its only pin is the macro's)
     - 5, 2, 2, ... (24 iterations)
     - 2
   * - the nets within 1 um, guides as routed
     - 43
     - 54, 2, 2, 1, ... 1 (24 iterations)
     - 1
   * - the nets within 1 um, guides widened by 0.6 um
     - 43
     - 592, 10, 4, 0
     - 0

The slice's round changed no cell: at 1086.9 ps on sign-off's parasitics the routed slice has setup +23.2 ps and
hold +7.2 ps in func, and +14.1 ps of hold in shift, above the round's margins (10 and 3 ps).

Sign-off of the repaired slice, and the held shapes
---------------------------------------------------

Sign-off of that slice (`signoff run signoff/dje_slice.toml -j 3`, whole) gave SIGNOFF FAIL: 27 checks pass, the
router's violation is gone, but three new ones stood beside the rerouted wires, and the deck found one of them:

::

   OPEN  routing  fail rules/Corner_Spacing/M3: 2 ... _02959_ and table_write_data[1] at 42.039 72.457 um,
                  net2002 and net2008 at 31.671 76.309 um
                  fail rules/Corner_Spacing/M5: 1 ... net2011 and net4348 at 56.532 76.405 um
   FAIL  drc      fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (42.04, 72.46)

Each pair is a net that the round routed (its wire differs from the start database's) and a net that it held (its
wire is the same), which was read wire by wire in a separate session. The router had reported none of them.

First guess: the held nets were copied as shapes rebuilt from their wires' path points, with each RECT patch (which
the wire decoder cannot return from Tcl) held as a square of twice the layer's width. The copy now takes the wire's
own shapes from dbWirePathItr, which gives every segment and patch exactly with its extensions (vias still come
from the decoder, at their points). That made the router converge better on the top (below), but on the slice the
same round, with exact shapes, left 9 violations at sign-off's routing check (`--only routing,drc`), the two
Corner_Spacing ones above among them, and new Lef58EolKeepOut and Lef58SpacingEndOfLine ones between routed and held
nets. So the copies' shape was not the cause. The router does not hold its new wires to the end-of-line and corner
rules against the held nets, whose cell pins are also disconnected for the run; which of the two it misses was not
traced.

A check of the round's own result
---------------------------------

The round now checks what it routed, with the router's own checker (drt::check_drc) on the written database in a
session of its own (eco/check_round.tcl; in the round's session the checker returned no marker at all). check_drc
marks shapes that sign-off passes: 45 markers between two nets on signoff_run10's routed top, whose sign-off
routing check passed, and 276 markers of all kinds on the first repaired slice, against sign-off's 3. So a marker
counts only if it is new against the start database's own check (eco/check_start.tcl) and lies between two nets
of which one was routed. A run whose check fails lists the nets at its markers for the next run.

On the slice this did not converge: the first run (38 nets) left 22 such markers, the second (382 nets, with the
nets near those markers freed) 2 router violations, the third (400 nets) 131 markers on the first form of the
count, which still took markers of the start database. Each run frees held nets that then meet other held nets.

The top
-------

The top's round at 1086.9 ps on sign-off's parasitics of signoff_run10's top, with the slice views that the top was
built with:

::

   eco: before the round: setup -6.3 ps (7 endpoints under 0, tns -27.7 ps), hold -20.3 ps (44), 2 slew
   eco: after the Vt swaps: setup 10.8 ps (0 endpoints under 0), hold -20.3 ps (44), 2 slew
   eco: after hold repair: setup 10.8 ps (0 endpoints under 0), hold 5.0 ps (0), 0 slew
   eco: after the edits, shift: hold 13.8 ps (0)
   eco: 159 cells with new or moved pins, 317 of their nets and 208 crossing or named nets to route again

With the approximate held shapes its router run on the 525 nets went 862, 135, 32, 28 and then stayed between 8 and
12 violations up to its 20th iteration, where it was stopped. With the exact shapes it reached 0 at the 6th iteration (722, 166, 123, 12, 5,
5, 0). Sign-off's checks of that database (`--only routing,slack,electrical`, with the top's own final report and
GDS of the round) gave:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_run10's top
     - after the round
   * - setup at SS
     - -6.3 ps (7 endpoints)
     - +5.9 ps
   * - hold at FF
     - -20.3 ps (8 endpoints)
     - +3.6 ps
   * - slew over the limit
     - 2 slice pins (66.0, 63.3 ps)
     - 1 (u_slice1/rtn_bucket[126], 66.0 ps)
   * - routing check
     - pass
     - 70 violations: Corner_Spacing on M2 (9), M3 (50) and M4 (3), Lef58EolKeepOut (6) and
       Lef58SpacingEndOfLine (2) on M4, all between a routed and a held net

So the round's edits close the top's timing at 920 MHz by sign-off's own timing, and its routing step is what
fails. The repaired slice input over its slew limit had been repaired to the limit on the estimate; repair_design
in the rounds now keeps the flow's margins (SLEW_MARGIN, CAP_MARGIN).

Every net through the router
----------------------------

The round can instead hand every net to the router with the wires and guides that it has (ECO_ROUTE_ALL=1), so
that all nets are held to every rule. That routes the whole level again, at the pace of a first routing:

.. list-table::
   :header-rows: 1

   * - level (threads)
     - nets without wires
     - violations by iteration
     - end
   * - top (8)
     - 1,322 (341 cells with new or moved pins: repair_design now keeps the 20% slew margin)
     - 7,448 (28 min), 1,317 (18 min)
     - stopped in its third iteration on DRT-1231 (u_lookup.value_bucket[37]$_DFF_P_/SE without access point),
       the trap of 'signoff help closing'; the round lists the net for a next run
   * - slice (4)
     - 38
     - 1,282 (22 min), 1,149 (17 min)
     - stopped after its second iteration, at that pace a whole routing or more

So neither form of the round's routing is a stage yet: the first is fast and breaks rules against held nets, the
second costs a first routing per run and had not converged. Until one of them routes clean, make signoff keeps the
router's own result at both levels, and the repair targets (slice-repair, top-repair) stand for use by hand. 
One more difference between a held net and a routed one was tried on the slice: the held nets' cell pins kept
connected (the router then crashed at its end, with a segmentation fault, unless it ran with -no_pin_access, which
reuses the access points in the database). The router again reached 0 violations (76, 1, 1, 0), and the round's
check found the same kind of new markers, 25 between routed and held nets, all on M4 but one. Most are line-end rules;
one is a Metal Spacing marker 4 nm wide between a line end of the routed net2020 and the held clock net
clknet_leaf_4_clk on M4 at (32.53, 69.99) um. So the pins are not the cause. Where the router and the checker part
on line ends against the held copies (how the router reads a held net's special wire, or a shape that the copy
leaves out) was not traced; that experiment's code was not kept.

The router's single-step mode
-----------------------------

detailed_route -single_step_dr, then one drt::step_dr with the rip-up mode argument 3 and guides followed, on the
slice's 38 freed nets with every other net regular and routed: the step took 19 minutes at 4 threads over the
whole die and ended with 1,353 violations, and the round's check found 210 new markers between routed and other
nets (510 in all, 267 as on the start database). The meaning of mode 3 was taken as the router's incremental
mode without a document to confirm it; as run it is no better than routing every net.

The 960 MHz slice round with this code
--------------------------------------

`make -f eco/eco.mk eco-slice` (1041.7 ps, 4 threads) ran again on signoff_run10's slice at commit 904b929's eco/
code: setup -22.0 to +12.1 ps by threshold swaps alone, as in eco_slice_second, no net to route, and the check of
its routing passed on the start database's own markers:

::

   eco: check_drc on the start database: 268 markers
   eco: no net to route
   eco: check_drc: 268 markers, 268 of them as on the start database, 0 new between two nets of which one was routed here
   eco: the check finds no violation at the routed nets

That is the path of make signoff's stage eco_slice. The top's stage eco_top takes the routing step above and is
expected to stop on its check, with the listed nets, until that step routes clean.

