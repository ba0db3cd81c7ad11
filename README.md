# Malaga-DJE

Malaga-DJE is the dictionary-translated join engine of a columnar analytics accelerator. It takes probe beats of four dictionary codes on a 256-bit AXI4-Stream, steers each code to one of four identical translation slices, and returns each code's build-side payload index and match bit on a second 256-bit stream. A slice answers from its translation table, or resolves a new code by hashing its 16-byte value and asking the shared lookup unit (a bucket table and four candidate value banks) for the matching build value. The block is built in ASAP7 with OpenROAD-flow-scripts at 920 MHz, with 17 SRAM macros, and is to be raised to 960 MHz by timing ECO on the routed database.

![The routed top](runs/malaga_dje_route.png)

![The routed slice](runs/dje_slice_route.png)

Both pictures are of the routed databases of run signoff_run12 (flow/scripts/top_picture.tcl); signoff_run13's top looks the same at this scale. The four slices (top row, hardened once as dje_slice and placed four times) stand over the spine, which holds the lookup unit's five 256x256 macros at its centre, the dispatcher at its west end and the result merge at its east end.

## Status

The design is not signed off, and release 1.0 is not declared. RTL freeze is declared at commit 2521604 (see below). The third whole `make signoff` (run signoff_run13, runs/signoff_run13.rst) ran at one commit, b05d00a, from an empty build folder, without a stop or a resume, from 20:04 to 00:09 (245 minutes, 15 cores, 48 GB). The figures below are from that run unless they name another.

- The slice (dje_slice) gives SIGNOFF PASS at 920 MHz (29 checks; setup +28.6 ps at SS, hold +6.9 ps at FF), and the 960 MHz slice (dje_slice_eco) SIGNOFF PASS (30 checks, frozen, equiv and rtl among them; 29 threshold swaps; setup +19.1 ps at 1041.7 ps). Both repeat signoff_run12 exactly.
- The top (malaga_dje) gives SIGNOFF FAIL: 28 checks pass, among them clocks (port skew of clk 28.6 ps against 54.3 ps, which failed at 64.7 ps in signoff_run12 and is fixed by keeping placement at the 20% slew margin), electrical, routing, DRC, LVS, IR (0.445% VDD, 0.340% VSS), power (101.02 mW), levels, gatesim and mutants. It fails on slack by 3.2 ps on one endpoint (pending) and on the record of its figures (recorded from this run since). The failing path runs from s_axis_dict_tvalid to the enable of one of the dictionary load's seven beat gate copies: the gate's clock pin is 169 ps before the register that the port budget counts from, and three hold buffers of the top's 45 ps hold margin sit on the input's shared net (48 ps). The flow's own final report gave +13.3 ps on that database, so the repair after routing did not run.
- The project's scripts on that run: the reset simulation, the scan shift through every chain of both levels, the SLVT share (slice 1.38%, top 1.69%) and the floorplan figures pass, and every self-test fails its damaged input. Flat timing across the hierarchy fails at -17.31 ps on the same beat gate enables (hold +7.35 ps), and the skew over every level is 149.4 ps against 100 ps (insertion 569.8 ps, met); both are pending.
- The 960 MHz top did not close in the run: its round took setup at 1041.7 ps from -42.3 to -40.1 ps on the same path and could go no further, and its check kept 2 markers, so no ECO top was written, and its sign-off, touched count and hand-off did not run. On signoff_run12's top, run by hand, the round closed setup at +10.4 ps with 8 threshold swaps, routed clean and passed 29 sign-off checks, failing only on that top's port skew and on the record (runs/eco_top_third.rst).
- Since the run: the project's own checks on the 960 MHz databases are stages of `make signoff` (flat timing, insertion and skew, SLVT, scan shift); the top's round repairs setup a second time against the mean clock arrival over every level, which flat timing counts from (runs/eco_top_fourth.rst); and a check marker that its keep-out did not clear frees the held net at it for the next run. None of these has run in a whole run.

| item | state |
|---|---|
| specification, interface, design review | written (doc/), review rows R1 to R12, S1 to S4, P1 and P2, with a table of cells by unit at each level (scripts/unit_cells.py) |
| protocol models (Murphi) | pass, and fail on each review fault put back (`make model`) |
| RTL, reference model, testbench | complete; the bench's runs pass under sign-off at both levels with all three figures met |
| coverage | 100% of lines and branches at both levels, in CI |
| mutants | slice 29 of 30 over all modules and 20 of 20 in control logic, top 29 of 30 and 20 of 20; the two survivors are proved to change no port (tests/formal, runs/tests_mutants.rst), and sign-off still lists them |
| gate-level simulation | 24 of 24 at both levels (sign-off, signoff_run13) |
| scan | four chains in the slice and eight at the top; the shift simulation passes through every chain of both routed levels of signoff_run13, and of the 960 MHz databases of eco_top_third |
| slice | SIGNOFF PASS at 920 MHz and at 960 MHz (signoff_run13) |
| top floorplan | 446.7 x 235.2 um (1.90:1); clk pin in the channel east of value bank 1 |
| top clock tree | BUFx16f trunk with a driver on every leg and at each slice pin; the register tree balanced to the slices' mean latency; early groups delayed by BUFx6f cells; a trim on the routed extraction gives the latest groups SLVT drivers (runs/clock_trees_third.rst); the register sinks spread 69.3 ps once routed in signoff_run13 |
| top routing, GDS, sign-off | 0 overflow, 0 router violations, GDS; SIGNOFF FAIL on one setup path (-3.2 ps) and the record (signoff_run13) |
| power grid | the grid of runs/top_ir_grid.rst (M7 and M9 pairs over each slice, M8 between the pin rows): IR 0.445% (VDD) and 0.340% (VSS) at sign-off (signoff_run13) |
| flat timing, insertion and skew over every level | flat setup -17.31 ps, hold +7.35 ps; insertion 569.8 ps (met), skew 149.4 ps (not met); the views and flat timing are compared at every slice pin group (runs/view_flat_difference.rst, and in each run's flat_timing log) |
| make signoff | ran whole at one commit, without a stop (signoff_run13, 245 minutes); the 960 MHz top's stage ran in it for the first time and stopped on timing |
| hand-off views | `make handoff-920` built in signoff_run13; `handoff-960` waits for the ECO top |
| 960 MHz ECO | slice: SIGNOFF PASS; top: not closed in signoff_run13 (see below) |

## RTL freeze

RTL freeze is declared at commit 2521604. Its last changes made the simulation checks of the slice's modules, the dispatcher, the lookup unit and the merge wait for a full reset of eight cycles, because gate simulation from a random start (test=reset_clk) tripped them after a reset of one or two cycles. The die's measured outline at freeze is 446.688 x 235.170 um, with each slice 86.400 x 104.760 um. After freeze, an RTL change needs a reason from a report, a review or a failing test. No RTL has changed since.

## Targets and results

The figures are from run signoff_run13 at commit b05d00a (sign-off runs of its stages slice_signoff, eco_slice_signoff and top_signoff, and its own-check stages), unless a row names another run. The 960 MHz top was not built in that run; its column gives the hand runs on signoff_run12's top (eco_top_third, eco_top_fourth), whose 920 MHz start differs from signoff_run13's. Timing is at SS (0.63 V, 100 C) with 5% OCV, 10% on the macros and 30 ps of setup uncertainty, and hold at FF.

| target | limit | 920 MHz | 960 MHz | run |
|---|---|---|---|---|
| spread hits a cycle | at least 4.0 | 4.0 | 4.0 | bench test=workload |
| misses a cycle, block-wide | at least 1.0 | 1.0 | 1.0 | bench test=workload |
| hit latency | at most 10 cycles | 10 | 10 | bench test=workload |
| slice setup and hold, routed | at least 0 ps | +28.6 ps setup, +6.9 ps hold | +19.1 ps setup, +6.9 ps hold | signoff_run13 |
| top setup and hold, routed (sign-off, with the slice views) | at least 0 ps | -3.2 ps setup (1 endpoint), +14.2 ps hold | not built in signoff_run13; +10.4 ps setup, +7.4 ps hold on signoff_run12's top (eco_top_fourth run 1) | signoff_run13; eco_top_fourth |
| top setup and hold, flat over every level | at least 0 ps | -17.31 ps setup (3 endpoints), +7.35 ps hold | -7.61 ps setup (1 endpoint), +7.35 ps hold on signoff_run12's top (eco_top_fourth run 1) | signoff_run13; eco_top_fourth |
| port skew of clk (sign-off clocks) | at most 54.3 ps (52.1 ps at 960 MHz) | 28.6 ps | 64.7 ps on signoff_run12's top, whose tree it keeps | signoff_run13; eco_top_third |
| slice cells | about 21,000 (42,000 limit) | 15,924 synthesized, 19,051 logic cells routed | 19,051, 29 swapped | signoff_run13 |
| top's own cells | about 15,000 (30,000 limit) | 25,130 synthesized (doc/spec.rst, "Cells by unit"), 45,855 logic cells routed, 9,986 of them hold buffers | 34 touched on signoff_run12's top | signoff_run13; eco_top_fourth |
| outline, die area | about 2:1; slice at most 9,052 um2, top at most 105,050 um2 | 446.7 x 235.2 um (1.90:1), top 105,050 um2; slice 9,051.3 um2 | the same | scripts/floorplan_figures.py |
| channels between slices | at most 12 um | 10.4 um | the same | scripts/floorplan_figures.py |
| SLVT share | at most 25% (the script holds 20% at 920 MHz) | slice 1.38%, top 1.69% | slice 1.53%, top 1.77% on signoff_run12's databases (eco_top_fourth) | scripts/slvt_share.py |
| clk insertion delay | at most 595 ps | 569.8 ps over every level | 549.0 ps (signoff_run12's tree, unchanged by the ECO) | scripts/clock_tree_figures.py |
| clk skew | at most 100 ps | 149.4 ps over every level (best 128.9 ps, clock_trees_second) | 161.6 ps (signoff_run12's tree) | scripts/clock_tree_figures.py |
| static IR drop | 1% slice, 2% top | slice 0.437%, top 0.445% (VDD), 0.340% (VSS) | slice 0.455% | sign-off ir |
| slew and capacitance | the views' and Liberty's limits | met at both levels | met at both levels | sign-off electrical |
| power | | slice 15.54 mW, top 101.02 mW | slice 15.97 mW, top 103.78 mW (eco_top_third) | sign-off power |
| touched cells in the ECO | at most 4% | | slice 29 swapped, 0.15% of 19,054; top 34, 0.07% of 47,024 on signoff_run12's top (eco/touched_count.py, by hand) | eco/touched_count.py |

## 960 MHz revision

The ECO (eco/, eco/README.md) works on a copy of each level's routed 920 MHz database: threshold swaps first, then resizing, then buffers only where a path still fails, hold repair at FF, and incremental routing of the nets whose pins changed, with every other net held fixed and keep-outs at the markers that the router missed in an earlier run. Each revision has its own sign-off configuration (signoff/dje_slice_eco.toml, signoff/malaga_dje_eco.toml) with a [frozen] table that starts from the 920 MHz database, clk at 1.0417 ns and a goal on period_ns.

- Slice (signoff_run13, as in signoff_run12): 29 LVT to SLVT swaps, no net routed, SIGNOFF PASS with 30 checks. The frozen check passes (6 of 6). Sign-off's equiv proves the ECO netlist equal to the synthesized netlist (with scan_en and test_mode at 0, the scan outputs left out). Its rtl check compares it with the frozen RTL and passes, but 384 of 13,744 compare points (u_miss.entry_hash and others) rest on 20,000 random cycles, so that is not a full proof.
- Top, in signoff_run13: the round started at -42.3 ps (12 endpoints) and ended at -40.1 ps on the beat gate's enables, whose cells are SLVT already; the three hold buffers on the input's shared net are not the round's to remove. Its check kept 2 markers (an M1 short at a NAND2's input pins between the routed net and a held one) where its keep-outs had been put, and it stopped. The round is not the place to fix a path that fails at 920 MHz; the base flow is.
- Top, by hand on signoff_run12's top: 8 threshold swaps took setup from +1.9 to +10.4 ps, the round routed clean in two runs, 8 cells were touched (0.02%) and sign-off passed 29 checks, failing on that top's port skew (64.7 ps against 52.1 ps) and the record, which has no row for malaga_dje_eco yet (runs/eco_top_third.rst). The project's checks on those databases: SLVT (1.53%, 1.77%) and the scan shift through every chain pass; flat timing failed at -10.08 ps, which the round's second pass against the mean arrival over every level took to -7.61 ps on one endpoint (runs/eco_top_fourth.rst); insertion and skew are the 920 MHz tree's.
- The touched count is checked by eco/touched_count.py, whose self-test fails a copy with 5% of its cells swapped (`make eco-touched-selftest`, passed in signoff_run13).

## Open items

- The top's setup at 920 MHz: -3.2 ps on the beat gate's enable from s_axis_dict_tvalid (pending row malaga_dje:slack:setup/func/SS). The same path is the whole of the flat-timing miss and of the 960 MHz top's. The next steps, none yet run: keep the hold repair's buffers off a port's shared net (they belong on the branches to the late registers), aim the hold margin at the paths that lose hold once routed rather than every endpoint, and let top-final decide on the repair from sign-off's timing, which disagreed with the flow's final report by 16.5 ps on this path.
- The top's tree varies between runs with its placement: its balancing target came out at 434.5, 460.8 and 515.1 ps in signoff_run10, 12 and 13, which moves the register that the port budgets count from and the skew of the clock gates' enables against it.
- Skew over every level is 149.4 ps against 100 ps (signoff_run13), after three recorded attempts (top_eco_trial, clock_trees_second, clock_trees_third); the best was 128.9 ps. Insertion is met (569.8 ps).
- The 960 MHz top has no database that passes: its sign-off, touched count and hand-off have run only by hand, on signoff_run12's top, and malaga_dje_eco has no recorded figures. Release 1.0 is not declared.
- The record check needs the run before the one it judges: a whole run at a commit whose runs/signoff.csv holds the figures of a run of the same flow. The top's figures are recorded from signoff_run13.
- The ECO round's routing stopped twice on an M1 short at a pin whose other net was held, which a keep-out does not clear (signoff_run13's top, and eco_top_fourth run 2). The check now frees the held net at such a marker for the next run. By hand on signoff_run12's top (eco_top_fourth, with the pass's resizing) that cleared the short, the round's third run left one new M3 corner marker, and a fourth run, by hand, left none; the round now has four runs (ECO_RUNS). Flat timing of that database is -0.56 ps on the beat gate's enable (+10.36 ps with the views); its whole sign-off run was not made.
- The hold margin of 45 ps is one figure for every endpoint of the top (runs/top_route_fifth.rst); it costs about 8,000 hold buffers, and three of them are on the failing path above.
- The views are optimistic by 10 to 27 ps on slice inputs and pessimistic by 19 to 50 ps on outputs against flat timing (runs/view_flat_difference.rst); sign-off of the top rests on the views, and flat timing counts the port budgets from a later register than sign-off (runs/eco_top_fourth.rst).
- The bench's two mutants that no port can see are proved only by the project's own formal runs (tests/formal), which are not in CI.
- Verilator 5.046 truncates the negative start index of a part-select that Yosys writes (runs/mutants_part_select.rst); netlists for gate-level simulation need the same care.
- doc/integration.rst takes its figures from signoff_run12 and its scan chain lengths from signoff_run10.

## Using the repository

The tools are the installed OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, OpenROAD, Verilator, Python 3, and the `signoff` command, which is the project's sign-off. `make model` also needs the Debian package rumur.

| command | what it does |
|---|---|
| `make ci` | the landing checks (about 15 minutes): the bench, mutants and coverage at the top, the bench and coverage at the slice, the reference model's self-test, the reset simulation, the slice through global placement with its floorplan and scan checks, the top's synthesis and floorplan with its outline and channel check, and sign-off's early runs of both levels |
| `make checks` | the project's own checks on the placed databases |
| `make test` | the testbench on the RTL under sign-off |
| `make model` | the Murphi protocol models |
| `make slice-place` | the slice from RTL to a placed database (build/flow/dje_slice) |
| `make top-place` | the slice's abstract and the top to a placed database (build/topflow/malaga_dje) |
| `make -f flow/flow.mk slice-layout`, `make -f flow/top.mk top-layout` | a level's clock tree, routing and GDS from its placed database |
| `make -f flow/flow.mk slice-repair`, `make -f flow/top.mk top-repair` | the repair round at 1086.9 ps on a level's routed database; slice-final and top-final run it where their final report shows a timing miss or a router violation (runs/route_repair_second.rst) |
| `make -f eco/eco.mk eco-slice eco-slice-parasitics eco-slice-views`, then `eco-top-start-parasitics eco-top` | the 960 MHz timing ECO of each level on a copy of its routed 920 MHz database (eco/README.md) |
| `make eco-touched eco-touched-selftest` | the cells that the ECO resized, swapped, added or moved at each level, which must stay within 4% |
| `make -f eco/eco.mk eco-check-flat-timing eco-check-clock-tree eco-check-slvt eco-check-scan` | the project's own checks on the 960 MHz databases and their sign-off runs |
| `make signoff-selftest` | the stage runner of `make signoff` on stand-in stages |
| `make -f scripts/flat.mk check-flat-timing check-clock-tree` | flat timing and the clock figures over every level, from both levels' sign-off output |
| `make signoff` | every level to GDS, `signoff run` on each, the project's own checks (reset, scan, SLVT, floorplan, flat timing, insertion and skew), the 960 MHz ECO of both levels with their sign-off, touched count and own checks, and the hand-off views of both revisions, by stage and side by side; a stopped run resumes at its stage. The whole run took 245 minutes in signoff_run13, with the 960 MHz top's round stopping on timing |
| `make handoff` (or `handoff-920`, `handoff-960`) | GDS, LEF, Liberty, netlists, SPEF, each mode's SDC and sign-off's timing and IR reports of both levels, for each revision into build/handoff/920mhz and build/handoff/960mhz |

build/ should be a link to a folder outside the checkout. doc/spec.rst is the specification with its floorplan and clocking, doc/interface.rst gives the ports and registers, doc/integration.rst what the chip must provide, doc/design_review.rst the review table, and runs/ the run records (runs/runs.rst is the table).
