# Malaga-DJE

Malaga-DJE is the dictionary-translated join engine of a columnar analytics accelerator. It takes probe beats of four dictionary codes on a 256-bit AXI4-Stream, steers each code to one of four identical translation slices, and returns each code's build-side payload index and match bit on a second 256-bit stream. A slice answers from its translation table, or resolves a new code by hashing its 16-byte value and asking the shared lookup unit (a bucket table and four candidate value banks) for the matching build value. The block is built in ASAP7 with OpenROAD-flow-scripts at 920 MHz, with 17 SRAM macros, and is to be raised to 960 MHz by timing ECO on the routed database.

![The routed top](runs/malaga_dje_route.png)

![The routed slice](runs/dje_slice_route.png)

Both pictures are of the routed databases of run signoff_run12 (flow/scripts/top_picture.tcl). The four slices (top row, hardened once as dje_slice and placed four times) stand over the spine, which holds the lookup unit's five 256x256 macros at its centre, the dispatcher at its west end and the result merge at its east end.

## Status

The design is not signed off. RTL freeze is declared at commit 2521604 (see below). The second whole `make signoff` (run signoff_run12, runs/signoff_run12.rst) ran at one commit, dbd4089, from an empty build folder, without a resume, from 15:14 to 19:20 (245 minutes, 15 cores): both levels from RTL to GDS, sign-off of three configurations, the project's own checks and the 920 MHz hand-off views. The figures below are from that run unless they name another.

- The slice (dje_slice) gives SIGNOFF PASS at 920 MHz: 29 checks pass, setup +28.6 ps at SS, hold +6.9 ps at FF. Its last router violation, beside an unused pin of the translation table, is gone: the flow now keeps wires out of the end-of-line keep-outs of unused macro pins (runs/slice_route_fifth.rst).
- The 960 MHz slice (dje_slice_eco) gives SIGNOFF PASS: 30 checks pass, among them frozen, equiv and rtl; 29 threshold swaps took setup at 1041.7 ps from -16.6 to +19.1 ps, and no net was routed.
- The top (malaga_dje) gives SIGNOFF FAIL: 28 checks pass, among them slack (setup +31.5 ps, hold +10.9 ps), electrical, routing, DRC, LVS, IR (0.52% VDD, 0.44% VSS), power (101.08 mW), levels, gatesim and mutants. It fails on the clocks check's port skew (64.7 ps against 54.3 ps on 20 of 669 port registers, pending) and on the record of its figures, which moved with the new margins and are recorded again from this run. The margins closed hold and setup (runs/top_route_fifth.rst), at the cost of 8,100 more hold buffers. The port skew comes from the register tree: on a placement that the 40% slew margin changed (the flow reads it in every repair_design, placement's too), the tree builder's latest branch came out 49 ps above its balancing target, and the routed register sinks spread 99.6 ps (72.7 ps in signoff_run10).
- The project's scripts on that run: the reset simulation, the scan shift through every chain of both levels, the SLVT share (slice 1.38%, top 1.75%), the floorplan figures and flat timing across the hierarchy (setup +3.30 ps at SS, hold +7.35 ps at FF) pass, and every self-test fails its damaged input. Insertion over every level is 549.0 ps (met) and skew 161.6 ps (not met).
- The 960 MHz top was not built: the ECO stage's check of its start database was killed for memory beside the top's sign-off, so the top's ECO, its sign-off, the touched count and the 960 MHz hand-off did not run. Release 1.0 is not declared.
- The repair after routing (the ECO round at 1086.9 ps) is now in `make signoff`, where a level's final report shows a timing miss or a router violation; neither level needed it in signoff_run12. Its routing now turns each marker that the router missed into a keep-out for its next run, which routed signoff_run10's slice clean at sign-off's routing check, but on signoff_run10's top it did not converge (runs/route_repair_second.rst).

| item | state |
|---|---|
| specification, interface, design review | written (doc/), review rows R1 to R12, S1 to S4, P1 and P2, with a table of cells by unit at each level (scripts/unit_cells.py) |
| protocol models (Murphi) | pass, and fail on each review fault put back (`make model`) |
| RTL, reference model, testbench | complete; the bench's runs pass under sign-off at both levels with all three figures met |
| coverage | 100% of lines and branches at both levels, in CI |
| mutants | slice 29 of 30 over all modules and 20 of 20 in control logic, top 29 of 30 and 20 of 20; the two survivors are proved to change no port (tests/formal, runs/tests_mutants.rst), and sign-off still lists them |
| gate-level simulation | 24 of 24 at both levels (sign-off, signoff_run12) |
| scan | four chains in the slice and eight at the top; the shift simulation passes through every chain of both routed levels of signoff_run12 |
| slice | SIGNOFF PASS at 920 MHz and at 960 MHz (signoff_run12) |
| top floorplan | 446.7 x 235.2 um (1.90:1); clk pin in the channel east of value bank 1 |
| top clock tree | BUFx16f trunk with a driver on every leg and at each slice pin; the register tree balanced to the slices' mean latency; early groups delayed by BUFx6f cells; a trim on the routed extraction gives the latest groups SLVT drivers (runs/clock_trees_third.rst); the register sinks spread 99.6 ps once routed in signoff_run12 |
| top routing, GDS, sign-off | 0 overflow, 0 router violations, GDS; SIGNOFF FAIL on the port skew of clk and the record (signoff_run12) |
| power grid | the grid of runs/top_ir_grid.rst (M7 and M9 pairs over each slice, M8 between the pin rows), now routed: IR 0.52% (VDD) and 0.44% (VSS) at sign-off (signoff_run12) |
| flat timing, insertion and skew over every level | flat timing passes (setup +3.30 ps, hold +7.35 ps); insertion 549.0 ps (met), skew 161.6 ps (not met); the views and flat timing are compared at every slice pin group (runs/view_flat_difference.rst, and in signoff_run12's flat_timing log) |
| make signoff | ran whole at one commit (signoff_run12, 245 minutes), but for the 960 MHz top's stages |
| hand-off views | `make handoff-920` built in signoff_run12; `handoff-960` waits for the ECO top |
| 960 MHz ECO | slice: SIGNOFF PASS; top: not built in signoff_run12 (see below) |

## RTL freeze

RTL freeze is declared at commit 2521604. Its last changes made the simulation checks of the slice's modules, the dispatcher, the lookup unit and the merge wait for a full reset of eight cycles, because gate simulation from a random start (test=reset_clk) tripped them after a reset of one or two cycles. The die's measured outline at freeze is 446.688 x 235.170 um, with each slice 86.400 x 104.760 um. After freeze, an RTL change needs a reason from a report, a review or a failing test. No RTL has changed since.

## Targets and results

The figures are from run signoff_run12 at commit dbd4089 (sign-off runs of its stages slice_signoff, eco_slice_signoff and top_signoff, and its own-check stages), unless a row names another run. Timing is at SS (0.63 V, 100 C) with 5% OCV, 10% on the macros and 30 ps of setup uncertainty, and hold at FF.

| target | limit | 920 MHz | 960 MHz | run |
|---|---|---|---|---|
| spread hits a cycle | at least 4.0 | 4.0 | 4.0 | bench test=workload |
| misses a cycle, block-wide | at least 1.0 | 1.0 | 1.0 | bench test=workload |
| hit latency | at most 10 cycles | 10 | 10 | bench test=workload |
| slice setup and hold, routed | at least 0 ps | +28.6 ps setup, +6.9 ps hold | +19.1 ps setup, +6.9 ps hold | signoff_run12 |
| top setup and hold, routed (sign-off, with the slice views) | at least 0 ps | +31.5 ps setup, +10.9 ps hold | not built | signoff_run12 |
| top setup and hold, flat over every level | at least 0 ps | +3.30 ps setup, +7.35 ps hold | not built | signoff_run12 |
| port skew of clk (sign-off clocks) | at most 54.3 ps | 64.7 ps on 20 of 669 port registers | not built | signoff_run12 |
| slice cells | about 21,000 (42,000 limit) | 15,924 synthesized, 19,051 logic cells routed | 19,051, 29 swapped | signoff_run12 |
| top's own cells | about 15,000 (30,000 limit) | 25,130 synthesized (doc/spec.rst, "Cells by unit"), 47,015 logic cells routed, 10,505 of them hold buffers | not built | signoff_run12 |
| outline, die area | about 2:1; slice at most 9,052 um2, top at most 105,050 um2 | 446.7 x 235.2 um (1.90:1), top 105,050 um2; slice 9,051.3 um2 | the same | scripts/floorplan_figures.py |
| channels between slices | at most 12 um | 10.4 um | the same | scripts/floorplan_figures.py |
| SLVT share | at most 25% (the script holds 20%) | slice 1.38%, top 1.75% | slice 1.53% (run by hand on signoff_run12's ECO slice) | scripts/slvt_share.py |
| clk insertion delay | at most 595 ps | 549.0 ps over every level | not built | scripts/clock_tree_figures.py |
| clk skew | at most 100 ps | 161.6 ps over every level (best 128.9 ps, clock_trees_second) | not built | scripts/clock_tree_figures.py |
| static IR drop | 1% slice, 2% top | slice 0.437%, top 0.52% (VDD), 0.44% (VSS) | slice 0.455% | sign-off ir |
| slew and capacitance | the views' and Liberty's limits | met at both levels | slice met | sign-off electrical |
| power | | slice 15.54 mW, top 101.08 mW | slice 15.97 mW | sign-off power |
| touched cells in the ECO | at most 4% | | slice 29 swapped, 0.15% of 19,054 (eco/touched_count.py run by hand on the slice; the run's stage eco_touched, which counts both levels, did not run) | eco/touched_count.py |

## 960 MHz revision

The ECO (eco/, eco/README.md) works on a copy of each level's routed 920 MHz database: threshold swaps first, then resizing, then buffers only where a path still fails, hold repair at FF, and incremental routing of the nets whose pins changed, with every other net held fixed and keep-outs at the markers that the router missed in an earlier run. Each revision has its own sign-off configuration (signoff/dje_slice_eco.toml, signoff/malaga_dje_eco.toml) with a [frozen] table that starts from the 920 MHz database, clk at 1.0417 ns and a goal on period_ns.

- Slice (signoff_run12): 29 LVT to SLVT swaps, no net routed, SIGNOFF PASS with 30 checks. The frozen check passes (6 of 6). Sign-off's equiv proves the ECO netlist equal to the synthesized netlist (with scan_en and test_mode at 0, the scan outputs left out). Its rtl check compares it with the frozen RTL and passes, but 384 of 13,744 compare points (u_miss.entry_hash and others) rest on 20,000 random cycles, so that is not a full proof.
- Top: not built in signoff_run12 (the stage's first check was killed for memory beside the top's sign-off). On signoff_run10's top, the round closed setup at 1041.7 ps from -51.5 to +10.1 ps and hold from -20.3 to +3.0 ps by its own timing, with 122 cells that changed their pins, but its routing did not route clean (runs/eco_top_second.rst). The same round at 920 MHz on that top, with the keep-outs, still diverged on violations that the router itself reports: 4, then 57 (runs/route_repair_second.rst). signoff_run12's top starts with 31.5 ps of setup at 1086.9 ps, against -6.3 ps then, so its round may need fewer edits.
- The touched count is checked by eco/touched_count.py, whose self-test fails a copy with 5% of its cells swapped (`make eco-touched-selftest`, passed in signoff_run12).

## Open items

- The 960 MHz top: its ECO round, sign-off, touched count and hand-off did not run in signoff_run12. A resume of that run (the same commit and build folder) runs them. The round's routing, if the top needs edits that move pins, is its risk: on signoff_run10's top it did not converge (runs/route_repair_second.rst). Release 1.0 is not declared.
- The top's port skew of clk: 64.7 ps against 54.3 ps on 20 of 669 port registers at SS in signoff_run12. It passed in signoff_run10. The register tree's latest branch came out at 509.8 ps against a balancing target of 460.8 ps already at the tree stage, on a placement whose repair used the 40% slew margin meant for the repair after global routing (1,193 buffers against 432); the routed register sinks spread 99.6 ps against 72.7 ps (runs/signoff_run12.rst). Since that run, the flow keeps the 40% to the repair after global routing and placement and the tree at 20%; no run has been made with it yet. The pending row is removed ahead of signoff_run13, which tests the change: a row under which nothing fails is itself a failure.
- Skew over every level is 161.6 ps against 100 ps (signoff_run12), after three recorded attempts (top_eco_trial, clock_trees_second, clock_trees_third); the best was 128.9 ps. Insertion is met (549.0 ps).
- The hold margin of 45 ps is one figure for every endpoint of the top, set from the paths that lost 33 to 39 ps between the estimate and the routed extraction (runs/top_route_fifth.rst). It cost 8,100 hold buffers, and with the slew margin's buffers the top's standard cell area grew 22%; a margin aimed at those paths, or an estimate fitted to the extraction, would cost less.
- The repair after routing is in `make signoff` as a fallback that neither level needed in signoff_run12. Its routing converged on the slice with keep-outs, and did not on signoff_run10's top, where it changed the pins of 249 cells.
- The views are optimistic by 10 to 27 ps on slice inputs and pessimistic by 19 to 50 ps on outputs against flat timing (runs/view_flat_difference.rst); sign-off of the top rests on the views. Flat timing now passes (setup +3.30 ps, hold +7.35 ps).
- The run's memory plan gave the top's sign-off 16 GB, which it exceeded beside the ECO's 26 GB check; the plan now gives it 22 GB, so that the two no longer run together (scripts/signoff_stages.toml). That change comes after signoff_run12.
- The bench's two mutants that no port can see are proved only by the project's own formal runs (tests/formal), which are not in CI.
- Verilator 5.046 truncates the negative start index of a part-select that Yosys writes (runs/mutants_part_select.rst); netlists for gate-level simulation need the same care.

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
| `make signoff-selftest` | the stage runner of `make signoff` on stand-in stages |
| `make -f scripts/flat.mk check-flat-timing check-clock-tree` | flat timing and the clock figures over every level, from both levels' sign-off output |
| `make signoff` | every level to GDS, `signoff run` on each, the project's own checks (reset, scan, SLVT, floorplan, flat timing, insertion and skew), the 960 MHz ECO of both levels with their sign-off and touched count, and the hand-off views of both revisions, by stage and side by side; a stopped run resumes at its stage. The 920 MHz part and the 960 MHz slice took 245 minutes in signoff_run12; the 960 MHz top's stages have not yet run within it |
| `make handoff` (or `handoff-920`, `handoff-960`) | GDS, LEF, Liberty, netlists, SPEF, each mode's SDC and sign-off's timing and IR reports of both levels, for each revision into build/handoff/920mhz and build/handoff/960mhz |

build/ should be a link to a folder outside the checkout. doc/spec.rst is the specification with its floorplan and clocking, doc/interface.rst gives the ports and registers, doc/integration.rst what the chip must provide, doc/design_review.rst the review table, and runs/ the run records (runs/runs.rst is the table).
