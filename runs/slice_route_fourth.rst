slice_route_fourth: the slice of the whole sign-off run, and the router's last violation
========================================================================================

The slice was rebuilt from RTL as the first stages of the whole `make signoff` run signoff_run10 (scripts/stage.py,
8 threads a stage): synthesis, floorplan, placement and tree at commit b3e0418 and, after a resume, the final
stage at commit db9837d (the stages before it had the same inputs at both commits, which their stamps record).
New in the flow since slice_route_third: the slew and timing repair after global routing (runs/top_slew_repair.rst),
the router repair in the router's session, and the clock trim on the routed extraction (runs/clock_trees_third.rst).

Sign-off (`signoff run signoff/dje_slice.toml -j 4`, the stage slice_signoff) gave SIGNOFF OPEN: 28 checks pass and
routing stands open on its pending row.

.. list-table::
   :header-rows: 1

   * - figure
     - slice_route_third
     - slice_route_fourth
   * - setup at SS (sign-off)
     - +19.4 ps
     - +23.2 ps
   * - hold at FF (sign-off)
     - +7.0 ps
     - +7.7 ps
   * - slew repair after global routing
     - none
     - 5 nets (1 and 4 in its two passes), setup +20.2 ps and hold +12.0 ps at the global route
   * - router violations by iteration
     - 9,629, 1,302, 1,038, 103, 6, 6, 1 ... 1
     - 9,478, 1,479, 941, 43, 6, 6, 1 ... 1 (64 iterations)
   * - clock trim
     - none
     - 95 drivers in SLVT, latest sink 320.4 to 316.5 ps (flow's extraction, flow's clock pin edge)
   * - sign-off clock skew at the slice's own sinks
     -
     - 30.5 ps, latency 276.7 ps
   * - power (sign-off)
     - 15.53 mW
     - 15.54 mW
   * - cell area
     - 3,202.2 um2
     - 3,203.2 um2

The router's last violation is the one of slice_route_third, at the same place:

::

   routing  rules/Lef58EolKeepOut/M4  fail  1 in .../routing/violations.txt:
            table_read_data[45] and table_read_data[47] at 32.131 80.052 um

It is the third attempt at it, and it failed for a reason of the flow's own. The repair in the router's session
read the two nets from the router's report and found neither in the database, because it stripped the escapes of
the bus brackets (the database names them table_read_data\\[45\\]), so it routed nothing:

::

   route_repair: pass 0, 1 violations, nets table_read_data[45], table_read_data[47]
   route_repair: no signal net to route again

The lookup is mended at commit 2368cc4 and a missing net is now a warning; the mended repair has not run yet. A
trial on a copy of this run's routed database (5_2_route.odb) took the wires off the two nets, read the global
route's guides back (read_guides) and called the router again: it routed every net again, ended its first two
iterations on 1,299 violations each, 18 to 19 minutes an iteration at 4 threads, and was stopped. The router thus
needs its own session for the repair, and the kit's DRC deck still passes the spot.
