top_eco_trial: timing ECO on the routed top, which did not route clean
========================================================================

The routed top of top_route_second (flow variant base) was taken through the ECO stage
flow/scripts/top_eco.tcl with `make -f flow/top.mk top-eco NUM_CORES=8`, in the flow variant eco. The stage times
the routed database on the flow's own extraction (6_final.spef, read once for each corner) in the sign-off mode
func. It failed: detailed routing ended after its 64 iterations with 1,195 violations, so the variant is not signed
off, and sign-off reads the base variant (top_signoff_first).

Why an ECO, and what the clock figures over every level showed
---------------------------------------------------------------

Sign-off's partial run of the base top missed hold by 13.4 ps at FF (60 endpoints), slew at 446 pins at SS and
clock slew at 68 clock pins at TT. The project's clock script (make -f scripts/flat.mk check-clock-tree, on that
run's layout and parasitics) gave these arrivals of clk at SS in func, in ps from the clk port:

.. code-block:: text

   level       sinks  hclk sinks  late min   mean      max  early min
   malaga_dje   6309         244     495.3  530.4    585.0      429.2
   u_slice0     4453           0     572.4  589.0    612.6      500.7
   u_slice1     4453           0     556.4  573.0    596.5      486.9
   u_slice2     4453           0     549.3  566.0    589.5      480.6
   u_slice3     4453           0     546.9  563.5    587.1      478.4
   Insertion delay 612.6 ps (limit 595 ps)
   Skew 183.4 ps, latest late less earliest early arrival (limit 100 ps)

The slice clock pins were reached at 298.1, 285.9, 279.0 and 277.1 ps with 111.4, 85.8, 86.0 and 82.3 ps of slew.
Measured from its own pin, a slice's flops arrive 270 to 310 ps late (287 ps on average), and its earliest early
arrival is 201 ps after the pin's late arrival. At SS an early arrival is 0.875 of the late one over the whole
path. Two findings follow:

- The top's tree balanced its registers to a slice latency of 250.7 ps, the mean of the slice view's
  min_clock_tree_path and max_clock_tree_path (225.9 and 275.4 ps). Flat timing gives 287 ps, so the top's own
  sinks stand about 40 ps before the slices' flops.
- Even with every top sink placed perfectly, skew is about 109 ps plus an eighth of the slice pins' arrival, some
  140 ps at 260 ps: the slice's own tree spreads 74 ps from early to late, against 25 ps in the plan. The 100 ps
  target needs a tighter slice tree and a shorter trunk; no change at the top can reach it.

What the stage did
------------------

.. code-block:: text

   top_eco: before the ECO: worst setup +29.5 ps, worst hold -13.4 ps, 446 slew and 2 capacitance violations
   top_eco: slice pins late 298.1 285.9 279.0 277.1 ps, slew 111.4 85.8 86.0 82.3 ps
   top_eco: trunk west takes BUFx16f_ASAP7_75t_L
   top_eco: trunk east takes BUFx12_ASAP7_75t_L
   top_eco: trunk centre takes BUFx16f_ASAP7_75t_L
   top_eco: trunk turn takes BUFx16f_ASAP7_75t_L
   top_eco: trunk root takes BUFx16f_ASAP7_75t_L
   top_eco: slice pins late 269.4 257.4 260.5 258.6 ps, slew 103.9 76.8 85.8 82.1 ps
   top_eco: clock slew round 0, 53 clock cells upsized ... round 3, 1 clock cells upsized, 2 left over 75 ps
   [INFO RSZ-0034] Found 582 slew violations.  Resized 348 instances.  Inserted 69 buffers in 289 nets.
   top_eco: after the clock and slew repair: worst setup +29.5 ps, worst hold -19.6 ps, 50 slew violations
   [INFO RSZ-0046] Found 247 endpoints with hold violations.  Inserted 185 hold buffers.
   top_eco: after the ECO, before routing: worst setup +25.4 ps, worst hold +12.0 ps
   top_eco: 726 instances resized, added or moved, 1445 nets to route again

Each trunk size was timed on the extracted wires; BUFx24 was slower than BUFx16f at every stage because of its
input load. A first version resized cells with the database's swapMaster, which the timer did not see, and read
the same arrival for every trial; the stage now resizes through replace_cell and updates timing before each
reading. The two leaf buffers left over 75 ps (clkbuf_leaf_20_clk and clkbuf_leaf_21_clk) each drive clock gates
spread over about 100 um, where the wire, not the driver, sets the slew.

Routing
-------

Detailed routing rerouted the whole top. Its 2nd iteration stopped with DRT-1231 on
u_lookup.compare_bucket[25]$_DFF_P_/SE, a pin whose neighbours did not move; the stage took that net's wires off
and started routing again, as it is written to, and the second attempt passed that point. A first attempt with the
stage split in two rounds met the same stop at the same pin. The counts by iteration were 13,248, 2,398, 2,182,
1,217, and then 1,195 at every iteration from the 4th to the 64th; the first attempt had also come to 1,195 after
its 1st iteration:

.. code-block:: text

   781 Metal Spacing, 129 Short, 128 Lef58CutSpacingTable, 116 Lef58EolKeepOut, 21 Lef58SpacingEndOfLine,
   18 Recheck, 2 Cut Short; 819 of them on M1 and M2
   by 50 um tile: 318 at x 200-250, y 100-150 um; then 115, 92, 82 and 80 in other tiles of the row y 100-150

They lie in the band between the lookup macros and the slices, mostly at its centre, where the lookup unit's logic
is densest and where the hold buffers and slew buffers went. A count that no iteration changes points at shapes
that the router does not rework: most likely the wires of untouched nets that run over the pins of the new and
moved cells, since the stage takes wires off only the nets of changed cells. This was not checked in this run.
The next attempt should also take the wires off every net that crosses a new or moved cell, and pad the new cells
(set_placement_padding on the added instances).

Extracted figures of the unclean database
-----------------------------------------

The stage report on the ECO's own extraction (flow mode, the top's own sinks; wires with shorts make these
figures approximate):

.. list-table::
   :header-rows: 1

   * - figure
     - base (top_route_second)
     - eco (this run)
   * - worst setup slack, SS (ps)
     - -95.6 (flow mode's test-mode paths)
     - +14.6
   * - worst hold slack, FF (ps)
     - -13.4
     - -2.6
   * - top's own insertion at SS (ps)
     - 585.0
     - 576.0
   * - top's own skew at SS (ps)
     - 155.8
     - 165.6
   * - hold buffers
     - 2,019
     - 2,269
   * - router violations
     - 0
     - 1,195

Hold improved and the test-mode paths left the flow's report once the stage timed in func, but the top's own skew
grew: the slew step upsized BUFx2 balancing cells, which the tree had put there to delay their groups, so those
groups came earlier (late minimum 495.3 to 470.2 ps). A clock slew repair must keep each group's delay, for
instance by a stronger cell in front of the balancing chain's last stage or by splitting the leaf.
