signoff_run21: the mended RTL with the top's gate sizing step of four flops (cut off in the top's routing)
========================================================================================================

``make signoff`` from an empty build folder (build/ a link to a new folder under /var/cache) on a new machine of
the same kind (15 cores, 47 GB), with SIGNOFF_CORES=13 and SIGNOFF_MEMORY_GB=42. It holds the RTL mends of
ba5bf7b and the top's gate sizing step of four flops (54b1c92). It ran in three invocations of the same build
folder; each later one reran only the stages whose inputs had changed. The machine was shut down during the
top's detailed routing, and the build folder was lost with it, so this run gave no routed top.

The invocations
---------------

1. The first stopped in top_cts. Detailed placement after the tree found no place within 27 um for a
   CKINVDCx20 dummy load (clkload58, 2 um wide) that the tree builder had put between the lookup macros
   (DPL-0036). The gates sized for four flops gave the builder bigger loads to balance. On a copy of the same
   placed top, the tree stage without dummy loads gave setup +9.0 ps, hold +40.8 ps at FF, a spread of clk's
   late arrivals of 20.1 ps and 8,622 hold buffers. Commit d302893 builds the top's tree with
   -dont_use_dummy_load.
2. The second ran the top's tree again and failed slice_signoff and eco_slice_signoff on sign-off's lock check:
   the bench's new scan_shift run had been added to tb/run.sh, which is one of sign-off's locked files. Commit
   a6d5cab puts tb/run.sh back as it was; scripts/bench_more.sh runs scan_shift instead.
3. The third, at a6d5cab, ran the slice's sign-off at both revisions and the top through global routing into
   detailed routing.

The slice
---------

slice_route took 25 minutes at 8 threads. The final report (flow's measure) gave setup +20.7 ps and hold
+4.6 ps, with 0 router violations, so the slice's repair after routing did not run. slice_signoff gave SIGNOFF
PASS (17 minutes at 4 threads) and eco_slice_signoff SIGNOFF PASS (21 minutes): at 960 MHz setup +11.1 ps,
hold +5.5 ps, 18.17 mW, 3,223.2 um2 of cells and 153,870 um of wire, and the record check passed against
runs/signoff.csv. The 920 MHz sign-off figures were not copied out of the build folder before it was lost.

The top through global routing
------------------------------

Global routing ended with no overflow. Its timing (flow's measure, global route estimate) missed setup by
18.9 ps on one endpoint, u_dispatch.ready_q's D pin (the registered admission, s_axis_probe_tready). The path
starts at m_axis_result_tready, an east port with 489.1 ps of input delay (45% of the period, the
specification's budget for that port), runs across the die to the dispatcher at the west end and through five
levels of OR5 gates. The repair after global routing did not mend it. ready_q's clock arrived at 362.5 ps
against the top's balancing reference of 432.2 ps; the paths that ready_q launches had +436 ps of setup slack,
and hold at its D pin +55 ps. Delaying ready_q's clock by some 30 ps (a buffer in front of its clock pin,
insert_buffer -load_pins, as useful skew) would meet the path on that estimate; it was not tried in this run.

Detailed routing had reached 70% of its first pass, with 1,181 violations, when the machine was shut down.

Not reached
-----------

The top's routed database, its repair after routing, its sign-off at both revisions, the 960 MHz round, flat
timing, the clock tree figures over every level, the scan shift on the netlists and the hand-off views.
