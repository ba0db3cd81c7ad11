signoff_run16: make signoff at a6b169e, resumed in signoff_run15's build folder
================================================================================

``make signoff`` in the checkout of signoff_run15, moved to the commits after release 1.0, with that run's build
folder (a copy of it was kept aside first), from 14:24 to 18:33 (249 minutes) on 15 cores. The stage runner judges each stage by
the content of its inputs, so it kept what had not changed and ran the rest again. It is not a run from an empty
build folder, and release 1.0 stays signoff_run15's.

What ran
--------

- Kept: the slice from synthesis to detailed routing, the reset simulation and its self-test.
- Run again, with the same result: the slice's final stage (its database, netlist and constraints byte for byte as
  in signoff_run15; the SPEF and GDS differ only in their dates), the slice's views (the same files), the ECO slice
  (29 swaps as before) and both slice sign-off runs (SIGNOFF PASS, 29 and 30 checks, the same figures).
- Run again from synthesis: the top, since its stages read the ECO scripts, which the round after routing runs.
  Its placement and routing differ from signoff_run15's (see "Repeatability" in runs/signoff_run15.rst).
- New: the stage eco_top_start_flat and the round's view corrections (runs/eco_view_corrections.rst).

The checkout was at 9b8f63f when the run started and was moved to a6b169e at 15:42, while the top's detailed
routing ran. The two commits differ only in eco/eco_steps.tcl and eco/top_round.tcl (the long-wire repeater's
rule), which only top_final and eco_top execute; both started after the move. The stamps of the stages that started
before it name 9b8f63f's files, so a later resumption would run them again.

920 MHz
-------

- Top: SIGNOFF PASS, 30 checks (record among them): setup +34.0 ps at SS, hold +15.0 ps at FF, port skew of clk
  20.9 ps, clock slew 53.8 ps, IR 0.519% (VDD) and 0.315% (VSS), power 100.98 mW, cell area 6,339.9 um2. The top's
  final stage found no repair needed (sign-off's setup +34.0 ps, flat setup +23.1 ps, hold +15.0 ps, 0 router
  violations); the routing took 106 minutes.
- Flat timing over every level passes: setup +7.78 ps at SS, hold +7.35 ps at FF (func), with the port budgets
  counted from u_slice1/load_data[28].
- Clock over every level: insertion 586.3 ps (met), skew 171.2 ps (not met; signoff_run15 150.5 ps). The top's own
  sinks spread from 473.7 to 531.8 ps late and start at 415.1 ps early; the slices' latest sinks are 571.1 to
  586.3 ps, u_slice3 the latest, 15 ps after u_slice0 (in signoff_run15 u_slice1 was the latest).
- SLVT: slice 1.38%, top 1.49%. Scan shift through every chain of both levels, floorplan figures and every
  self-test pass. handoff_920 built.

960 MHz
-------

The round on the new top::

   eco: with the views as written: setup -11.2 ps (1 endpoints under 0, tns -11.2 ps), hold 15.0 ps (0)
   eco: 8854 view checks raised to flat timing's from build/eco/work/view_corrections.tcl
   eco: before the round: setup -13.0 ps (2 endpoints under 0, tns -24.2 ps), hold 14.1 ps (0)
   eco: after the Vt swaps: setup 13.4 ps (0 endpoints under 0, tns 0.0 ps), hold 14.1 ps (0)
   eco: mean late arrival of clk at SS: 509.6 ps over the top's 6304 registers, 548.6 ps over 24112 on every level
   eco: budgets of clk from u_lookup.g_place[2].g_entry[1].entry[29]$_DFF_P_/CLK at 531.8 ps
   eco: with the budgets of clk from the mean over every level: setup 2.8 ps (0 endpoints under 0)
   eco: hold_split0 (BUFx6f_ASAP7_75t_SL) drives _20842_/B from s_axis_dict_tvalid ahead of the hold buffers
   eco: 0 long wires repeated
   eco: after the edits, func: setup 13.4 ps, hold 14.1 ps; shift: hold 19.6 ps

It routed clean in its third run (5, then 1, then 0 new check markers). Touched: 16 cells (14 swapped, 1 hold
buffer replaced, 1 added; 0.03% of 45,886). SLVT: slice 1.53%, top 1.53%.

Sign-off of the 960 MHz top: SIGNOFF PASS, 31 checks (frozen and record among them): setup +13.4 ps at 1041.7 ps,
hold +15.0 ps, port skew of clk 20.9 ps, IR 0.540% (VDD) and 0.328% (VSS), power 103.68 mW, cell area 6,340.0 um2,
DRC, LVS and routing clean. The 960 MHz slice is signoff_run15's (SIGNOFF PASS, 30 checks, setup +19.1 ps). The
scan shift passes through every chain of both ECO levels; handoff_960 built. Clock over every level: insertion
586.3 ps, skew 171.2 ps, the same tree as at 920 MHz.

Flat timing at 960 MHz fails by 1.33 ps on one endpoint, s_axis_dict_tdata[71] to
u_dict_load.table_write_data[71], an input of clk whose budget counts from the register nearest the mean arrival.
Flat timing takes u_slice0/u_replay.g_place[7].row_bank[18] at 546.8 ps. The round's stand-in for it
(eco_flat_reference_pin) is the top's register nearest the mean over every level, but in this top every one of the
top's registers is earlier than that mean (548.6 ps), so it took the latest, at 531.8 ps: the round gave that input
15.0 ps more budget than flat timing does, and read +2.8 ps where flat timing reads -1.33 ps. The replay_enable paths
pass flat (+51.57 ps at u_slice0). What the round needs is the reference's arrival itself, not the nearest top
register; that is not written.

Timeline
--------

From build/signoff_logs/timeline.txt (minutes from the start; stages up to date are left out):

::

   slice_final        0.0 -   2.8     top_route          26.0 - 132.0
   slice_signoff      2.8 -  18.0     top_final         132.0 - 145.6
   eco_slice          4.8 -  10.5     top_signoff       145.6 - 171.3
   eco_slice_signoff 18.0 -  32.8     eco_top_start_flat 150.1 - 152.5
   top_synth         10.5 -  11.1     eco_top           171.3 - 223.1
   top_place         11.8 -  19.5     eco_top_signoff   223.1 - 246.2
   top_cts           19.5 -  25.9     eco_flat_timing   246.2 - 248.4 (failed)
   clock_tree, eco_clock_tree: failed on skew; every other stage passed.

Verdicts: slice_signoff, top_signoff, eco_slice_signoff and eco_top_signoff SIGNOFF PASS. Failed steps:
clock_tree, eco_flat_timing, eco_clock_tree. ``signoff run --release`` was not run on this run's databases.
