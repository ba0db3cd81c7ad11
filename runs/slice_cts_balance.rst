slice_cts_balance: macro clock feed and branch balancing
=======================================================

The first clock trees of the slice were built from the placed MISS_ENTRIES = 12 database with BUFx12_ASAP7_75t_L, clock wires estimated on M5, SS and FF loaded together, and the three macro clock pins taken off clk before the tree builder ran. The write clock of the register file stays on its clock gate. Figures are from the flow's own mode with placement parasitics, late and early arrivals with the 5% derates.

In the first run each macro pin was put back on the leaf net of the nearest flop of the ungated branch. The ungated flops sit west of the value store, so its pin hung 49 um from its leaf, and with the 25 fF pin it arrived 37 ps after the latest flop:

.. code-block:: text

   clk spread slow              91.2 ps of late arrivals, 267.7 to 358.9 ps
     u_value.u_macro/clk        358.9 ps late, 316.0 ps early
   hold buffers                 3085 (HB4xp67_ASAP7_75t_L 3085)

Each macro then got a BUFx12 of its own in front of its clock pin. Fed from the level just above the leaves the macros were still 17 ps behind the flops, so the buffer is now fed from the level above that. The rest of the spread came from the tree builder, which clocks the 93 clock gates on a tree of their own: the flops of three value gates and of the return gate arrived about 30 ps before the median, and three replay place gates about 20 ps after it. Delaying only the early clock gates brought the late arrivals within 31.8 ps.

The clock tree script now groups the clock sinks by the cell that drives them (a leaf buffer, a clock gate that drives its flops directly, or a macro buffer). Every group whose mean late arrival at SS is more than 8 ps before the 90th percentile of all sinks gets a BUFx2 in front of its driver, in up to three rounds. It ran three rounds and inserted 417, 84 and 24 buffers:

.. code-block:: text

   slice_cts: round 0, late arrivals 270.9 to 327.6 ps, target 319.2 ps, 417 groups delayed
   slice_cts: round 1, late arrivals 290.0 to 331.9 ps, target 319.2 ps, 84 groups delayed
   slice_cts: round 2, late arrivals 308.8 to 332.3 ps, target 319.2 ps, 24 groups delayed
   clk spread slow              24.3 ps of late arrivals, 306.7 to 331.0 ps

.. list-table::
   :header-rows: 1

   * - figure, after the tree and its repair
     - macros on leaf nets
     - macro buffers
     - gates delayed
     - groups delayed
   * - late arrivals at SS (ps)
     - 267.7 to 358.9
     - 267.7 to 339.1
     - 293.4 to 325.2
     - 306.7 to 331.0
   * - nominal spread at SS (ps)
     - 91.2
     - 71.4
     - 31.8
     - 24.3
   * - skew at SS, latest late less earliest early (ps)
     - 126.8
     - 107.1
     - 73.7
     - 66.9
   * - value store clock, late at SS (ps)
     - 358.9
     - 339.1
     - 297.4
     - 312.5
   * - worst setup slack at SS (ps)
     - +46.7
     - +53.9
     - +58.2
     - +36.0
   * - worst hold slack at FF (ps)
     - +6.0
     - +6.0
     - +6.0
     - +5.0
   * - HB4 hold buffers
     - 3,085
     - 3,000
     - 3,197
     - 3,351
   * - standard cell area (um2)
     - 3,361.1
     - 3,353.2
     - 3,374.0
     - 3,427.3

The last column is the tree that went on to routing (slice_route_first). Its nominal spread meets the 25 ps that the specification's "Insertion delay and skew" plans inside a slice, and its insertion delay is 31 ps over the planned 300 ps. The balancing buffers cost 22 ps of setup slack and about 50 um2.

Only 75 of the hold buffers stand in front of macro inputs. Most of the rest are on scan paths from one flop's output to the next one's scan input, where the flow's mode times shift at the functional period and the early and late derates on the clock branches leave too little hold for a direct connection. The hold margin of 8 ps and the 8 ps of hold uncertainty add to that.

Not checked here: the arrivals with extracted parasitics (see slice_route_first), the clock slew limits, and whether a less aggressive target (the median in place of the 90th percentile) would keep more setup slack for the same spread.
