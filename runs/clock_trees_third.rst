clock_trees_third: the clock over every level, judged on the routed extraction
==============================================================================

This is the third attempt at the skew over every level, after top_eco_trial (upsizing the top's leaf cells on the
routed database, which did not route clean) and clock_trees_second (the slice's macros fed higher, the top's trunk
rebuilt with a driver at each slice pin, and the top's registers balanced to the slices' mean latency). That run
left 128.9 ps against 100 ps, with insertion at 533.3 ps.

Where the skew comes from
-------------------------

The project's clock script takes skew as the latest late arrival less the earliest early arrival over every sink
of every level at SS. On the routed top of top_route_third the early arrival of a sink was 0.872 of its late one
(404.5 against 464.0 ps), so a window of late arrivals from L to H gives a skew of about H - 0.872 L. The routed
database was read with sign-off's parasitics at SS (the top's own sinks, and the slice clock pins, whose flops
follow 269.4 to 305.9 ps later by the slice's views):

.. list-table:: Late arrivals in ps at SS, routed top of top_route_third
   :header-rows: 1

   * - sinks
     - min
     - 2%
     - 10%
     - median
     - 98%
     - max
   * - the top's own (6,309)
     - 464.0
     - 472.6
     - 479.2
     - 490.0
     - 506.6
     - 527.9
   * - slice flops (pins 228.2 to 231.8 ps)
     - 493
     -
     -
     - 515
     -
     - 533

The top's own sinks alone span 64 ps, so even with the slices' flops inside that window the skew would be about
528 - 0.872 x 464 = 123 ps. Moving the top's registers later does not help: for a shift s of the top's window,
the skew is 533 - 0.872 (464 + s) while s is under 5 ps and 123 + 0.128 s above it. The skew can only be met by
narrowing the top's own window to about 35 ps inside the slices' window, and the slices' own spread of 36.5 ps
then leaves about 0.128 x 499 + 36.5 = 100 ps. The earliest 10% of the top's sinks are the gated subtrees of the
dictionary loader's beat gate (465 to 471 ps) and of the lookup unit's word gate (472 to 474 ps), balancing groups
and ungated leaves (470 to 479 ps); the latest 2% are balancing groups (506 to 514 ps).

Why the tree stage cannot see it
--------------------------------

The top's tree is built and balanced on the placement estimate, where the same sinks spread by 29.9 ps. The
global route's parasitics were tried as a better basis on the database of top_route_third (5_1_grt.odb) and were
not one: they placed the top's sinks at 482.6 to 578.5 ps (median 508.3) and the slice pins at 222.7 to 240.3 ps,
while the routed extraction gives 464.0 to 527.9 ps and 228.2 to 231.8 ps. The global route errs by different
amounts on different groups, so balancing on it was not put in the flow.

Attempt: trim on the routed extraction
--------------------------------------

The trim in the final report's session (flow/scripts/clock_trim.tcl) extracts the routed wires and gives each
leaf group that arrives more than 8 ps after the median an SLVT driver, which has the same footprint and pins, so
no wire changes; a round that costs func setup or hold, or shift hold, is undone. A slower threshold for the
early groups is not available at the top, whose flow reads only LVT and SLVT cells, and a smaller driver would
move its pins and need routing again. On the databases of the previous round:

.. list-table::
   :header-rows: 1

   * - level
     - drivers swapped
     - latest sink before
     - latest sink after
     - slack
   * - slice (flow's extraction, flow's clock pin edge)
     - 97
     - 319.4 ps
     - 315.4 ps
     - unchanged (setup +19.4, hold +7.1, shift hold +13.1 ps)
   * - top's own sinks
     - 134
     - 527.9 ps
     - 522.0 ps
     - unchanged (setup +0.7, hold -2.8, shift hold +10.8 ps in the flow's extraction)

A trial without routing, on the routed top with sign-off's parasitics, also put one BUFx4 in front of the register
tree and resized 24 to 31 leaf drivers a round for five rounds (smaller for early groups, larger and SLVT for late
ones). It brought the top's own sinks to 490.9 to 542.4 ps (2% 494.2, 98% 528.2 ps): the tails move little,
because the earliest groups are whole gated subtrees and their leaf cells are already near the slew limit. That
trial changed footprints and was not routed, so it stays a trial.

Result on the whole sign-off run
--------------------------------

The trim ran in the final stages of signoff_run10 (95 slice drivers and 229 top drivers in SLVT, slack kept) on
levels that the run had rebuilt from synthesis. The project's clock script over every level of that run
(`make check-clock-tree`, sign-off's parasitics of both levels):

.. list-table:: Late arrivals in ps at SS over every level
   :header-rows: 1

   * - level
     - sinks
     - late min
     - mean
     - max
     - early min
   * - malaga_dje (own sinks)
     - 6,309
     - 451.3
     - 489.7
     - 524.0
     - 392.9
   * - u_slice0
     - 4,453
     - 498.5
     - 512.5
     - 531.6
     - 430.3
   * - u_slice1
     - 4,453
     - 504.6
     - 518.7
     - 537.7
     - 435.7
   * - u_slice2
     - 4,453
     - 510.2
     - 524.2
     - 543.3
     - 440.7
   * - u_slice3
     - 4,453
     - 514.8
     - 528.9
     - 547.9
     - 444.9

.. list-table::
   :header-rows: 1

   * - figure
     - clock_trees_second (top_route_third)
     - clock_trees_third (signoff_run10)
   * - insertion over every level
     - 533.3 ps
     - 547.9 ps (limit 595 ps)
   * - skew over every level
     - 128.9 ps
     - 155.1 ps (limit 100 ps)
   * - the top's own late spread
     - 63.9 ps
     - 72.7 ps
   * - each slice's late spread
     - 36 to 40 ps
     - 33.1 ps
   * - slices' earliest late arrival, west to east
     - 228.2 to 231.8 ps at their clock pins
     - 498.5 to 514.8 ps at their flops

The trim narrowed the slices (by 3 to 4 ps) and the top's latest sinks, but the rebuilt top came out worse where
the skew is set. Its earliest sinks are the CDC counter's flops (u_cdc.counter, 392.9 ps early), 11.6 ps before the
earliest of the last round, and the four slice pins, which the tree stage put within 0.4 ps of one another on the
estimate, arrive 16 ps apart once routed, from west to east. The grid of this run puts M5 straps every 2.7 um,
also in the clk pin's channel, where the trunk runs, which is one difference from the last round that was not
isolated. So the third attempt leaves skew at 155.1 ps; the best figure stays 128.9 ps (clock_trees_second), and
the class stands open in signoff/pending with both. What limits it is the top's own tree, which spreads by 64 to 73
ps once routed against about 30 ps on the estimate that it is balanced on; a balance of the top's groups on the
routed extraction that may resize and move cells (and so needs routing again) is the remedy not yet tried.
