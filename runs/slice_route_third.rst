slice_route_third: the slice with its new tree, and the router's last violation
===============================================================================

The slice was rebuilt from its placed database of slice_route_second (same RTL, floorplan and placement) with the
tree of clock_trees_second and the repair in the sign-off modes (shift hold first, then func, then shift checked),
at 8 threads: `make -f flow/flow.mk slice-layout`. Its whole sign-off run, `signoff run signoff/dje_slice.toml -j 5
--record` at commit 10d74a7, gave SIGNOFF FAIL on one check, routing; 27 checks passed, among them slack, clocks,
electrical, drc, lvs, ir, bench, gatesim, mutants and coverage.

.. list-table::
   :header-rows: 1

   * - figure
     - slice_route_second
     - slice_route_third
   * - setup at SS (sign-off)
     - +31.4 ps
     - +19.4 ps
   * - hold at FF (sign-off)
     - +7.5 ps
     - +7.0 ps
   * - hold cells
     - 1,190 (at the tree)
     - 1,192 (96 BUFx2 and 1,096 HB4), 97 before macro inputs
   * - shift hold after the tree's repair
     - not timed in the flow
     - +14.2 ps (-42.2 ps in func before repair)
   * - clock late spread, routed, sign-off parasitics, 25 ps at the pin
     - 39.0 ps
     - 36.5 ps
   * - router violations
     - 0
     - 1
   * - cell area
     - 3,196.0 um2
     - 3,202.2 um2
   * - power (sign-off)
     - 
     - 15.53 mW

The router ended its 64 iterations on one violation, from the 6th stubborn-tiles iteration on:

::

   fail rules/Lef58EolKeepOut/M4: 1 in build/signoff/dje_slice/routing/violations.txt:
        table_read_data[45] and table_read_data[47] at 32.131 80.052 um

The kit's DRC deck passes, so only sign-off's reading of the router's report fails. Two repairs were tried on the
routed database (5_2_route.odb). Taking the wires off the two nets and calling detailed_route again, as a hook after
the router, found 1,314 violations at its first iteration and stayed there for four iterations, because the loaded
database holds no global route guides; it was stopped and taken out of the flow. The second, flow/scripts/route_repair.tcl,
routes the two nets again between global_route -start_incremental and -end_incremental before detailed_route. It
also ended its first pass at 1,314 violations, so the router re-checks the whole loaded database rather than the two
nets, and it was stopped to free the cores for the top's routing. The slice stays on the database with the one
violation, and routing stands open for the slice. The next attempt is to run the repair in the router's own session
(a hook after detailed_route, where the guides still exist), or to reroute the two nets with a small blockage at
the spot.
