top_signoff_first: the first whole sign-off run of the routed top
===================================================================

`signoff run signoff/malaga_dje.toml -j 6 --record` on the routed top of top_route_second (flow variant base,
build/topflow/malaga_dje/results/asap7/malaga_dje/base/6_final.odb and 6_final.gds), with the slice's views and GDS
from slice_route_second. The project's own checks ran on the same run's layout and parasitics. The figures of the
run are in runs/signoff.csv. That run ended SIGNOFF FAIL on one item only, a pending row for its own record that
had nothing left under it; with the row removed, a second whole run without --record (`signoff run
signoff/malaga_dje.toml -j 10`) gave SIGNOFF OPEN: 24 checks passed, and power, ir, drc, slack, clocks and
electrical are open, each on its pending row.

Sign-off checks
---------------

Pass: lock, size, placement, structure (66 constant outputs and 152 unread inputs listed with the interface's
reasons), design, equiv, grid, parasitics, corners, crossings, lvs, macros, exceptions, constrained, sdc, bench,
rtl, coverage, routing, gatesim (24 of 24), mutants (29 of 30 in all, 15 of 20 in control logic), levels, goals
and record. Not applicable: rebuilt, frozen, antenna (the kit has no antenna
rules).

Misses, each in signoff/pending:

.. code-block:: text

   electrical  slew/func/SS: 446 pins over; worst _30238_/Y 0.4506 ns (at most 0.32)
               capacitance/func/SS: 2 pins over; worst _21405_/Y 96.35 fF (at most 92.16)
               slew/func/TT: 16 pins over; slew/func/FF: 17 pins over (the same in shift)
   slack       hold/func/FF: -0.013449 ns, u_merge.g_fifo[1].entry[6]$_DFF_P_/QN to
               u_cdc.counter[98]$_SDFF_PP0_/SI; 60 of 16532 endpoints miss
               hold/func/SS: -0.003591 ns, s_axis_probe_tdata[32] to u_probe_in.lane_code[0]$_DFF_P_/D; 3 miss
               hold/func/TT: -0.007673 ns; 1 misses (the same in shift); setup met at every corner and mode
   clocks      slew/func/TT: 109.17 ps (at most 60), u_lookup.g_place[1].g_entry[0].entry[27]$_DFF_P_/CLK;
               68 of 6548 pins over
   power, ir   power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero
   drc         rule/M6.AUX.3: 40 of 'M6 may not bend' at (219.35, 88.23), (219.46, 88.23), (222.05, 88.23) and
               37 more; stock blocks have none (216 of the die's 1080 windows; 123088 markers in 18 rules that
               stock blocks break too are not judged)

The power and IR checks stop on the locked limits: power.macro_mw names fakeram_256x128 and fakeregfile_64x64,
which stand only inside the hardened slice. This is listed as a limit that does not fit the top's layout, not as a
tool fault.

Flat timing across the hierarchy
--------------------------------

`make -f scripts/flat.mk check-flat-timing` reads both levels' final netlists and SPEFs (one per slice copy) in sta,
for each mode at SS and FF:

.. code-block:: text

   mode   corner  setup WNS  TNS       violators  hold WNS  TNS       violators
   func   SS         -20.36    -23.38          2     -2.72     -4.78          2
   func   FF         195.19      0.00          0    -29.04  -1023.17         60
   shift  SS        4022.07      0.00          0     -2.72     -4.78          2
   shift  FF        4206.08      0.00          0    -29.04  -1023.17         60
   shift SS and FF: check_setup finds 4 unconstrained endpoints (g_slice_reset[0..3].reset_q$_DFF_P_/D)

Sign-off times the slices by their views and reports setup met and hold at -13.4 ps; flat timing finds worse:

- Setup, -20.4 ps: u_merge.issue_history[1] to u_slice0/u_replay.replay_starved. Inside the slice the path passes
  the hold cell u_slice0/hold3767 (HB4xp67) at the replay_enable input, which takes 320.3 ps with the 99 ps input
  slew that the top's long wire gives it. The slice's view, written against the SDC's BUFx4 drive, gives this input
  +91 ps.
- Hold, -29.0 ps on 60 endpoints: the dispatcher's head_entry flops into u_slice0/u_issue.input_row. At FF the
  capture clock reaches the flop at 394.2 ps, 59.9 ps of it in the stage from the west trunk buffer over the
  long leg to slice 0's clock pin; the slice's view, against which sign-off gave -7.3 ps at these inputs, holds
  the slice's own latency for the drive and slew of the SDC, not those of this leg.
- The four unconstrained endpoints in shift are the slice reset flops' D inputs; sign-off's constrained check,
  which times the slices by their views, passed. Not yet explained.

Clock insertion and skew over every level
-----------------------------------------

`make -f scripts/flat.mk check-clock-tree` gives 612.6 ps insertion (limit 595 ps, at u_slice0's macros) and
183.4 ps skew (limit 100 ps) at SS in func; the table and the causes are in top_eco_trial.

Other own checks on the routed top
----------------------------------

.. code-block:: text

   scan_shift: CHAIN 0 PASS: 1087 bits checked after 3336 stages   (chains 1 to 3 alike, through the slices)
   scan_shift: CHAIN 4 PASS: 97 bits checked after 4326 stages     (chain 5 alike)
   scan_shift: CHAIN 6 PASS: 2323 bits checked after 2100 stages
   scan_shift: CHAIN 7 PASS: 4179 bits checked after 244 stages
   slvt_share: 312 of 31641 standard cells are SLVT: 0.99% (limit 20.0%)
   floorplan_figures: channels between the slices 10.37 um (at most 12.0 um); slice and top within their limits

The scan shift ran as `make check-scan-top` with the routed slice's and top's databases.
