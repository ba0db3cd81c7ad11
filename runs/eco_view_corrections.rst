eco_view_corrections: the 960 MHz round against flat timing's checks at the slice pins
======================================================================================

The fifth attempt on flat timing over every level at 960 MHz (the pending row flat_timing). Run by hand in a
checkout of main after release 1.0, on copies of signoff_run15's databases: its routed 920 MHz top, the ECO slice, the
ECO slice's views and sign-off's parasitics of both. The commands were those of eco/eco.mk: ``make -f eco/eco.mk
eco-top-start-flat``, ``make -f eco/eco.mk eco-top ECO_THREADS=4``, then ``signoff run signoff/malaga_dje_eco.toml
--only parasitics`` and scripts/flat_timing.py at 1041.7 ps on the new top, with the ECO slice's sign-off
parasitics. The round ran twice (try 1 at commit 9b8f63f, try 2 with the repeater rule of commit a6b169e).

Cause
-----

In signoff_run15 the 960 MHz top passed sign-off (setup +11.0 ps), but flat timing failed by 8.74 ps on
u_merge.issue_history[1] to u_slice0/u_replay.replay_starved, through the slice pin replay_enable, where the views
read +19.22 ps. Flat timing of the start database at 1041.7 ps gives -19.33 ps on that path, and the round left it
because it times with the views. The same path, flat, at SS::

   u_merge.issue_history[1]$_SDFF_PN0_/CLK                    510.90
   ... _20898_ (INVx3), place17416 to place17411 (BUFx2 to BUFx6f), wire18348 (BUFx10)
   place17411/Y (BUFx2_ASAP7_75t_L)                            991.96
   u_slice0/hold4093/Y (HB4xp67_ASAP7_75t_L)                  1083.29
   ... u_slice0/place1989 (BUFx2, 28 loads), 5 gates
   u_slice0/u_replay.replay_starved$_SDFF_PN0_/D              1466.62
   capture clock at the flop                                   1512.66 (early, derated)
   uncertainty -30.00, library setup -35.36                    slack -19.33

Inside the slice the path takes 474.7 ps from the pin to D and its capture clock 238.9 ps from the slice's clock
pin, both derated by 5%. The view's setup value at replay_enable is 244.45 ps (data falling); flat timing's is
about 271 ps.

The views are OpenSTA's write_timing_model of the routed slice, one corner a session (flow/scripts/views.tcl). A
probe in sta on the ECO slice (its netlist and sign-off's SS parasitics, constraints/dje_slice.sdc at 1041.7 ps,
clk at a 25 ps edge and the data inputs at 60 ps) wrote the model twice, with the constraints' derates and again
after ``unset_timing_derate``::

   report_checks -through [get_ports replay_enable] -fall_through [get_ports replay_enable]
   write_timing_model -library_name d1 with_derate.lib
   unset_timing_derate
   report_checks -through [get_ports replay_enable] -fall_through [get_ports replay_enable]
   write_timing_model -library_name d0 no_derate.lib

The path's slack went from 37.67 ps to 87.91 ps, but the two models differ only in their library name: the model
leaves the derates out. So every check of a view is the slice's path without OCV, while sign-off and flat timing
derate every cell and wire inside the slice. The probe's own model gives 209.85 and 223.03 ps at replay_enable
against 232.69 and 244.45 ps in the shipped view; that difference between the probe's session and the flow's was
not examined. At the top, the top's derates apply to the view's delay arcs (clock to output), as they do flat, but
not to its checks.

Fix
---

- Stage eco_top_start_flat (``make -f eco/eco.mk eco-top-start-flat``): flat timing of the start database with the
  ECO slice at 1041.7 ps in mode func, with the views at SS and FF beside it. scripts/flat_timing.py --table-only
  writes its table of the worst slack through each slice pin group with the views and flat (build/eco/work/
  start_flat/groups.txt) and passes once the table is made, whatever the slack, since the start misses the ECO
  period.
- eco/view_corrections.py turns the table into build/eco/work/view_corrections.tcl: for each input group where the
  views read more slack than flat timing, a set_assigned_check for each pin of the group with the view's value plus
  the difference, setup at the slow corner and hold at the fast corner. Output pins, whose arcs are delays, and
  groups where the views read less slack are left as written. It fails on an unparsed line and on a group that the
  table lacks (both seen by hand on damaged copies of the table).
- eco_view_corrections in eco/eco_steps.tcl sources the file in the round (eco/top_round.tcl) after the
  parasitics are read; the checks stay on the timing graph through the later readings of the constraints and
  parasitics (seen in a probe: u_slice0/replay_enable at +8.72 ps as written, -19.25 ps annotated, the same after
  reading both again). Sign-off reads the views as written; the corrections only tighten the round's targets.

On signoff_run15's start database the table gives setup differences of +7.04 to +39.65 ps at the input groups
(replay_enable +26.47 to +28.05 ps, rst_n +21.3 to +23.2 ps, scan inputs +38.4 to +39.7 ps, the others +7 to +14 ps)
and hold differences of +2.81 to +29.88 ps: 8,854 checks in 55 groups.

Try 1 (commit 9b8f63f)
----------------------

::

   eco: with the views as written: setup -4.5 ps (1 endpoints under 0, tns -4.5 ps), hold 15.3 ps (0)
   eco: 8854 view checks raised to flat timing's from build/eco/work/view_corrections.tcl
   eco: before the round: setup -19.3 ps (2 endpoints under 0, tns -23.8 ps), hold 15.3 ps (0)
   eco: after the Vt swaps: setup 11.0 ps (0 endpoints under 0, tns 0.0 ps)
   eco: wire_repeat0 (BUFx12f_ASAP7_75t_SL) repeats net20784 after 22.2 ps of wire from rebuffer20813/Y
   eco: wire_repeat1 (BUFx12f_ASAP7_75t_SL) repeats u_dict_load.accept after 33.9 ps of wire from _20843_/Y
   eco: after the edits, func: setup 11.0 ps, hold 15.3 ps; shift: hold 32.0 ps

The first swaps (11 cells, against 5 in signoff_run15's round) took the replay_enable path from -19.3 ps to over the
10 ps margin. It routed clean in its second run (4 new check markers, then none); 22 cells touched (14 swapped, 4
replaced, 4 added, 0.05%). Flat timing at 960 MHz: replay_enable passes (+44.73 ps at u_slice0), but the beat gate
copies 2 and 1 fail by 7.53 and 1.87 ps, where signoff_run15's round without repeaters left +3.64 ps. Flat, the
repeater on net20784 costs 27.26 ps of its own and saves about 16 ps of wire::

   signoff_run15:  rebuffer20813/Y 26.84   _20843_/Y 37.72                     (64.56 ps)
   try 1:          rebuffer20813/Y 26.91   wire_repeat0/Y 27.26   _20843_/Y 21.51   (75.68 ps)

The round's estimate had put that endpoint at +50.2 ps with both repeaters: a new net is timed on the placement's
estimate while the rest keeps sign-off's extraction.

Try 2 (commit a6b169e)
----------------------

eco_repeat_long_wires now repeats a wire only above 50 ps (twice a BUFx12f stage), or above 20 ps where the edge at
its load is over 100 ps, as at the beat gate copy 2 in signoff_run14 (45 ps, 138 ps edge), and takes a repeater out
again unless its endpoint gains at least 1 ps on the estimate. Only the wire of u_dict_load.accept (33.9 ps, slow
edge) was repeated::

   eco: wire_repeat0 (BUFx12f_ASAP7_75t_SL) repeats u_dict_load.accept after 33.9 ps of wire from _20843_/Y
   eco: wire_repeat0 kept for u_dict_load.u_beat_gate.u_icg_copy1/ENA: 37.8 ps, from 3.9 ps
   eco: after the repair against both references, with sign-off's budgets: setup 11.0 ps
   eco: after the edits, func: setup 11.0 ps, hold 15.3 ps; shift: hold 32.0 ps

It routed clean in its second run (2 new check markers in the first, none in the second); 21 cells touched (14
swapped, 4 hold buffers replaced, 3 added: hold_split0, hold_split1, wire_repeat0; 0.05% of 45,923).

.. list-table:: Flat timing at 1041.7 ps, ps
   :header-rows: 1

   * - database
     - setup at SS
     - hold at FF
     - worst setup endpoints
   * - start (signoff_run15's 920 MHz top, ECO slice)
     - -19.33 (7 endpoints)
     - +7.35
     - replay_starved via replay_enable, beat gate copies 1, 2, 4
   * - signoff_run15's 960 MHz top
     - -8.74 (1)
     - +7.35
     - replay_starved via replay_enable
   * - try 1
     - -7.53 (2)
     - +7.35
     - beat gate copies 2 and 1
   * - try 2
     - +2.31
     - +7.35
     - passes; the least slack is the beat gate copy 4 from s_axis_dict_tvalid (+2.31), then copies 2 and 1
       (+7.87, +12.33); replay_enable at u_slice0 +44.73

Sign-off of try 2
-----------------

``signoff run signoff/malaga_dje_eco.toml -j 6`` on try 2's top (not --release): SIGNOFF PASS with 31 checks, frozen
and record among them. Setup +11.0 ps at 1041.7 ps, hold +15.3 ps, port skew of clk 31.2 ps, IR 0.539% (VDD) and
0.329% (VSS), power 103.7 mW, cell area 6,347.6 um2; DRC 3 of 3, LVS, routing and gatesim pass.

Views with the derates in their checks
--------------------------------------

flow/scripts/views.tcl now gives the input checks the derates itself (SLICE_VIEW_DERATED_CHECKS = 1 in flow/top.mk,
the default): in each view's session, after write_timing_model, it sets an input delay of 0 on clk at every data
input, reads each pin's setup and hold slack by edge with the constraints' derates and again after
unset_timing_derate, and adds the difference to the pin's setup_rising and hold_rising values. It stops if the
level has another clock than clk, or if no check was changed. The ECO slice's views written so (``make -f
flow/top.mk top-abstract`` with the ECO slice and its sign-off parasitics, 2,216 checks changed in each corner; the
LEF is the same) were compared with flat timing on try 2's top, by the pin group table of scripts/flat_timing.py
(difference views less flat; positive is optimistic):

.. list-table:: Views against flat timing at the slice's input groups, ps, over the four placements
   :header-rows: 1

   * - group
     - setup, views as written
     - setup, derated checks
     - hold, views as written
     - hold, derated checks
   * - ld_*
     - +7.04 to +11.94
     - -6.16 to -2.52
     - +4.24 to +6.42
     - -5.78 to -3.15
   * - prb_*
     - +12.44 to +13.61
     - -8.21 to -7.04
     - +2.81 to +7.91
     - -6.56 to -2.91
   * - replay_enable
     - +26.47 to +27.73
     - -9.35 to -8.09
     - +9.16 to +9.94
     - -4.01 to -3.24
   * - req_credit
     - +12.47 to +12.76
     - -7.91 to -7.62
     - +7.63 to +7.85
     - -2.53 to -2.31
   * - rst_n
     - +21.34 to +23.17
     - -9.11 to -7.28
     - +8.23 to +9.06
     - -4.09 to -3.26
   * - rtn_*
     - +7.10 to +9.71
     - -10.62 to -7.96
     - +5.91 to +7.23
     - -4.24 to -2.86
   * - scan_*
     - +37.98 to +39.19
     - +18.22 to +19.87
     - -13.72 to +29.88
     - -25.13 to +18.84

Every functional input group goes from optimistic to 2 to 11 ps pessimistic. The scan inputs stay optimistic in
func (where scan_en is held at 0 and they have over 180 ps of slack); that was not examined further. The output
groups do not change. The change reaches the 920 MHz top's flow through its slice views, and no whole run has used
it; the round's corrections stay, and with these views they would raise only the scan inputs' checks.

What stays open
---------------

- This is a run by hand on signoff_run15's databases. The stage eco_top_start_flat and both changes run in the
  stage runner in signoff_run16.
- The corrections take each group's worst difference for every pin of the group, from the start database; the
  round's edits change the top's part of the paths, not the slice, so the differences hold, but a pin of a large
  group can be corrected by more or less than its own difference.
- The views with derated checks (above) are in the flow since this section was written, but no whole run
  has used them; signoff_run15 and signoff_run16 used the views as written. The top's own hand-off views, which
  have two clocks, are still written without the derates.
- At the output pins the views read less setup slack than flat timing (25 to 62 ps) and more hold slack (15 to
  30 ps, and 91 to 94 ps at the idle pins). Flat hold at 960 MHz passes by 7.35 ps, so nothing fails there now, but
  the round does not correct those arcs.
