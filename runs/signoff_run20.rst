signoff_run20: the mended RTL laid out again, the top's repair after routing
============================================================================

``make signoff`` from an empty build folder (build/ a link to a new folder under /var/cache) on a new machine of
the same kind (15 cores, 47 GB), started at 00:53 at commit 59f652d with SIGNOFF_CORES=14 and
SIGNOFF_MEMORY_GB=42. It holds the RTL mends of ba5bf7b, the slice's gate sizing step of four flops (4283093) and
the top's global routing adjustment on M6 and M7 (7a1126d). At 03:35 the top's repair after routing failed on a
missing input (below); the run was stopped, the flow mended in 8cdc9db, and the same build folder resumed at
03:41, so every stage before top_final is from 59f652d and top_final onwards from 8cdc9db.

The slice
---------

Every slice stage ran once. slice_route took 24 minutes at 8 threads (45 in signoff_run19). Both revisions
gave SIGNOFF PASS, with the record check passing against runs/signoff.csv (17 of 17 items at 920 MHz):

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - 920 MHz (slice_signoff)
     - 960 MHz (eco_slice_signoff)
   * - setup, hold
     - +24.5 ps (SS), +5.9 ps (FF)
     - +10.2 ps, +5.5 ps
   * - clock slew at TT (at most 60 ps)
     - 44.1 ps
     - 44.1 ps
   * - clock latency, skew, port skew
     - 209.9 ps, 26.7 ps, 11.2 ps
     - the same
   * - power, IR drop
     - 17.64 mW, 0.437%
     - 18.16 mW, 0.455%
   * - cell area, placed cells, wire
     - 3,223.2 um2, 18,768, 153,797 um
     - the same, 13 cells resized
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS

The gate sizing step of four flops holds the clock slew at TT at 44.1 ps, as in runs/slice_gate_size.rst, against
61.3 ps in signoff_run19.

The top through routing
-----------------------

top_place took 9 minutes and top_cts 7. At the tree stage (flow's measure, placement estimate with the clock on
M6 and M7): setup +11.4 ps, hold +39.1 ps at FF, clk's late arrivals 389.4 to 409.5 ps at SS, 5,804.7 um2 of
standard cells, 8,567 hold buffers. Global routing ended with no overflow (13.3% of the resources used) under the
adjustment of 7a1126d, and detailed routing ended with 0 violations after 17,536 in its first pass; top_route
took 93 minutes in all, 55 of them in detailed routing (peak 23.4 GB). The routed top has 699,578 um of wire,
6,116.9 um2 of standard cells and 9,996 hold buffers. Its final report, on the flow's extraction with the clock
trim's 168 SLVT drivers, gives clk's late arrivals at the top's own sinks from 379.7 to 445.7 ps at SS (skew of
the top alone 118.4 ps, latest late less earliest early).

The repair after routing
------------------------

Sign-off's timing of the routed top (top-repair-timing, sign-off's parasitics at the 920 MHz period) read setup
-10.4 ps at SS on seven endpoints, the enables of the merge FIFO's slot gates:

.. code-block:: text

   u_merge.g_fifo[3].u_slot_gate.u_icg_copy13/ENA (ICGx2_ASAP7_75t_L) 1315.64 1326.06  -10.42 (VIOLATED)
   u_merge.g_fifo[5].u_slot_gate.u_icg_copy14/ENA (ICGx2_ASAP7_75t_L) 1318.73 1328.11   -9.38 (VIOLATED)
   needs_repair: by sign-off's timing: setup -10.4 ps at SS, setup over every level -10.4 ps at SS

The repair round stopped at its first line, ``test -s build/topflow/malaga_dje_repair/work/view_corrections.tcl``,
and top-final kept the routed database and passed, as it is written to. The round that the repair calls is the
960 MHz round, which since 9b8f63f and 37a826a needs flat timing's corrections of the views and its reference
arrival; the repair had not been needed since signoff_run13, so no run had shown the gap. Commit 8cdc9db runs
eco-top-start-flat inside top-repair, on the routed top's sign-off parasitics, the slice's sign-off parasitics
and its 920 MHz views, and gives the stage top_final the slice's parasitics as an input.

In the resumed run the round's Vt swaps alone took setup to +10.8 ps (0 endpoints under 0), hold +23.1 ps. The
round then routed its changed nets incrementally. Its first run ended with 0 router violations but 8 new check
markers between a routed net and its neighbour, so keep-outs were added and it ran again; the second ended with 3
router violations (2 shorts on M2, one cut spacing on V3); the third stayed between 64 and 72 violations through
its guide-tile iterations.
The fourth run of the round freed every wire of the changed region and had 3,807 violations left after three
passes at 05:30, when the run was stopped to land this record. The top's 920 MHz repair is therefore not made,
and the cause of the round's failure to route was not found.

The routed top, signed off by hand before its repair
----------------------------------------------------

Sign-off was run by hand on the routed top before its repair (``signoff run signoff/malaga_dje.toml -j 6 --out
build/signoff/malaga_dje_unrepaired``, the same 6_final that top_final had kept after its first failure):

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 252 s
           fail setup/func/SS: -0.010418 ns (at least 0), u_slice0/res_valid to u_merge.g_fifo[3].u_slot_gate.u_icg_copy13/ENA; 7 of 17280 endpoints miss, by 0.05363 ns in all
   FAIL  clocks       14 of 16 items passed, 651 s
           fail slew/func/TT: 60.678 ps (at most 60), u_dispatch.g_slice[3].g_slot[4].entry[18]$_DFF_P_/CLK; 10 of 6546 pins over

Every other check that ended before this record passed: lock, size, placement, structure, design, grid, equiv,
crossings (7 of 7), parasitics, electrical (13 of 13, so hclk's tree of 8006fc5 holds), corners, rtl, lvs, power,
macros, constrained, exceptions, sdc, coverage, bench (16 of 16, the bench of 59f652d), IR, gatesim (24 of 24) and
routing, DRC (3 of 3, 2,899 s), mutants (2 of 2), levels and goals. The record check failed on two figures, as
it is written to when a figure moves:

.. code-block:: text

   FAIL  record       16 of 18 items passed, 0 s
           fail setup_slack_ns: -0.010418, recorded as 0.018964 (within 0.0217)
           fail wire_length_um: 6.9959e+05, recorded as 7.2732e+05 (within 1.45e+04)
   SIGNOFF FAIL malaga_dje (not signed off): 27 passed; failed: slack, clocks, record; not applicable: frozen, antenna, rebuilt, faults

Power is 112.39 mW, as in signoff_run18 (112.4 mW). runs/signoff.csv was not written again, since the top is to
be built again. The clock slew at TT is
the slice's fault of signoff_run19 at the top, on a gate copy with one size step for every six flops; the flow
now takes one step for every four at the top too (runs/top_gate_size.rst, 54b1c92, not yet routed).

The project's own checks on the same sign-off output, by hand:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock figures over every level (scripts/clock_tree_figures.py)
     - insertion 445.7 ps (at most 595 ps), skew 118.4 ps (at most 100 ps, FAIL): the top's own sinks 379.7 to
       445.7 ps late, earliest early 327.3 ps (u_dispatch.g_slice[2].g_slot[6]); the slices 405.7 to 439.1 ps
   * - flat timing at 920 MHz (scripts/flat_timing.py, 2 jobs)
     - FAIL, setup -6.82 ps on 8 endpoints in func at SS, the merge FIFO's slot gate enables that the repair
       was to mend
   * - floorplan, SLVT share (stages floorplan and slvt_share)
     - passed in the first part of the run (03:35)

The skew over every level, 118.4 ps, is the lowest that a routed top has given (173.7 ps in signoff_run18, best
earlier 128.9 ps). What sets it is read in runs/clock_trees_sixth.rst, on copies of this run's top.

Not reached
-----------

The top's sign-off by the run itself, its scan shift, the hand-off views of both revisions, the 960 MHz round of
the top and its sign-off, touched count and own checks were not reached. The slice's databases and its 960 MHz
round are kept in the build folder; the top is to be built again from synthesis, since its configuration changed
(54b1c92), with the repair's routing failure still open.
