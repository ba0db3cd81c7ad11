top_repair_hold_stems: the top's repair after routing, decided on sign-off's timing
===================================================================================

Run by hand on a copy of signoff_run13's routed top (build folder of that run, commit 1ffb592's scripts),
``make -f flow/top.mk top-repair-if-needed NUM_CORES=4``, then ``signoff run signoff/malaga_dje.toml --only
parasitics,slack,electrical,clocks`` and scripts/flat_timing.py on the repaired database.

Cause
-----

signoff_run13's top failed sign-off's setup by 3.2 ps on s_axis_dict_tvalid to u_dict_load.u_beat_gate.u_icg_copy1/ENA,
and flat timing by 17.31 ps on the same enables, while the flow's final report read +13.3 ps, so top-final did not
run the repair. The path, read from the database:

::

   s_axis_dict_tvalid -> hold32452 -> hold32389 -> hold20298 (BUFx6f, one load each) -> input367
   input367/Y (net366): rebuffer32458/A, rebuffer32457/A, _20842_/A (NAND2x2)
   _20842_ -> rebuffer20813 -> _20843_ (CKINVDCx16, u_dict_load.accept) -> rebuffer20817 -> the beat gate copies' ENA

The three hold buffers serve every load of the input, but only the loads behind rebuffer32457/32458 need them:
the clock gates are clocked 169 ps before the register that the port budget counts from. A second path of the
kind, net20795 through hold32460 to u_dict_load.beat_target[0]/D, read -2.2 ps against the budgets of flat timing.

Fix (commit 1ffb592)
--------------------

- ``top-repair-timing`` times the routed top on sign-off's parasitics in func at 1086.9 ps with sign-off's port
  budgets and with flat timing's (eco/start_timing.tcl), and flow/scripts/needs_repair.py decides on those figures,
  the slew and capacitance violations, and the router's violations.
- The round's ``eco_split_hold_stems`` gives a failing path whose stem carries hold buffers a buffer of its own, fed
  from the net ahead of the chain, beside the chain's first cell; the chain stays for the other loads, and hold is
  repaired after it by sign-off's timing.
- The round reads its constraints twice: the budgets' reference register is chosen from clock arrivals, which the
  first reading measures before the extraction is read (-22.0 ps at the first reading, -3.2 ps at the second and at
  sign-off).

Result
------

::

   needs_repair: by sign-off's timing: setup -3.2 ps at SS, setup over every level -22.7 ps at SS
   eco: before the round: setup -3.2 ps (1 endpoints under 0, tns -3.2 ps), hold 14.2 ps (0)
   eco: with the budgets of clk from the mean over every level: setup -20.6 ps (5 endpoints under 0, tns -56.5 ps)
   eco: hold_split0 (BUFx6f_ASAP7_75t_SL) drives _20842_/B from s_axis_dict_tvalid ahead of the hold buffers from hold32452
   eco: hold_split1 (BUFx6f_ASAP7_75t_SL) drives _21140_/A from net20795 ahead of the hold buffers from hold32460
   eco: after the loads were taken off hold buffers, budgets of clk from the mean over every level: setup 0.7 ps
   eco: after the Vt swaps, budgets of clk from the mean over every level: setup 13.4 ps
   eco: after the edits, func: setup 32.9 ps, hold 14.2 ps; shift: hold 13.7 ps
   run 1: router 0 violations, check 2 new markers (M1 at _20842_, 333.86 14.76 um) -> keep-outs
   run 2: router 0 violations, check 2 new markers at the keep-outs -> held net net16604 freed
   run 3: router 0 violations, check 659 markers, all of them as on the start database

.. list-table:: Before and after, signoff_run13's top at 920 MHz
   :header-rows: 1

   * - figure
     - routed (signoff_run13)
     - repaired (this run)
   * - sign-off setup at SS
     - -3.2 ps (1 endpoint)
     - +32.3 ps
   * - sign-off hold at FF
     - +14.2 ps
     - +14.2 ps
   * - sign-off clocks, electrical
     - pass, pass
     - pass (16 of 16), pass (13 of 13)
   * - flat timing, func SS setup / FF hold
     - -17.31 ps / +7.35 ps
     - +18.80 ps / +7.35 ps (PASS)
   * - logic cells
     - 45,855
     - 45,857 (two buffers added, cells swapped)

The other sign-off checks (DRC, LVS, routing and the rest) were not run on this copy; the whole run signoff_run14
runs them on the same flow.

The 960 MHz round on the repaired top
-------------------------------------

``make -f eco/eco.mk eco-top`` on the repaired database, with signoff_run13's ECO slice and its views and the
parasitics of the sign-off run above:

::

   eco: before the round: setup -7.6 ps (2 endpoints under 0, tns -8.1 ps), hold 14.2 ps (0)
   eco: after the Vt swaps: setup 11.8 ps
   eco: with the budgets of clk from the mean over every level: setup -7.0 ps (3 endpoints under 0, tns -10.3 ps)
   eco: 0 loads taken off hold buffers
   eco: after the Vt swaps, budgets of clk from the mean over every level: setup 1.8 ps
   eco: after the edits, func: setup 11.8 ps, hold 14.2 ps; shift: hold 16.9 ps
   eco: detailed route, 7 nets; the router ended with 0 violations
   eco: check_drc: 664 markers, 659 of them as on the start database, 0 new between two nets of which one was routed here
   touched_count: swapped 21, replaced 2 (hold20323, hold20777), touched 23, 0.05% of 45866, limit 4%: PASS

The same round on signoff_run13's unrepaired top had stopped at -40.1 ps. Its sign-off and the project's checks on
it were not run by hand; signoff_run14 runs them.
