eco_pin_swap: the opens and shorts of signoff_run22's 960 MHz top
==================================================================

Sign-off of signoff_run22's 960 MHz top failed routing, lvs and parasitics on six nets, open and shorted in pairs at
the M1 pins of three cells (runs/signoff_run22.rst): net11970 and _20395_ at _38747_ (OR5x1), net12072 and _20400_
at _38738_ (OR5x1), net29530 and net29558 at _37700_ (OR4x2). Setup at u_dispatch.ready_q read -13.9 ps on them.

What was read
-------------

- The wires of the four nets at _38747_ and _38738_ are the same, shape for shape, in the routed 920 MHz top and in
  the 960 MHz database; the three cells keep their place, orientation and master (OR5x1_ASAP7_75t_SL and
  OR4x2_ASAP7_75t_SL).
- Their pins are not on the same nets. In the 920 MHz top _38747_ has A = _20395_ and C = net11970; in the 960 MHz
  database A = net11970 and C = _20395_. _38738_ swapped A and C the same way (_20400_, net12072) and _37700_ A and
  B (net29530, net29558). Each routed V1 thus lands on the pin of the other net.
- The round's log: the first repair_timing, called with -sequence vt_swap, reports "Resized 4 instances: ... 4 VT"
  and "Swapped pins on 3 instances" (RSZ-0043). repair_timing swaps the inputs of commutative gates even with a
  sequence of Vt swaps alone.
- The round rerouted the nets of cells that it added, resized to other pins or moved (eco_touched), and none of the
  three was one of those. Its check then counted only new router markers between two nets of which one was routed
  in the round: the check of its fourth run found 469 markers, 457 as on the start database, and left out the 12
  others, 6 of which are these shorts.

Change
------

- eco/eco_steps.tcl: the snapshot before the edits keeps each cell's pin-to-net list, and eco_rewired gives the
  cells whose pins moved to other nets. eco_unroute takes the wires off the nets that those pins left and joined,
  so that the router connects them again.
- eco/top_round.tcl: a round of Vt swaps alone (the top's repair after routing) calls repair_timing with
  -skip_pin_swap, since it routes nothing, and fails if any cell's pins moved to other nets.
- The round's check (eco_check) counts every new Short marker, whichever nets it joins.

Trial
-----

- eco_rewired on the routed 920 MHz top of signoff_run22, before and after swapping the nets of _38747_'s A and C
  by hand in the session: nothing before, "_38747_ {_20395_ net11970}" after.
- The round's check (eco/check_round.tcl, through the flow's Makefile as eco/eco.mk runs it, 4 threads) on the 960
  MHz database of signoff_run22: "469 markers, 457 of them as on the start database, 6 new, of which 6 shorts", and
  it fails with "6 violations at the routed nets". The markers are the six pin pairs that sign-off found, on M1
  at x = 58.07 to 58.19 um, 292.70 to 292.82 um and 334.22 to 334.30 um. The same check passed that database
  before the change.

In signoff_run23
----------------

signoff_run23's repair after routing of the 920 MHz top (commit df76796) ran the round of swaps alone first, with
-skip_pin_swap: one Vt swap, setup -14.1 ps unchanged at u_dispatch.ready_q, so it failed. The whole round then
swapped the pins of one cell (RSZ-0043) and rerouted its 2 nets (eco_rewired: "1 cells with pins on other nets, 2
more nets to route again"); its check found 542 markers, all as on the start database, and sign-off's routing,
LVS and parasitics checks passed. But the round had read setup +13.4 ps after the swap, with the two nets on an
estimate, and sign-off read -17.5 ps on the routed result, against -14.1 ps before the round: the swap gained
nothing once routed. Since 9c9e420 no repair_timing call of the top's round swaps pins, so that a failing path goes
on to the round's long-wire repeaters and resizing. The slice's round (eco/slice_round.tcl) still lets
repair_timing swap pins, and now reroutes their nets; its timing of them has the same weakness.

Not done
--------

The round was not run again on signoff_run22's top.
