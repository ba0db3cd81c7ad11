eco_top_third: the top's ECO to 960 MHz on the routed top of signoff_run12
==========================================================================

signoff_run12's ECO stage for the top (eco_top) was killed for memory beside the top's sign-off (its start check,
drt::check_drc over the whole top, peaks at 26 GB). The same stage was run by hand on that run's databases, in its
work tree at commit dbd4089, whose eco/ and the top's flow scripts are those of commit b05d00a but for the
placement's slew margin, which the round does not read (it takes DJE_ECO_SLEW_MARGIN):

::

   make -f eco/eco.mk ECO_THREADS=4 eco-top           # 25.8 min, peak 26.0 GB (GNU time)
   make -f eco/eco.mk eco-touched
   signoff run signoff/malaga_dje_eco.toml -j 6        # 33.3 min

It starts from signoff_run12's routed top (SIGNOFF FAIL at 920 MHz on the port skew of clk), with sign-off's
parasitics of that database and the views of that run's ECO slice (SIGNOFF PASS at 960 MHz).

What the round found and changed
--------------------------------

At 1041.7 ps in func, on sign-off's parasitics, with the round's 10 ps setup and 3 ps hold margins:

::

   eco: before the round: setup 1.9 ps (0 endpoints under 0, tns 0.0 ps), hold 12.8 ps (0), 0 slew and 0 capacitance violations
   [INFO RSZ-0094] Found 8 endpoints with setup violations.
   [INFO RSZ-0051] Resized 8 instances: 0 up, 0 up match, 0 down, 8 VT
   eco: after the Vt swaps: setup 10.4 ps (0 endpoints under 0, tns 0.0 ps), hold 12.8 ps (0), 0 slew and 0 capacitance violations
   eco: after the edits, shift: setup 4010.5 ps (0 endpoints under 0, tns 0.0 ps), hold 42.5 ps (0), ...
   eco: 3 cells with new or moved pins, 6 of their nets and 4 crossing or named nets to route again

The 45 ps of period that the ECO takes left no path under zero: the margins that the 920 MHz flow keeps (30 ps of
setup at the top, runs/top_route_fifth.rst) held the worst path at +1.9 ps at 1041.7 ps. The eight endpoints within
the round's 10 ps margin (u_cdc.counter[63], three of u_dict_load's table_write_data, u_dict_load's beat gate, three
slot gates of u_dispatch and u_merge) were closed by threshold swaps alone; no cell was resized, buffered or added
for slew or hold. Three of the swapped cells have pins drawn apart from their LVT twins', so their 10 nets were
routed again.

Routing
-------

Run 1 of the round routed the 10 nets with every other net held (2 router violations, then 0 in the first
iteration). Its check, drt::check_drc against the start database (614 markers, all of them on the start database
too), found 3 new markers between a routed net and a held one, which the router does not see (runs/route_repair_second.rst),
and turned them into keep-outs. Run 2 routed the same nets around them, and its check found no new marker:

::

   eco: check_drc: 617 markers, 614 of them as on the start database, 3 new between two nets of which one was routed here
   eco: 3 keep-outs added to .../eco_more_nets.txt.keepouts, 3 in all
   eco: malaga_dje: run 1 of the round left violations; running it again with the nets it listed
   eco: 3 keep-outs at markers of earlier runs put in as obstructions
   eco: the router ended with 0 violations
   eco: check_drc: 614 markers, 614 of them as on the start database, 0 new between two nets of which one was routed here

Touched count (eco/touched_count.py)
------------------------------------

::

   touched_count: 47024 cells at the start, 47024 after (fillers, taps and decaps left out)
   touched_count:   swapped        5  _25992_, _27646_, _36613_
   touched_count:   replaced       3  hold22287, hold22303, hold22329
   touched_count:   touched        8  0.02% of 47024, limit 4%
   touched_count: PASS

Sign-off (signoff/malaga_dje_eco.toml)
--------------------------------------

29 checks pass, among them frozen, equiv, rtl, slack (42 items), electrical, routing, drc, lvs, ir, power, gatesim
and mutants. Two fail:

::

   fail port_skew/func/SS/clk: 0.064688 ns (at most 0.052085), u_reset_sync.release_second$_DFF_PN0_/CLK at 0.5161, mean 0.4514; 20 of 669 port registers over
   error run: runs/signoff.csv has no row for malaga_dje_eco: run once with --record, and commit it
   SIGNOFF FAIL malaga_dje_eco (not signed off): 29 passed; failed: clocks, record; not applicable: antenna, rebuilt, faults

The port skew is the 920 MHz tree's (signoff_run12, runs/signoff_run12.rst), which the ECO does not touch; at
960 MHz the bar is 5% of 1041.7 ps, 52.1 ps. The record needs a first recorded run of this configuration. These
figures are from a database outside a whole run, so they are not recorded.

.. list-table::
   :header-rows: 1

   * - figure
     - 920 MHz top of signoff_run12 at 1041.7 ps
     - ECO top (sign-off)
   * - setup at SS (func)
     - +1.9 ps (round's timing)
     - +10.4 ps
   * - hold at FF (func)
     - +12.8 ps (round's timing)
     - +10.9 ps
   * - cells touched
     - 
     - 8 (0.02%)
   * - router violations; new check markers
     - 
     - 0; 0 (after 2 runs of the round)
   * - power at TT
     - 101.08 mW at 920 MHz
     - 103.78 mW
   * - port skew of clk at SS
     - 64.7 ps
     - 64.7 ps (bar 52.1 ps)

What it decided
---------------

The top's ECO stage runs through on a whole run's database in 26 minutes: the round converges in two runs with
the keep-outs, and needs nothing but threshold swaps at this margin. The stage's plan in scripts/signoff_stages.toml
(90 minutes, 28 GB) keeps it from running beside the top's sign-off (22 GB). What remains for the 960 MHz top is the
920 MHz tree's port skew, which the next whole run (placement at the 20% slew margin) is to settle.
