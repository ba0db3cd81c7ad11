signoff_run18: make signoff at 1ffa5ec, the first whole run with the new clock trees and views
==============================================================================================

``make signoff`` at commit 1ffa5ec, from an empty build folder (a clean checkout, build/ a link to a new folder
under /var/cache), on 15 cores and 47 GB, from 08:11 to 12:24 (253 minutes) with ``SIGNOFF_CORES=14 SIGNOFF_MEMORY_GB=42``, without
a stop or a resumption. Every one of its 45 stages ran: 39 passed and 6 failed (slice_signoff, top_signoff,
clock_tree, eco_slice_signoff, eco_top_signoff, eco_clock_tree). It is
the first whole run of the flow with both levels' new clock trees (runs/clock_trees_fourth.rst), the top's clock
held to M6 and M7, the views' output arcs and the top's tree stage without its last mirroring
(runs/clock_trees_fifth.rst), and the 960 MHz round's budgets from flat timing's reference arrival. Two earlier
starts of this run, at cb45415 (07:04) and c6a6280 (07:41), were stopped in their slice stages when the fixes of
clock_trees_fifth were found; nothing of theirs was kept.

The record check fails the run
------------------------------

Sign-off's record check compares each configuration's main figures with runs/signoff.csv, which at this commit
still holds release 1.0's. The new slice tree moved two of them past the check's 2%:

.. list-table:: dje_slice's record check (stage slice_signoff; dje_slice_eco's fails on the same two figures)
   :header-rows: 1

   * - figure
     - recorded (signoff_run15)
     - this run
   * - power_mw
     - 15.528 (960 MHz: 15.967)
     - 17.785 (960 MHz: 18.309)
   * - timed_endpoints
     - 19,002
     - 20,214

Every other check of both slice configurations passed (dje_slice 28, dje_slice_eco 29). The stage runner went on
with the stages that need them, whose sign-off runs then failed on record too, and on levels, which reads the
slice's failed report. As sign-off's help says for a change that moves the figures, each configuration was then
run again by hand with ``signoff run signoff/NAME.toml --record`` on this run's databases,
in the same checkout, with its own --out folder (build/signoff_record/NAME for the slices). Those runs wrote the
new figures into runs/signoff.csv; its record check then reads N/A, and every other check is judged as usual:

.. list-table:: Sign-off runs with --record, by hand on this run's databases
   :header-rows: 1

   * - configuration
     - verdict
     - setup, hold
     - power
   * - dje_slice
     - SIGNOFF PASS, 28 checks (record N/A)
     - +32.4 ps at SS, +7.3 ps at FF
     - 17.785 mW
   * - dje_slice_eco
     - SIGNOFF PASS, 29 checks (record N/A)
     - +13.5 ps at 1041.7 ps, +7.3 ps
     - 18.309 mW
   * - malaga_dje
     - SIGNOFF FAIL, 27 passed (record N/A); failed clocks and electrical (hclk)
     - +19.0 ps at SS, +22.2 ps at FF
     - 112.43 mW
   * - malaga_dje_eco
     - SIGNOFF FAIL, 27 passed (record N/A); failed clocks and electrical (hclk) and levels (the ECO slice's report in the run's folder, which failed on record)
     - +11.0 ps at 1041.7 ps, +22.2 ps
     - 115.61 mW

So this run is no release: its runner gave SIGNOFF FAIL on record at all four configurations, and the tops failed
on hclk as well (below). A whole run at the commit that holds this run's recorded figures is needed for release 1.1.

Why the slice's power rose
--------------------------

Sign-off's power per instance (power/instances.tsv), this run's slice against the slice of signoff_run17 (release
1.0's flow and figures; its power check run again with ``--only power`` on that database gave 15.539 mW):

.. list-table:: Slice power by kind of cell, bench activity, mW (instances only; the macros' stated power comes on top)
   :header-rows: 1

   * - cells
     - release 1.0's tree
     - this run
   * - clock buffers and inverters
     - 1,648 cells, 1.00 mW
     - 1,015 cells, 3.13 mW
   * - clock gates
     - 93 cells, 0.04 mW
     - 699 cells, 0.30 mW
   * - flops
     - 0.86 mW
     - 0.86 mW
   * - other logic and hold buffers
     - 0.68 mW
     - 0.54 mW

In release 1.0's tree most clock buffers stood below a clock gate and toggled only when it was enabled. Now every
gate stands at the leaves, so every buffer above it toggles each cycle: 753 of the 1,015 clock cells are the
BUFx2 balancing cells in front of the gates' clock pins. That is the price of this tree: 2.3 mW more in each
slice. A tree builder's choice of larger or smaller buffers does not change it: with BUFx4, BUFx6f and BUFx12
offered (experiment s_p1 from s_cts3's placement), the tree came out with 1,018 clock cells and the same spread.
Fewer balancing cells (one shared by the gates of a leaf, where they are all early) would cut most of it; that
has not been tried.

The slice
---------

Tree stage and routed, by the flow's reports (build/flow/dje_slice_cts_summary.txt and
dje_slice_final_summary.txt), the same figures as experiment s_cts3 from signoff_run17's placement:

.. list-table::
   :header-rows: 1

   * - figure
     - tree stage
     - routed
   * - late arrivals of clk at SS
     - 230.2 to 256.6 ps
     - 217.1 to 245.0 ps (spread 27.9 ps)
   * - the slice alone's skew at SS
     - 61.6 ps
     - 60.1 ps
   * - setup at SS, hold at FF
     - +36.0 ps, +10.9 ps
     - +32.4 ps, +7.3 ps
   * - clock cells, hold buffers
     - 1,015, 1,002
     - 1,015, 1,071
   * - standard cell area
     - 3,220.3 um2
     - 3,232.5 um2

Against release 1.0's slice (signoff_run15): insertion 245.0 ps against 318.2 ps, hold buffers 1,071 against
1,192, cell area 3,232.5 um2 against 3,203.2 um2, power 17.785 mW against 15.54 mW. slice_route took 19 minutes
(84 in signoff_run15).

The top at 920 MHz
------------------

Stage times (minutes): top_synth 1, top_floorplan 1, top_place 8, top_cts 6, top_route 79 (detailed routing 42
of them, 0 violations, peak 30.5 GB), top_final 13, top_signoff 24.

.. list-table:: The top against release 1.0's (signoff_run15)
   :header-rows: 1

   * - figure
     - signoff_run15
     - this run
   * - tree stage: late arrivals of clk at SS on the estimate
     - 483.6 to 515.5 ps (signoff_run17)
     - 402.0 to 428.1 ps (spread 26.1 ps)
   * - tree stage: setup at SS, hold at FF
     -
     - +26.1 ps, +42.6 ps
   * - clock cells, tree stage
     - 2,794 (signoff_run17)
     - 1,244
   * - hold buffers, tree stage and routed
     - 9,212 (signoff_run17) and 10,505 (top_route_fifth)
     - 8,672 and 9,788
   * - placed cells, standard cell area
     - 45,923, 6,347.2 um2
     - 44,387, 6,164.0 um2
   * - sign-off setup at SS, hold at FF
     - +35.0 ps, +15.3 ps
     - +19.0 ps, +22.2 ps
   * - power (the four slices at their own runs' power, the top's macros at 3 mW)
     - 101.0 mW
     - 112.4 mW (clock 6.5 mW of the top's own)
   * - IR drop, VDD
     - 0.518%
     - 0.427%
   * - flat timing at 920 MHz, setup at SS and hold at FF
     - +6.99 ps, +7.35 ps
     - +22.08 ps, +7.34 ps (stage flat_timing, passed)
   * - clk over every level: insertion, skew
     - 575.3 ps, 150.5 ps
     - 525.7 ps, 173.7 ps (stage clock_tree, failed)

Sign-off of the top (stage top_signoff) failed on four checks. record: cell_area_um2, power_mw and
timed_endpoints moved past 2% of release 1.0's figures. levels: it reads the slice's sign-off report, which failed
on its record. clocks and electrical: hclk had no tree. The top's CTS_ARGS listed clk alone (-clk_nets clk,
commit 4352edf), so hclk's 48 AHB registers and its clock gates' clock pins were driven from the port: a clock
edge of 427 ps at TT on u_regs.ahb_hrdata[21] against 60 ps, 490 ps at SS on u_cdc.u_snapshot_gate's copies
against 320 ps, and no buffer between the port hclk and its logic. Experiment t1c, built the same way, had the
same fault; its sign-off was not run in full. Commit 8006fc5 lists both clocks; the tree stage on this run's placed
top (experiment t6) then builds hclk's tree (14 more clock cells; the worst AHB register clock edge 20.6 ps at SS
on the estimate) and leaves clk's unchanged (setup +26.8 ps). The other 26 checks of the top passed, DRC, LVS,
routing, IR, slack, gatesim and mutants among them.

The project's checks on the routed top: scan shift through every chain, SLVT share, floorplan, the self-tests and
the 920 MHz hand-off passed; flat timing passed; the clock check failed on skew.

Where the skew comes from
-------------------------

scripts/clock_tree_figures.py (stage clock_tree), late arrivals at SS:

.. list-table::
   :header-rows: 1

   * - level
     - sinks
     - late min
     - mean
     - late max
     - early min
   * - malaga_dje (its own)
     - 6,309
     - 408.6 ps
     - 440.8 ps
     - 525.7 ps
     - 352.1 ps
   * - u_slice0
     - 4,453
     - 425.7 ps
     - 440.9 ps
     - 453.6 ps
     - 366.1 ps
   * - u_slice1
     - 4,453
     - 423.5 ps
     - 438.7 ps
     - 451.4 ps
     - 364.1 ps
   * - u_slice2
     - 4,453
     - 421.7 ps
     - 436.9 ps
     - 449.6 ps
     - 362.9 ps
   * - u_slice3
     - 4,453
     - 419.0 ps
     - 434.2 ps
     - 446.9 ps
     - 360.5 ps

The four slices now lie within 7 ps of one another and spread by 28 ps each; the top's own mean equals theirs.
The miss is the top's late tail: 952 of its sinks arrive after 455 ps, 918 of them in the lookup unit (mean
452.8 ps, up to 519.3 ps), and 43 after 480 ps (the groups behind five balancing chains, slice_idle_q, a slice
reset register and u_bucket's clock pin at 468.9 ps). Without that tail the skew would be about 455 - 352 = 103 ps.

flow/scripts/clock_groups.tcl on the routed top (``make -f flow/top.mk top-clock-groups``): the groups came
+28.3 ps after their estimate on average with 16.1 ps of standard deviation (+1.1 to +110.3 ps; 131 of 655 within
5 ps), against 5.7 ps on t1c's global route. By unit, routed less estimate: u_lookup +40.8 ps on average (up to
+61.3 ps), u_probe_in +31.9 ps, u_dict_load +29.9 ps, u_dispatch +26.4 ps, u_merge +12.2 ps, u_cdc +1.7 ps, and
five balancing chains' groups about +102 to +110 ps.

The cause is in the router's layers. The clock layer range held in the floorplan (M6 and M7) applies only to the
clock nets that drive no sink: of the top's routed clock wire, the nets that drive only buffers lie 63% on M6 and
M7 (5.9 mm), while the 1,240 nets that drive a register, a clock gate or a macro clock pin lie 88% on M2 and M3
(14.3 mm), whose resistance (46 and 36 ohm/um in the platform's RC) is three to four times M6's (12 ohm/um).
The tree is estimated with M6 and M7 for every clock net. At the top the gates' clock pins hang on leaf nets up to
205 um long (clknet_3_0_0_clk: 64 um on M4, 141 um on M5, 47 um on M6), and a leaf stage on the trunk to u_bucket
came 28 ps slower routed than estimated. The slice's leaf nets lie 79% on M2 and M3 too, but they are short
(parts of at most 16 flops within 12 um), so its groups follow their estimate within 2.7 ps.

Next, not tried: balance the top's groups on the routed extraction in a scripted stage (take a balancing cell off
each late group, re-route its nets incrementally), or estimate the leaf nets on the layers that they are routed on.

The 960 MHz revision
--------------------

The slice's round (stage eco_slice) made its threshold swaps as in earlier runs; sign-off of dje_slice_eco passed
every check but record (+13.5 ps at 1041.7 ps, 18.309 mW). The top's round (stage eco_top, 46 minutes) started
from the routed 920 MHz top at -26.2 ps with sign-off's budgets and -23.12 ps by flat timing (3 endpoints). It took
flat timing's reference of clk from stage eco_top_start_flat (u_slice3/u_miss.g_entry[3].value_bank[63], late
439.1 ps and early 376.8 ps at SS, against 441.5 and 380.5 ps at the top's register at the mean) and so moved the
budgets of clk by -2.5 ps (max) and -3.3 ps (min), the first round to do so. Threshold swaps brought setup to
+10.6 ps; the round touched 11 cells (2 resized, 4 swapped, 5 added, 1 moved: 0.02% of 44,396) and routed its 28
nets with 0 violations in its first run, with no new check marker.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (signoff_run15)
     - this run
   * - 960 MHz top sign-off: setup, hold
     - +11.0 ps, +15.3 ps
     - +11.0 ps, +22.2 ps
   * - flat timing at 960 MHz (stage eco_flat_timing)
     - -8.74 ps setup (1 endpoint), +7.35 ps hold
     - +10.99 ps setup, +7.34 ps hold: passed
   * - power
     - 103.7 mW
     - 115.6 mW
   * - clk over every level (stage eco_clock_tree)
     - 575.3 ps, 150.5 ps
     - 525.7 ps, 173.3 ps

Sign-off of malaga_dje_eco (stage eco_top_signoff) failed on record, levels, and on clocks and electrical (hclk, as
at 920 MHz); frozen, slack, DRC, LVS, IR and the rest passed. SLVT share 1.34%, the touched count, the scan shift
through every chain and the 960 MHz hand-off passed.
