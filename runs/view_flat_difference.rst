view_flat_difference: the slice views against flat timing at every slice pin
=============================================================================

The top malaga_dje is signed off with the Liberty views of dje_slice in place of its four placements, while the
flat timing check times the same top with the four slices' netlists and parasitics. This run compares the two at
every slice pin group of the routed databases, so that you can see where the views are optimistic.

The databases are those of the last sign-off runs: build/signoff/malaga_dje (top_route_third, sign-off run at
commit af83625) and build/signoff/dje_slice (slice_route_third). The views are build/topflow/abstract, written from
the slice's 6_final.odb with sign-off's parasitics, as sign-off of the top reads them. The scripts are those of
commit b3e0418 with the pin group step added to scripts/flat_timing.py, scripts/flat_timing.tcl and scripts/flat.mk.
The command was `make -f scripts/flat.mk check-flat-timing FLAT_JOBS=2 FLAT_OUT=build/viewflat/timing`. It ran twice
with the same table, in 3 minutes 52 seconds and 4 minutes 29 seconds.

Method
------

The check now runs two more sessions in mode func, at SS and FF, that link the top's netlist alone with
dje_slice_SS.lib or dje_slice_FF.lib. They use the cell libraries, constraints and session script of the flat
sessions. The slice's ports are read from its netlist and grouped by the prefix of their names and by direction (674
pins in 15 groups, the clock pin left out). For each placement and group, the worst slack of the paths through any
pin of the group is taken with the views and flat, setup at SS and hold at FF. The difference is view less flat, so
a positive difference means that the views are optimistic. test_mode reads "none" because the func constraints hold
it at 0, so no path passes through it.

The view sessions reproduce sign-off's func figures at SS (setup +0.71 ps, hold +7.59 ps). At FF they give setup
+192.85 ps and hold +0.03 ps, against sign-off's +192.73 ps and +0.09 ps. That difference of up to 0.12 ps was not
examined. The flat figures are those of top_route_third (setup -7.58 ps at SS, hold +0.62 ps at FF), and the check
fails on the setup miss as before. The table's figures do not take part in the verdict, but a table that cannot be
made fails the check.

Results
-------

The full table of 60 rows is runs/view_flat_difference.txt, made by the check. The rows below are those where the
views are most optimistic, with the sign-off's worst setup path (u_slice0 res_*) for comparison.

.. list-table:: Worst slack through slice pin groups in ps (setup at SS, hold at FF, mode func)
   :header-rows: 1

   * - placement
     - group
     - pins
     - view setup
     - flat setup
     - difference
     - view hold
     - flat hold
     - difference
   * - u_slice0
     - replay_enable in
     - 1
     - 77.47
     - -7.58
     - +85.05
     - 263.80
     - 278.87
     - -15.07
   * - u_slice1
     - replay_enable in
     - 1
     - 98.10
     - 25.95
     - +72.15
     - 245.71
     - 257.35
     - -11.64
   * - u_slice1
     - scan_* in
     - 5
     - 416.23
     - 388.81
     - +27.42
     - 108.83
     - 80.12
     - +28.71
   * - u_slice0
     - rst_n in
     - 1
     - 500.82
     - 478.20
     - +22.62
     - 90.91
     - 81.94
     - +8.97
   * - u_slice0
     - prb_* in
     - 41
     - 658.90
     - 645.63
     - +13.27
     - 9.80
     - 1.65
     - +8.14
   * - u_slice0
     - idle out
     - 1
     - 340.62
     - 374.26
     - -33.65
     - 244.75
     - 152.77
     - +91.98
   * - u_slice0
     - scan_out out
     - 4
     - 509.61
     - 559.00
     - -49.39
     - 108.88
     - 80.17
     - +28.72
   * - u_slice0
     - res_* out
     - 49
     - 0.71
     - 27.67
     - -26.95
     - 182.94
     - 163.61
     - +19.33

Over the four placements, the views are optimistic at every input group for setup, by 10 to 16 ps on the probe,
return and load buses, 16 to 25 ps on req_credit and rst_n, 25 to 27 ps on the scan inputs and 27 to 85 ps on
replay_enable. They are optimistic at every output group for hold, by 15 to 29 ps and by 92 ps at idle. They are
pessimistic at every output group for setup, by 19 to 50 ps.

Causes
------

The largest setup offset is the slew at replay_enable. The top delivers a 230 ps edge at u_slice0/replay_enable at SS
(sign-off's slew report gives 232.9 ps, and 168.3 ps at u_slice1), while the view's setup value is taken at 60 ps.
Flat, the slice's hold buffer behind that pin (u_slice0/hold4093, HB4xp67) takes 145.3 ps with the slow edge. The
path from the pin to u_replay.replay_starved then needs 327.4 ps (data and setup, less the capture clock inside the
slice), where the view's setup value is 242.7 ps. That difference of 84.7 ps is the whole gap between the view's
+77.47 ps and the flat miss of -7.58 ps.

The other input groups are optimistic by 10 to 27 ps with fast edges (21.5 ps at u_slice0/prb_valid), so slew does
not explain them. At u_slice0/prb_valid the view's setup value is -99.6 ps, while the same path flat needs -86.4 ps:
144.6 ps from the pin to u_issue.input_valid, 17.4 ps of setup, less 248.4 ps of capture clock from the slice's
clock pin. The capture clock carries the 5% early derate, and without it would be 261.4 ps, which accounts for the
13.2 ps. At u_slice0/rtn_value[57] the same reading agrees with the view within 1.4 ps. The views therefore appear to
hold the slice's clock latency without its derate, and the smaller hold offsets at FF fit the same reading. This is
inferred from these two paths and was not traced in the view writer.

The output setup offsets come from derating the view twice. The top's 5% late cell derate applies to the view's
clock-to-output arc as to any cell, and the arc already holds the slice's derated path. At u_slice0/res_valid the
view's table gives 478.8 ps and the timer takes 502.7 ps, while the same arc flat, from the slice's clock pin to its
output buffer, is about 473 ps. The scan outputs have the longest arcs and the largest offset (49 ps). The sign-off's
worst setup path (+0.71 ps, u_slice0/res_valid to the clock gate u_merge.g_fifo[3].u_slot_gate.u_icg_copy2) has
27.67 ps flat.

The output hold offsets come from the view's single clock-to-output table, which is taken from the slice's longest
path, and from which the top's early derate takes only 5%. At FF the view's arc from u_slice0/clk to idle is 361.6 ps,
while the shortest path flat (u_replay.occupied[15] through one AND5 and two buffers) takes 269.5 ps. The scan input
groups of u_slice1 to u_slice3 show the same +28.7 ps, because their worst hold path runs at the top from the slice's
own scan_out[1] to its scan_in[2] and is timed from the scan_out arc.

In these databases the hold offsets hide no violation. The least flat hold slack at a slice pin is +1.65 ps at the
probe inputs of u_slice0, where the views give +9.80 ps. The one violation that the views hide is the setup miss
at u_slice0/replay_enable.

Failure cases
-------------

The table's failures were tried on bad inputs. Each one failed the check.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - views folder without dje_slice_SS.lib and dje_slice_FF.lib
     - FAIL before the first session: missing slice views
   * - copies of both views with rtn_hit renamed
     - the top linked without a warning, the group step found 392 of the 393 rtn_* pins of u_slice0, and the check
       failed with "no pin group table"
   * - a group line that the parser did not accept (the first version of the step printed `{*}` before the slacks)
     - FAIL: unparsed line, and the func sessions counted as not run

The self-test (`--selftest`, with its work folder moved to build/viewflat) passed its three cases unchanged.

Open items
----------

- The cause of the offset at the input groups is inferred from two paths. It should be checked in the view writer
  before the views are changed.
- The view sessions differ from sign-off by up to 0.12 ps at FF.
- The check now takes about 4 minutes at 2 threads (each func session 113 to 145 s with its pin groups, each view
  session 34 to 42 s). The flat_timing stage of `make signoff` plans 2 minutes and lists only scripts/flat_timing.py
  as its input, although the check also reads scripts/flat_timing.tcl, the slice's netlist and the views.
