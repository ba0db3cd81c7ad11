signoff_run19: the mended RTL laid out again, stopped short of the top's sign-off
=================================================================================

``make signoff`` from an empty build folder (build/ a link to a new folder under /var/cache) on a new machine of
the same kind (15 cores, 47 GB). The slice's stages were started first, at 19:17 at commit 24e601c, with
``stage.py run`` aimed at the slice's stages alone, because the slice's RTL does not change and its stages take
the first half hour. The whole run then started at 20:31 at commit ba5bf7b, the RTL mends
(runs/rtl_result_stall_crossing.rst). Its stage slice_synth ran again, since its inputs name every RTL file, and
wrote 1_synth.odb and 1_synth.sdc byte for byte as before (checked in a scratch build), so the later slice stages
were kept. It is not a run at one commit: the bench (527806c, e0a0b32) and 7a1126d came in during it, as below.

The slice
---------

slice_route took 45 minutes (19:30 to 20:15, 8 threads). The routed slice has signoff_run18's cell area
(3,232.5 um2) and power (17.785 mW) but routed differently in detail: setup +34.2 ps against +32.4 ps, hold
+6.8 ps against +7.3 ps, wire length 154,070 um against 154,054 um. Its sign-off (stage slice_signoff, 20:52,
bench of ba5bf7b) failed:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 61.257 ps (at most 60), u_miss.g_entry[8].g_field[0].field_bank[1]$_DFF_P_/CLK; 12 of 4449 pins over
   FAIL  bench        14 of 15 items passed
           fail run/test=admission: BENCH FAIL: filler beat: beat not accepted in 1000 cycles
   SIGNOFF FAIL dje_slice (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, clocks

The bench failures come from the bench of ba5bf7b, whose admission run still offered beats while the results
were held, which the new rule forbids; the bench was reworked in 3eba7d4 and b5475e5, and its runs pass on the new
RTL under sign-off's bench, coverage and mutant checks (the CI run of cb271a0). The clock slew is the slice's own:
two ICGx1 gate copies with six flops each reached 61.3 ps at TT, and the gate sizing is changed for it
(runs/slice_gate_size.rst, commit 4283093, not yet through routing). The record check passed (17 of 17), setup,
hold, IR, DRC and LVS passed. The 960 MHz slice (eco_slice, 12 minutes) was built; its sign-off was stopped,
because it ran the same bench.

The top, first build
--------------------

top_place took 15 minutes and top_cts 11. At the tree stage (flow measure, placement estimate with the clock on
M6 and M7): setup +2.4 ps, hold +39.9 ps at FF, clk's late arrivals 384.4 to 404.1 ps at SS (spread 19.7 ps,
26.1 ps in signoff_run18), 1,436 clock cells (1,244, hclk's tree now built too), 8,605 hold buffers (8,672),
standard cell area 5,808.9 um2. Global routing then stopped after its 30 extra iterations (31 minutes):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1471944        305995           20.79%             1 /  0 /  1
   M6             1114382        194483           17.45%             1 /  1 / 40
   M7             1129118         37308            3.30%             0 /  2 / 96
   Total          8362575       1308433           15.65%             2 /  3 / 137
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 12%
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow is in the layer assignment: the two-dimensional congestion report lists only four gcells with one
track over, none on M6 or M7, while M6 and M7 carry 136 of the 137. The clock nets above the leaves are held to
M6 and M7 with the tree's double-spacing rule, and signoff_run18 had routed the same configuration without
overflow, so this netlist stood at the edge of those layers' capacity after the platform's 25% adjustment. Where
on the die the assignment overflowed was not read out. Commit 7a1126d lowers the adjustment on M6 and M7 to 10% in
a hook before global routing (flow/scripts/top_grt_layers.tcl).

The top, second build (7a1126d)
-------------------------------

The configuration is an input of every top stage, so the top was built again from synthesis (21:45), with the
same placement and tree figures as the first build. Global routing ended with no overflow on any layer and
779,901 um of wire (844,079 um in the failed build), and the repair after it left setup at +7.1 ps and hold at
+45.0 ps by the flow's measure. Detailed routing started at 23:18. Its first pass ended at about 23:55 with 16,635 violations, and its first
optimization pass was at 90% with 6,301 at 00:28, when this record was written (20 GB of memory); signoff_run18's
top had taken 42 minutes for the whole of detailed routing.

Not reached
-----------

The 960 MHz round of the top, the top's sign-off at both revisions, flat timing, the clock figures over every
level, the scan shift of the top and the hand-off views were not reached before this record was written, and the
slice's sign-off at 960 MHz was stopped. The next whole run starts with the slice's new gate sizing, so none of
this run's slice or top databases will be kept.
