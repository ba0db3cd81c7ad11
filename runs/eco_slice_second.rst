eco_slice_second: the slice's ECO to 960 MHz on the database of the whole sign-off run
======================================================================================

The round of eco_slice_first was run on the routed slice of the whole sign-off run signoff_run10
(slice_route_fourth), with that run's sign-off parasitics (stage slice_parasitics), at commit 8e5e099:

::

   make -f eco/eco.mk eco-slice eco-slice-parasitics eco-slice-views ECO_THREADS=4

Worst paths before
------------------

At 1041.7 ps in func, 29 endpoints missed setup at SS, all in the miss unit, as in eco_slice_first:

::

   eco: before the round: setup -22.0 ps (29 endpoints under 0, tns -359.1 ps), hold 6.7 ps (0)
   u_miss.second_bucket[10]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1238.47 1260.51  -22.04 (VIOLATED)

What the round changed
----------------------

The Vt swap alone closed setup. No cell changed its pins, so no net was routed again, and the database keeps the
routing of its start, with its one router violation (slice_route_fourth).

::

   [INFO RSZ-0051] Resized 17 instances: 0 up, 0 up match, 0 down, 17 VT
   eco: after the Vt swaps: setup 12.1 ps (0 endpoints under 0, tns 0.0 ps), hold 6.7 ps (0)
   eco: after the edits, shift: ... hold 14.1 ps (0)
   eco: no net to route

The touched count (`python3 eco/touched_count.py`) against the start:

::

   touched_count:   swapped       17  _17047_, _18327_, _20705_
   touched_count:   touched       17  0.09% of 19054, limit 4%
   touched_count: PASS

The ECO slice's LEF equals the one that the top was built with (cmp in eco-slice-views).
