signoff_run26: the top of the RTL freeze laid out from an empty build folder
=============================================================================

``make signoff`` (SIGNOFF_CORES=13, SIGNOFF_MEMORY_GB=42) started at 23:39 at commit 4338699, from an empty build
folder on a new machine of the same kind (15 cores, 47 GB). The RTL is that of the freeze, c4bce68, which registers
m_axis_result_tready on its own in the dispatcher (runs/rtl_ready_retime.rst); every RTL, constraint and flow file is
as at c4bce68 (the commits after it change only the README, run records and tests/formal). Every stage ran once.
signoff_run25 (runs/signoff_run25.rst) built the layout of c4bce68 on another machine and ended with its working
session in the 960 MHz round; this run is the layout that the README's figures come from.

The slice
---------

SIGNOFF PASS at 920 MHz: setup +24.5 ps at SS, hold +5.9 ps at FF, clock slew at TT 44.1 ps, 17.64 mW, IR 0.437%,
153,797 um of wire, 29 checks passed, record passed. The 960 MHz round swapped Vt alone (its own timing from -20.7 ps
on 14 endpoints to +10.2 ps, no net routed), and sign-off gave SIGNOFF PASS (setup +10.2 ps, hold +5.5 ps,
18.16 mW, IR 0.455%, 30 checks passed). ``signoff run --release`` passed on both slice configurations (29 and 30
checks). slice_route took 22 minutes at 8 threads.

These figures are not those of signoff_run21, signoff_run22, signoff_run23 and signoff_run25 (+20.7 ps at 920 MHz,
+11.1 ps at 960 MHz, 153,870 um), which came from the same slice inputs on other machines of this kind; they equal
signoff_run20's (+24.5 ps, +10.2 ps). So the slice's build does not repeat across machines of one kind, as the
README's open items say; both results pass with the same margins to spare.

The top through routing
-----------------------

top_place took 8 minutes, top_cts 5 (setup +28.1 ps, hold +44.6 ps after its repair, flow's measure). At global
route the repair left setup at +30.4 ps and hold at +44.8 ps with 0 overflow on every layer (13.2% of the routing
resources used), so the useful-skew step put no cell in (late arrivals 387.4 to 454.6 ps, ceiling 431.3 ps).
Detailed routing ended with 0 violations (17,268 after its first pass, 53 minutes); top_route took 78 minutes.

The repair after routing
------------------------

top_final's clock trim put 177 tree drivers in SLVT (late arrivals at the 98th percentile from 422.7 to 417.0 ps,
latest from 443.2 to 436.7 ps). Sign-off's timing of the routed top read setup +8.6 ps at SS, with sign-off's
budgets and with flat timing's alike, hold +16.7 ps at FF, and no slew or capacitance violation, so the repair
after routing did not run: the routed database is the top's 6_final. top_final took 13 minutes.

Sign-off of the top at 920 MHz
------------------------------

The stage top_signoff gave **SIGNOFF FAIL** with 29 checks passed and one failed, record: wire length 698,236 um
against 727,320 um recorded from release 1.0 (4.0% less; the bound is 2%). Every other check passed:

- slack: setup +8.6 ps at SS, hold +17.2 ps at FF, 35,045 timed endpoints. u_dispatch.result_ready_q from
  m_axis_result_tready meets with +142.2 ps (signoff_run23's u_dispatch.ready_q: -17.5 ps), u_dispatch.admit_q
  with +78.5 ps from s_axis_probe_tkeep.
- clocks: clock slew at TT 44.6 ps (limit 60 ps), port skew 34.7 ps.
- routing (0 opens, 0 shorts), DRC (0), LVS, parasitics, electrical, IR 0.432% (VSS; VDD 0.37%), power 111.08 mW,
  crossings, equiv, rtl, bench (the twelve runs), gatesim (24 of 24), coverage and mutants. Cell area 6,054.3 um2,
  43,735 placed cells, 25,062 synthesized.

As sign-off's help says for a change that moves the figures, ``signoff run signoff/malaga_dje.toml --record`` was
then run on the same databases in the same checkout, with its own --out folder, started as the stage's run began
(Record and release, below).

The project's checks at 920 MHz
-------------------------------

- flat timing over every level passes: func setup +12.71 ps at SS and hold +9.42 ps at FF (with the views: +8.58
  ps and +16.19 ps); shift hold +27.96 ps at SS and +9.42 ps at FF.
- insertion 443.5 ps (limit 595 ps, met) and skew 123.2 ps over every level (limit 100 ps, not met): the
  earliest early arrival is 320.3 ps at the crossing's counter registers (u_cdc.counter), the latest late 443.5 ps
  at u_slice1's miss entry registers.
- the scan shift passes through every chain (8 chains, 28 minutes).
- SLVT 1.15% (503 of 43,735 cells; 1.29% by area).
- the floorplan check passes (channels 10.37 um).
- the 920 MHz hand-off views were built (stage handoff_920).

The 960 MHz round
-----------------

The slice's round swapped 13 cells from LVT to SLVT (its own timing at 1041.7 ps from -20.7 ps on 14 endpoints to
+10.2 ps), moved no pin and routed no net.

The top's round started from the routed 920 MHz top at -36.6 ps on 17 endpoints of its own timing at 1041.7 ps
with the views as written, and raised 40 view input checks to flat timing's (the scan inputs of each slice by 11.0
to 11.4 ps). Vt swaps took setup to +10.3 ps. With the budgets of clk counted from the mean arrival over every level
(offsets -2.5 ps max and -6.3 ps min), one endpoint group was at -6.0 ps, the dictionary loader's beat gate enable
from s_axis_dict_tvalid, so the round put one buffer (hold_split0, BUFx12f in SLVT) ahead of the hold buffers on
that net, and setup was +10.3 ps with hold +23.3 ps. No long wire was repeated. It routed 3 nets in its first run
(46,011 nets held), and its check found no new marker (554 on the start database, 554 after), so the round ended
after one run. The touched count is 9 swaps and 1 added cell at the top (10 cells, 0.02% of 43,744) and 13 swaps in
the slice (0.07% of 18,771), against 4%. eco_top took 23 minutes.

Sign-off of the top at 960 MHz
------------------------------

The stage eco_top_signoff gave **SIGNOFF FAIL** with 30 checks passed and one failed, record (wire length 698,276
um against 727,160 um recorded from release 1.0). Every other check passed: setup +10.3 ps at SS, hold +17.2 ps at
FF, frozen (0 changes to logic, ports, pins, pin order, outline and clock tree), equiv and rtl against the RTL at
the freeze, routing, DRC, LVS, clocks (clock slew at TT 44.6 ps, port skew 34.7 ps), IR 0.450% (VSS; VDD 0.39%),
power 114.20 mW, bench and gatesim. u_dispatch.result_ready_q meets with +117.4 ps.

The project's checks at 960 MHz: flat timing passes (func setup +12.56 ps at SS, hold +9.42 ps at FF); insertion
443.5 ps and skew 123.2 ps over every level, as at 920 MHz; the scan shift passes through every chain of the ECO
slice and the ECO top; SLVT 1.17% at the top and 0.95% in the slice; the touched count passes (above).

Record and release
------------------

Both tops were signed off again on the same databases in the same checkout with ``--record``, each with its own
--out folder, started beside the stages' own runs:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``signoff run signoff/malaga_dje.toml --record -j 3``
     - SIGNOFF PASS, 29 checks passed (record N/A), the same figures as top_signoff
   * - ``signoff run signoff/malaga_dje_eco.toml --record -j 2``
     - SIGNOFF PASS, 30 checks passed (record N/A), the same figures as eco_top_signoff

They renewed the rows of malaga_dje and malaga_dje_eco in runs/signoff.csv (the slices' rows are unchanged, since
their record checks passed). Then ``signoff run --release`` ran on each configuration, with its own --out folder:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
   * - dje_slice
     - SIGNOFF PASS, 29 checks passed, record passed
   * - dje_slice_eco
     - SIGNOFF PASS, 30 checks passed, record passed
   * - malaga_dje
     - SIGNOFF PASS, 30 checks passed, record passed
   * - malaga_dje_eco
     - SIGNOFF PASS, 31 checks passed, record passed

Times
-----

``make signoff`` took 232 minutes on 13 cores, every stage once, and ended with four failed stages: top_signoff
and eco_top_signoff (record alone) and clock_tree and eco_clock_tree (the skew over every level, a listed miss).
The longest stages were top_route (78 minutes at 8 threads), top_signoff and eco_top_signoff (28 minutes each at
10 threads), the scan shift of each revision (28 and 27 minutes at 1 thread), eco_top (23 minutes at 4 threads) and
slice_route (22 minutes at 8 threads).

What it shows
-------------

- The mend of c4bce68 holds in the layout at both revisions: the path from m_axis_result_tready has over 100 ps
  to spare, and no endpoint of the top needed a repair after routing or a useful-skew cell.
- The 960 MHz round needed only Vt swaps and one buffer (10 cells at the top), and its own timing equalled
  sign-off's (+10.3 ps), since it routed only 3 nets.
- The skew of clk over every level (123.2 ps) is still over its 100 ps target, and stays a listed miss.
- The slice's and the top's figures differ from signoff_run25's on another machine of the same kind, with the same
  inputs (slice +24.5 ps against +20.7 ps, top +8.6 ps against +7.2 ps at 920 MHz).
