slice_route_first: first slice pass to GDS
==========================================

The slice went from the placed MISS_ENTRIES = 12 database through the balanced clock tree of slice_cts_balance, global and detailed routing, filler cells, extraction and GDS. The tree was built by the same CTS step as `make -f flow/flow.mk slice-cts`, run at 1 thread in a side variant of the work area and copied into it, and routing and finishing ran with `slice-route` and `slice-final` at 6 threads. From the tree on, every stage loads SS and FF together, with the macros' typical views in both. Setup and hold were repaired after the tree with margins of 10 ps and 8 ps (3,351 HB4xp67 delay cells), and again after global routing (57 cells moved to SLVT and 2 sized up for setup, 68 BUFx2 for hold).

Global routing ended with no overflow after three extra iterations. Detailed routing needed five iterations and about 70 minutes, most of it in the first three:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8314.
   [INFO DRT-0199]   Number of violations = 1107.
   [INFO DRT-0199]   Number of violations = 866.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 0.

Antenna repair found nothing to repair. The final report reads the extracted SPEF once for each corner:

.. code-block:: text

   worst setup slack slow       13.5 ps
   worst hold slack fast        2.8 ps
   clk insertion slow           323.1 ps latest late
   clk skew slow                71.7 ps latest late less earliest early
   clk spread slow              37.5 ps of late arrivals, 285.7 to 323.1 ps
     u_build.u_macro/clk        285.7 ps late, 252.3 ps early
     u_value.u_macro/clk        287.1 ps late, 253.6 ps early
   SLVT cells                   201 (0.9%)
   hold buffers                 3419 (BUFx2_ASAP7_75t_L 68 HB4xp67_ASAP7_75t_L 3351)
     before macro inputs        75

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree (placement parasitics)
     - after routing (extracted)
   * - worst setup slack at SS (ps)
     - +36.0
     - +13.5
   * - worst hold slack at FF (ps)
     - +5.0
     - +2.8
   * - insertion delay at SS (ps)
     - 331.0
     - 323.1
   * - nominal spread at SS (ps)
     - 24.3
     - 37.5
   * - skew at SS, latest late less earliest early (ps)
     - 66.9
     - 71.7
   * - global route overflow
     - not run
     - 0
   * - detailed route violations
     - not run
     - 0
   * - standard cell area (um2)
     - 3,427.3
     - 3,432.3
   * - SLVT share
     - 0.7%
     - 0.9%

The sign-off subset (placement, macros, grid, routing, slack, clocks, electrical) read the same slack: setup +13.5 ps in func at SS and hold +2.8 ps at FF in both modes. It measured a clock slew of 35.3 ps and a port register skew of 13.2 ps. Every item passed except the port buffers: the four scan_out ports are driven straight from the last flop of each chain, because the chains are stitched after the flow has buffered the ports.

Three results miss what was intended. The hold slack at FF is 2.8 ps, short of the 4 to 6 ps to be left for flat timing in the top. The worst hold path is a direct scan connection (u_issue.read_code[3] to u_miss.g_entry[0].code_bank[7] SI), which had slack above the margin on placement parasitics. With extracted wires the two larger macros are clocked about 20 ps before the median flop, so the nominal spread grew from 24.3 to 37.5 ps. Their buffers are fed two levels above the leaves across up to 56 um of M5, which the placement estimate made slower than it is. The setup slack fell by 22 ps from the tree to routing and lies on the path from the return entry register to the second bucket register in dje_miss.

The next pass should buffer the scan_out ports before the tree, raise the hold margin (or repair hold again on the extracted database), and feed the macro buffers from one level lower or behind a BUFx2.

Not checked: the KLayout DRC deck and LVS on the GDS, power and IR drop, antenna rules as signoff reads them, and equivalence of the final netlist.
