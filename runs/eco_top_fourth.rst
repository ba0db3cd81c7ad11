eco_top_fourth: the top's ECO against the mean clock arrival over every level
=============================================================================

The project's own checks were run on the ECO databases of eco_top_third for the first time (eco/eco.mk,
eco-check-slvt, eco-check-clock-tree, eco-check-flat-timing, eco-check-scan, in the work tree of signoff_run12
with that run's build folder):

::

   slvt_share: 292 of 19051 standard cells are SLVT: 1.53% (limit 25.0%)     (ECO slice)  PASS
   slvt_share: 831 of 47015 standard cells are SLVT: 1.77% (limit 25.0%)     (ECO top)    PASS
   clock_tree_figures: Insertion delay 549.0 ps (limit 595 ps)
   clock_tree_figures: FAIL: skew 161.6 ps is above the limit of 100 ps
   scan_shift: CHAIN 0 PASS ... CHAIN 7 PASS (1087, 1087, 1087, 1087, 97, 97, 2323 and 4179 bits)   PASS
   flat_timing: func   SS         -10.08    -47.45         10     27.55      0.00          0      108
   flat_timing: FAIL: func SS: setup slack -10.08 ps is below 0 ps, 10 endpoints violate

The insertion and skew are those of signoff_run12's tree, which the ECO does not touch. Flat timing fails where
sign-off, with the slice views, gives +10.4 ps.

Cause
-----

All ten endpoints are inputs of clk in u_dict_load (s_axis_dict_tvalid to ready_q, s_axis_dict_tdata to
table_write_data, and the enable of the beat gate). Sign-off's SDC counts the port budgets from the register
nearest the mean clock arrival of the registers that it sees (at_mean_arrival). With the slices as views that is
the top's 6,304 registers of clk, whose mean late arrival at SS is 483.6 ps; flat timing sees the slices' 17,808
registers too (4 x 4,452), which sit later (about 520 ps), and counts from u_slice1/u_miss.slot_valid[4] at 512.2 ps. An input
of clk thus has 28.5 ps less of its budget in flat timing, and an output 28.5 ps more. A probe of the same
database at 1086.9 ps gave u_dict_load.ready_q/D +38.76 ps with the views and +10.26 ps flat, and the two reference
pins' arrivals (483.7 and 512.2 ps) account for the whole difference.

The 920 MHz top passed flat timing with the same definitions (+3.30 ps, signoff_run12); at 1041.7 ps the inputs
of clk keep 55% of a period 45.2 ps shorter, and the dictionary load's inputs, on paths that carry hold buffers
of the top's 45 ps hold margin, fall under.

Fix: a second pass of the round against the mean over every level
------------------------------------------------------------------

eco/top_round.tcl now runs its threshold swaps a second time with the budgets of clk counted from the top's
register nearest the mean arrival over every level (eco_flat_reference_pin in eco/eco_steps.tcl, through
::dje_clk_reference_pin, which constraints/malaga_dje_ports.sdc reads and which sign-off and the flow never set).
Each slice counts there with the sinks and the mean late latency from its clock pin that its views were written
with (dje_slice_clock_SS.txt). Setup is thus repaired against both references; the constraints then return to
sign-off's for every later step, so that hold is repaired against sign-off's budgets, which are the stricter for
inputs.

Run of the pass (eco_top_fourth, run 1), by hand on signoff_run12's top as in eco_top_third:

::

   eco: after the Vt swaps: setup 10.4 ps (0 endpoints under 0, tns 0.0 ps), hold 12.8 ps (0), ...
   eco: mean late arrival of clk at SS: 483.6 ps over the top's 6304 registers, 514.4 ps over 24112 on every level
   eco: budgets of clk from u_cdc.counter[51]$_SDFF_PP0_/CLK at 514.4 ps
   eco: with the budgets of clk from the mean over every level: setup -12.3 ps (12 endpoints under 0, tns -74.0 ps), ...
   [INFO RSZ-0051] Resized 25 instances: 0 up, 0 up match, 0 down, 25 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.        (u_dict_load.u_beat_gate.u_icg/ENA at -8.9 ps)
   eco: after the Vt swaps against both references: setup 10.4 ps (0 endpoints under 0, tns 0.0 ps), hold -8.5 ps (1), ...
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: after hold repair: setup 10.4 ps (0 endpoints under 0, tns 0.0 ps), hold 8.1 ps (0), ...
   eco: 21 cells with new or moved pins, 42 of their nets and 27 crossing or named nets to route again

The round's routing converged as in eco_top_third: the router went 28, 0 on the 69 nets; the check found 3 new
markers, which became keep-outs, and the second run of the round left none (32.3 min, peak 26 GB). Touched: 13
swapped, 20 replaced (threshold swaps whose twins have other pin shapes, among them hold buffers of the input
paths), 1 added, 34 in all (0.07%). Sign-off of malaga_dje_eco on it: 29 checks pass; clocks (the 920 MHz tree's
port skew, 64.7 ps against 52.1 ps) and record fail as in eco_top_third; setup +10.36 ps, hold +7.42 ps.

Flat timing on it:

::

   flat_timing: func   SS          -7.61     -7.61          1     27.55      0.00          0      110
   flat_timing: FAIL: func SS: setup slack -7.61 ps is below 0 ps, 1 endpoints violate

Ten endpoints went to one. The one left is the beat gate's enable, s_axis_dict_tvalid through a NAND2x2, an
INVx8 and three rebuffers, all SLVT already, into u_dict_load.u_beat_gate.u_icg/ENA; the BUFx2 at its end takes
56.9 ps to drive 7.4 fF. Threshold swaps cannot reach it, so the pass now resizes where the swaps leave it under the
margin (vt_swap, sizeup and swap, the sequence that the round already uses against sign-off's budgets).

.. list-table::
   :header-rows: 1

   * - figure
     - eco_top_third (one pass)
     - eco_top_fourth run 1 (pass against both references, swaps only)
   * - sign-off setup / hold (views)
     - +10.36 / +10.88 ps
     - +10.36 / +7.42 ps
   * - flat setup at SS (func)
     - -10.08 ps, 10 endpoints
     - -7.61 ps, 1 endpoint
   * - flat hold at FF (func)
     - +7.35 ps
     - +7.35 ps
   * - cells touched
     - 8 (0.02%)
     - 34 (0.07%)
   * - router violations; new check markers after the last run
     - 0; 0
     - 0; 0

Run 2: the pass with resizing, and the round's routing
------------------------------------------------------

The same database, with the pass resizing where its swaps leave the margin unmet:

::

   eco: after the Vt swaps, budgets of clk from the mean over every level: setup -8.9 ps (1 endpoints under 0, tns -8.9 ps), ...
   eco: after resizing, budgets of clk from the mean over every level: setup -0.6 ps (1 endpoints under 0, tns -0.6 ps), ...
   eco: after the repair against both references, with sign-off's budgets: setup 10.4 ps (0 endpoints under 0), hold -8.4 ps (1)
   eco: after hold repair: setup 10.4 ps (0 endpoints under 0, tns 0.0 ps), hold 8.1 ps (0), ...
   eco: 22 cells with new or moved pins, 44 of their nets and 27 crossing or named nets to route again

Resizing took the beat gate's enable from -8.9 to -0.6 ps against the mean over every level, short of the 10 ps
margin and of zero. Its routing did not converge within the round's three runs:

.. list-table::
   :header-rows: 1

   * - run of the round
     - nets routed
     - router violations at the end
     - new check markers
     - what the next run does
   * - 1
     - 71
     - 0
     - 5 (three on M3, one on M4, one on M1)
     - keep-outs at the 5
   * - 2
     - 71
     - 0
     - 1, an M1 short between net366 (s_axis_dict_tvalid's input buffer) and net16604 at _20842_, the NAND2x2 whose
       two inputs they are, where a keep-out already stood
     - the round stopped here as written; with the change to eco/check_round.tcl, it frees net16604 as well
   * - 3 (check of run 2 repeated with the change)
     - 72, with net366 and net16604
     - 0
     - 1, an M3 corner spacing between _19076_ and net24754 at (50.09, 111.45), 0.7 um from an earlier keep-out
     - a keep-out there; the round's three runs are spent

The M1 short is gone once both nets route together. signoff_run13's ECO top stopped on the same two nets at the
same NAND2 (2 markers), so the short comes from the cell's pin geometry with one of its input nets held, not from
one database. A fourth run, beyond the round's three, was run by hand from the same loop (for run in 4), with the 6 keep-outs
and the 2 freed nets: 72 nets routed, 0 router violations, and its check found no new marker:

::

   eco: check_drc: 614 markers, 614 of them as on the start database, 0 new between two nets of which one was routed here
   eco: the check finds no violation at the routed nets

The round's runs are now four (ECO_RUNS in eco/eco.mk).

On the database of that fourth run (final report and GDS by the round's own make steps, run by hand after it; 34
cells touched, 0.07%: 1 resized, 12 swapped, 20 replaced, 1 added), sign-off's parasitics
(`signoff run signoff/malaga_dje_eco.toml --only parasitics`) and the flat timing check over every level:

::

   flat_timing: view func SS: setup 10.36 ps, hold 33.78 ps        (the top with the slice views)
   flat_timing: view func FF: setup 183.23 ps, hold 6.78 ps
   flat_timing: FAIL: func SS: setup slack -0.56 ps is below 0 ps, 1 endpoints violate

Flat timing went from -10.08 ps on 10 endpoints (eco_top_third) to -7.61 ps on 1 (swaps) and to -0.56 ps on 1
(resizing), the beat gate's enable each time; the views give +10.36 ps setup and +6.78 ps hold. The enable is as far
as threshold swaps and sizing take it: the rest is in the 920 MHz database (the gate's clock pin early against the
budget's reference and the hold buffers on the input's shared net, runs/signoff_run13.rst). A whole sign-off run of
this database was not made.
