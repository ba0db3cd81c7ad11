# Malaga-DJE

Malaga-DJE is the dictionary-translated join engine of a columnar analytics accelerator. It takes probe beats of four dictionary codes on a 256-bit AXI4-Stream, steers each code to one of four identical translation slices, and returns each code's build-side payload index and match bit on a second 256-bit stream. A slice answers from its translation table, or resolves a new code by hashing its 16-byte value and asking the shared lookup unit (a bucket table and four candidate value banks) for the matching build value. The block is built in ASAP7 with OpenROAD-flow-scripts at 920 MHz, with 17 SRAM macros, and is to be raised to 960 MHz by timing ECO on the routed database.

![The routed top](runs/malaga_dje_route.png)

![The routed slice](runs/dje_slice_route.png)

Both pictures are of the routed databases of run signoff_run12 (flow/scripts/top_picture.tcl); the tops of signoff_run13 and 14 look the same at this scale. The four slices (top row, hardened once as dje_slice and placed four times) stand over the spine, which holds the lookup unit's five 256x256 macros at its centre, the dispatcher at its west end and the result merge at its east end.

## Status

Sign-off gives SIGNOFF PASS at both levels at 920 MHz (signoff_run14's databases, at 812b299). The design is still not signed off, since flat timing and the skew over every level miss their targets at both revisions, and release 1.0 is not declared. RTL freeze is declared at commit 2521604 (see below). The figures below come from run signoff_run14 (runs/signoff_run14.rst): `make signoff` at commit 1ffb592, in a checkout whose build folder was a copy of signoff_run13's, from 01:55 to 05:51. Its stage runner kept the slice's stages up to routing, whose inputs had not changed, and ran everything else again, the top from synthesis on; so it is not a run from an empty build folder. The top's figures and the 960 MHz top's were then recorded from that run (commit 812b299), and the run was resumed at that commit, which ran the four sign-off stages again on the same databases (the verdicts below marked "at 812b299"). The last run from an empty build folder is signoff_run13 (commit b05d00a, 245 minutes).

- The slice (dje_slice) gives SIGNOFF PASS at 920 MHz (29 checks; setup +28.6 ps at SS, hold +6.9 ps at FF), and the 960 MHz slice (dje_slice_eco) SIGNOFF PASS (30 checks, frozen, equiv and rtl among them; 29 threshold swaps; setup +19.1 ps at 1041.7 ps), as in signoff_run12 and 13.
- The top (malaga_dje) passed 29 checks in signoff_run14 and failed only on the record of its figures (setup moved from the recorded -3.2 ps to +23.9 ps); at 812b299, with the figures recorded from it: SIGNOFF PASS (30 checks). This is the first SIGNOFF PASS of the top. Setup +23.9 ps at SS, hold +12.9 ps at FF, port skew of clk 22.1 ps (at most 54.3 ps), clock slew 49.8 ps, IR 0.44% (VDD) and 0.338% (VSS), power 101.03 mW, DRC, LVS and routing clean. The setup miss of signoff_run13 is closed at its cause: the repair after routing is now decided on sign-off's timing of the routed top, with sign-off's port budgets and with flat timing's, and it takes a failing path off hold buffers that other loads of its stem need (runs/top_repair_hold_stems.rst).
- The 960 MHz top (malaga_dje_eco) passed 30 checks in signoff_run14 (slack with setup +3.6 ps at 1041.7 ps and hold +12.9 ps, frozen, clocks with port skew 22.1 ps against 52.1 ps, IR 0.458%, DRC, LVS) and failed only on the record, which had no row for it. At 812b299 it failed on the record again, because the recording run had read only placement, routing, parasitics and slack, so 9 of its 16 figures had no row; they were recorded at 7eae9a4, where a sign-off run of malaga_dje_eco on the same databases, by hand outside the stage runner, gave SIGNOFF PASS (31 checks, record among them). Its round swapped 12 cells and replaced 2 (14 touched, 0.03% of 45,910) and routed clean in its third run.
- The project's scripts on signoff_run14: the reset simulation, the scan shift through every chain of both levels at both revisions, the SLVT share (920 MHz: slice 1.38%, top 1.68%; 960 MHz: 1.53% and 1.71%), the floorplan figures and the touched count pass, and every self-test fails its damaged input. Flat timing across the hierarchy fails: by 1.28 ps on 2 endpoints at 920 MHz and by 21.55 ps on 4 endpoints at 960 MHz, all of them enables of the dictionary load's beat gate copies (hold +7.33 ps at both). The skew over every level is 148.6 ps against 100 ps (insertion 570.7 ps, met). Both stand in signoff/pending.
- Hand-off: `make handoff-920` and `make handoff-960` both ran in signoff_run14 (build/handoff/920mhz, build/handoff/960mhz).

| item | state |
|---|---|
| specification, interface, design review | written (doc/), review rows R1 to R12, S1 to S4, P1 and P2, with a table of cells by unit at each level (scripts/unit_cells.py) |
| protocol models (Murphi) | pass, and fail on each review fault put back (`make model`) |
| RTL, reference model, testbench | complete; the bench's runs pass under sign-off at both levels with all three figures met |
| coverage | 100% of lines and branches at both levels, in CI |
| mutants | slice 29 of 30 over all modules and 20 of 20 in control logic, top 29 of 30 and 20 of 20; the two survivors are proved to change no port (tests/formal, runs/tests_mutants.rst), and sign-off still lists them |
| gate-level simulation | 24 of 24 at both levels and both revisions (sign-off, signoff_run14) |
| scan | four chains in the slice and eight at the top; the shift simulation passes through every chain of both routed levels and of both 960 MHz levels of signoff_run14 |
| slice | SIGNOFF PASS at 920 MHz and at 960 MHz (signoff_run14) |
| top floorplan | 446.7 x 235.2 um (1.90:1); clk pin in the channel east of value bank 1 |
| top clock tree | BUFx16f trunk with a driver on every leg and at each slice pin; the register tree balanced to the slices' mean latency; early groups delayed by BUFx6f cells; a trim on the routed extraction gives the latest groups SLVT drivers (runs/clock_trees_third.rst) |
| top routing, GDS, sign-off | 0 overflow, 0 router violations, GDS; the repair after routing ran on sign-off's timing; SIGNOFF PASS (30 checks) at 812b299 on signoff_run14's databases, after 29 checks passed and the record failed at 1ffb592 |
| power grid | the grid of runs/top_ir_grid.rst (M7 and M9 pairs over each slice, M8 between the pin rows): IR 0.44% (VDD) and 0.338% (VSS) at sign-off (signoff_run14) |
| flat timing, insertion and skew over every level | 920 MHz: flat setup -1.28 ps, hold +7.33 ps; 960 MHz: flat setup -21.55 ps; insertion 570.7 ps (met), skew 148.6 ps (not met); the views and flat timing are compared at every slice pin group in each run's flat_timing log |
| make signoff | signoff_run14 resumed from signoff_run13's build and ran every stage whose inputs changed, 236 minutes; the last run from an empty build is signoff_run13 (245 minutes) |
| hand-off views | `make handoff-920` and `make handoff-960` built in signoff_run14 |
| 960 MHz ECO | slice: SIGNOFF PASS; top: 30 checks pass, the record failed for want of rows at 1ffb592 and 812b299, SIGNOFF PASS (31 checks) at 7eae9a4 by hand on the same databases; flat timing fails |

## RTL freeze

RTL freeze is declared at commit 2521604. Its last changes made the simulation checks of the slice's modules, the dispatcher, the lookup unit and the merge wait for a full reset of eight cycles, because gate simulation from a random start (test=reset_clk) tripped them after a reset of one or two cycles. The die's measured outline at freeze is 446.688 x 235.170 um, with each slice 86.400 x 104.760 um. After freeze, an RTL change needs a reason from a report, a review or a failing test. No RTL has changed since.

## Targets and results

The figures are from run signoff_run14 at commit 1ffb592 (its sign-off stages slice_signoff, eco_slice_signoff, top_signoff and eco_top_signoff, and its own-check stages), unless a row names another run. Timing is at SS (0.63 V, 100 C) with 5% OCV, 10% on the macros and 30 ps of setup uncertainty, and hold at FF.

| target | limit | 920 MHz | 960 MHz | run |
|---|---|---|---|---|
| spread hits a cycle | at least 4.0 | 4.0 | 4.0 | bench test=workload |
| misses a cycle, block-wide | at least 1.0 | 1.0 | 1.0 | bench test=workload |
| hit latency | at most 10 cycles | 10 | 10 | bench test=workload |
| slice setup and hold, routed | at least 0 ps | +28.6 ps setup, +6.9 ps hold | +19.1 ps setup, +6.9 ps hold | signoff_run14 (as signoff_run13) |
| top setup and hold, routed (sign-off, with the slice views) | at least 0 ps | +23.9 ps setup, +12.9 ps hold | +3.6 ps setup, +12.9 ps hold | signoff_run14 |
| top setup and hold, flat over every level | at least 0 ps | -1.28 ps setup (2 endpoints), +7.33 ps hold | -21.55 ps setup (4 endpoints), +7.33 ps hold | signoff_run14 |
| port skew of clk (sign-off clocks) | at most 54.3 ps (52.1 ps at 960 MHz) | 22.1 ps | 22.1 ps | signoff_run14 |
| slice cells | about 21,000 (42,000 limit) | 15,924 synthesized, 19,051 logic cells routed | 19,051, 29 swapped | signoff_run14 |
| top's own cells | about 15,000 (30,000 limit) | 25,130 synthesized (doc/spec.rst, "Cells by unit"), 45,910 cells routed and repaired | 14 touched | signoff_run14 |
| outline, die area | about 2:1; slice at most 9,052 um2, top at most 105,050 um2 | 446.7 x 235.2 um (1.90:1), top 105,048 um2; slice 9,051.3 um2 | the same | scripts/floorplan_figures.py |
| channels between slices | at most 12 um | 10.4 um | the same | scripts/floorplan_figures.py |
| SLVT share | at most 25% (the script holds 20% at 920 MHz) | slice 1.38%, top 1.68% | slice 1.53%, top 1.71% | scripts/slvt_share.py, signoff_run14 |
| clk insertion delay | at most 595 ps | 570.7 ps over every level | 570.7 ps (the same tree) | scripts/clock_tree_figures.py, signoff_run14 |
| clk skew | at most 100 ps | 148.6 ps over every level (best 128.9 ps, clock_trees_second) | 148.6 ps | scripts/clock_tree_figures.py, signoff_run14 |
| static IR drop | 1% slice, 2% top | slice 0.437%, top 0.44% (VDD), 0.338% (VSS) | slice 0.455%, top 0.458% (VDD), 0.351% (VSS) | sign-off ir |
| slew and capacitance | the views' and Liberty's limits | met at both levels | met at both levels | sign-off electrical |
| power | | slice 15.54 mW, top 101.03 mW | slice 15.97 mW, top 103.72 mW | sign-off power |
| touched cells in the ECO | at most 4% | | slice 29 swapped, 0.15% of 19,054; top 12 swapped and 2 replaced, 0.03% of 45,910 | eco/touched_count.py, signoff_run14 |

## 960 MHz revision

The ECO (eco/, eco/README.md) works on a copy of each level's routed 920 MHz database: threshold swaps first, then resizing, then buffers only where a path still fails, hold repair at FF, and incremental routing of the nets whose pins changed, with every other net held fixed and keep-outs at the markers that the router missed in an earlier run. Each revision has its own sign-off configuration (signoff/dje_slice_eco.toml, signoff/malaga_dje_eco.toml) with a [frozen] table that starts from the 920 MHz database, clk at 1.0417 ns and a goal on period_ns.

- Slice (signoff_run14, as in signoff_run12 and 13): 29 LVT to SLVT swaps, no net routed, SIGNOFF PASS with 30 checks. The frozen check passes (6 of 6). Sign-off's equiv proves the ECO netlist equal to the synthesized netlist (with scan_en and test_mode at 0, the scan outputs left out). Its rtl check compares it with the frozen RTL and passes, but 384 of 13,744 compare points (u_miss.entry_hash and others) rest on 20,000 random cycles, so that is not a full proof.
- Top (signoff_run14): the round on the repaired 920 MHz top took setup from -15.2 to +6.1 ps by its own timing with 12 threshold swaps and 2 hold buffers replaced, and routed clean in its third run (1 and 5 new check markers, then none). Sign-off: 30 checks pass (setup +3.6 ps, hold +12.9 ps, frozen, clocks, IR, DRC, LVS); the record failed for want of a row, recorded since. Against flat timing's budgets the beat gate's enables stay at -21.7 ps by the round's timing (-21.55 ps by scripts/flat_timing.py): their cells are SLVT already, and the round buffers only what fails with sign-off's budgets.
- The touched count is checked by eco/touched_count.py, whose self-test fails a copy with 5% of its cells swapped (`make eco-touched-selftest`, passed in signoff_run14).

## Open items

- Flat timing across the hierarchy: -1.28 ps at 920 MHz and -21.55 ps at 960 MHz, on the enables of the dictionary load's beat gate copies from s_axis_dict_tvalid (pending row flat_timing). The enable net from _20843_ reaches copy 2 with a 138 ps edge, which costs the clock gate 59.8 ps of setup; the gate's clock pin is about 170 ps before the register that the port budget counts from. A probe on signoff_run14's routed top added repair_timing's buffering to the round's pass against flat timing's budgets: it found no move (+3.8 ps before and after, by the round's timing), and was not kept. The next step is a buffer placed by the round itself on u_dict_load.accept beside the far copies; it has not run.
- Skew over every level is 148.6 ps against 100 ps (signoff_run14), after three recorded attempts (top_eco_trial, clock_trees_second, clock_trees_third); the best was 128.9 ps. Insertion is met (570.7 ps).
- The top came out differently in signoff_run14 and 13 from the same top scripts (537 against 659 router check markers, setup +12.3 against -3.2 ps before the repair), while the slice repeats exactly; the cause is not traced. The top's tree also varies with its placement (balancing target 434.5, 460.8 and 515.1 ps in signoff_run10, 12 and 13).
- No run from an empty build folder has run at the current scripts: signoff_run14 resumed from signoff_run13's build. Release 1.0 is not declared: flat timing and skew miss at both revisions.
- The hold margin of 45 ps is one figure for every endpoint of the top (runs/top_route_fifth.rst); it costs about 8,000 hold buffers. The repair after routing now takes a failing path off the ones that sit on its stem, but the tree stage still puts them there.
- The views are optimistic by 10 to 27 ps on slice inputs and pessimistic by 19 to 50 ps on outputs against flat timing (runs/view_flat_difference.rst); sign-off of the top rests on the views, and flat timing counts the port budgets from a later register than sign-off (runs/eco_top_fourth.rst).
- The bench's two mutants that no port can see are proved only by the project's own formal runs (tests/formal), which are not in CI.
- Verilator 5.046 truncates the negative start index of a part-select that Yosys writes (runs/mutants_part_select.rst); netlists for gate-level simulation need the same care.
- doc/integration.rst takes its figures from signoff_run14, but for the slice's IR drop, which is signoff_run12's (the slice's databases have not changed since).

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
| `make -f flow/flow.mk slice-repair`, `make -f flow/top.mk top-repair-timing top-repair` | the repair round at 1086.9 ps on a level's routed database; slice-final runs it where its final report shows a timing miss or a router violation (runs/route_repair_second.rst), top-final where sign-off's timing of the routed top, with sign-off's port budgets or flat timing's, shows a miss (runs/top_repair_hold_stems.rst) |
| `make -f eco/eco.mk eco-slice eco-slice-parasitics eco-slice-views`, then `eco-top-start-parasitics eco-top` | the 960 MHz timing ECO of each level on a copy of its routed 920 MHz database (eco/README.md) |
| `make eco-touched eco-touched-selftest` | the cells that the ECO resized, swapped, added or moved at each level, which must stay within 4% |
| `make -f eco/eco.mk eco-check-flat-timing eco-check-clock-tree eco-check-slvt eco-check-scan` | the project's own checks on the 960 MHz databases and their sign-off runs |
| `make signoff-selftest` | the stage runner of `make signoff` on stand-in stages |
| `make -f scripts/flat.mk check-flat-timing check-clock-tree` | flat timing and the clock figures over every level, from both levels' sign-off output |
| `make signoff` | every level to GDS, `signoff run` on each, the project's own checks (reset, scan, SLVT, floorplan, flat timing, insertion and skew), the 960 MHz ECO of both levels with their sign-off, touched count and own checks, and the hand-off views of both revisions, by stage and side by side; a stopped run resumes at its stage. The whole run took 245 minutes from an empty build in signoff_run13; signoff_run14, resumed from that build, 236 minutes |
| `make handoff` (or `handoff-920`, `handoff-960`) | GDS, LEF, Liberty, netlists, SPEF, each mode's SDC and sign-off's timing and IR reports of both levels, for each revision into build/handoff/920mhz and build/handoff/960mhz |

build/ should be a link to a folder outside the checkout. doc/spec.rst is the specification with its floorplan and clocking, doc/interface.rst gives the ports and registers, doc/integration.rst what the chip must provide, doc/design_review.rst the review table, and runs/ the run records (runs/runs.rst is the table).
