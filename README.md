# Malaga-DJE

Malaga-DJE is the dictionary-translated join engine of a columnar analytics accelerator. It takes probe beats of four dictionary codes on a 256-bit AXI4-Stream, steers each code to one of four identical translation slices, and returns each code's build-side payload index and match bit on a second 256-bit stream. A slice answers from its translation table, or resolves a new code by hashing its 16-byte value and asking the shared lookup unit (a bucket table and four candidate value banks) for the matching build value. The block is built in ASAP7 with OpenROAD-flow-scripts at 920 MHz, with 17 SRAM macros, and is to be raised to 960 MHz by timing ECO on the routed database.

![The routed top](runs/malaga_dje_route.png)

![The routed slice](runs/dje_slice_route.png)

The four slices (top row, hardened once as dje_slice and placed four times) stand over the spine, which holds the lookup unit's five 256x256 macros at its centre, the dispatcher at its west end and the result merge at its east end.

## Status

The design is not signed off. RTL freeze is declared at commit 2521604 (see below). Both levels were rebuilt in this round with new clock trees and with timing repair in the sign-off modes. The slice (dje_slice) was rebuilt from its placed database at commit ffa2836's flow, and its whole sign-off run (`signoff run signoff/dje_slice.toml --record` at commit 10d74a7) gave SIGNOFF FAIL on one check only, routing, because the router left one end-of-line keep-out violation on M4; the kit's DRC deck passes (runs/slice_route_third.rst). The top (malaga_dje) was rebuilt from synthesis by commit 10d74a7's flow and routed with no violation (runs/top_route_third.rst); its whole sign-off run (`signoff run signoff/malaga_dje.toml --record` at commit af83625) gave SIGNOFF FAIL with 25 checks passing, among them power, IR, DRC (the M6 bends of the last round are gone, runs/top_drc_via_clash.rst), LVS, gate-level simulation and mutants. Setup and hold are met in both modes at every corner (+0.7 ps setup at SS, +0.09 ps hold at FF), so the slack check failed only because its pending row had nothing left under it; the row is now removed. The levels check fails because the slice's run failed. Slew (electrical) and clock slew (clocks) are open on pending rows, and the clock over every level meets its insertion limit but not its skew limit. Figures in runs/signoff.csv are of both levels' last recorded runs. A whole `make signoff` from a clean checkout has not run yet; it now runs by stage, keyed to its inputs' content, and its schedule is about 3.8 hours.

| item | state |
|---|---|
| specification, interface, design review | written (doc/), review rows R1 to R12, S1 to S4, P1 and P2, with a table of cells by unit at each level (scripts/unit_cells.py) |
| protocol models (Murphi) | pass, and fail on each review fault put back (`make model`) |
| RTL, reference model, testbench | complete; the bench's runs pass under sign-off at both levels with all three figures met, and the two checks that relied on chance timing now force it (runs/tests_mutants.rst) |
| coverage | 100% of lines and branches at both levels, in CI |
| mutants | slice 29 of 30 over all modules and 20 of 20 in control logic, top 29 of 30 and 20 of 20; the two survivors are proved to change no port (tests/formal, runs/tests_mutants.rst), and sign-off still lists them |
| gate-level simulation | 24 of 24 at both levels (sign-off) |
| scan | four chains in the slice and eight at the top; the shift simulation passes through every chain of the rebuilt routed slice and top (`make check-scan-top` on both 6_final databases) |
| slice | sign-off FAIL on routing only: setup +19.4 ps at SS, hold +7.0 ps at FF, IR, DRC and LVS pass |
| top floorplan | 446.7 x 235.2 um (1.90:1); the clk pin now stands in the channel east of value bank 1, 22 um from the middle of the south edge |
| top clock tree | BUFx16f trunk with a driver on every leg and at each slice pin; the register tree balanced to the slices' mean latency written with the views; early groups delayed by BUFx6f cells beside their sinks (runs/clock_trees_second.rst) |
| top routing, GDS, sign-off | 0 overflow, 0 router violations, GDS; SIGNOFF FAIL: 25 checks pass, slack met, slew and clock slew open, levels fails with the slice's run (runs/top_route_third.rst) |
| power grid | sign-off's IR check passes at 0.992% on the routed top's grid; the grid now in the flow gives 0.358% on the same database (runs/top_ir_grid.rst) and has not yet been routed |
| flat timing, insertion and skew over every level | setup -7.58 ps on one endpoint at SS, hold +0.62 ps at FF, shift fully constrained; insertion 533.3 ps (met), skew 128.9 ps (not met) |
| hand-off views | `make handoff` ran in the last round; not run on this round's databases |
| 960 MHz ECO | not started |

## RTL freeze

RTL freeze is declared at commit 2521604. Its last changes made the simulation checks of the slice's modules, the dispatcher, the lookup unit and the merge wait for a full reset of eight cycles, because gate simulation from a random start (test=reset_clk) tripped them after a reset of one or two cycles. The die's measured outline at freeze is 446.688 x 235.170 um, with each slice 86.400 x 104.760 um. After freeze, an RTL change needs a reason from a report, a review or a failing test. No RTL has changed since.

## Targets and results

Slice figures are from commit ffa2836's flow (run slice_route_third), signed off at commit 10d74a7. Top figures are from commit 10d74a7's flow (run top_route_third), signed off and measured at commit af83625. Timing is at SS (0.63 V, 100 C) with 5% OCV, 10% on the macros and 30 ps of setup uncertainty.

| target | limit | measured | run |
|---|---|---|---|
| spread hits a cycle | at least 4.0 | 4.0 | bench test=workload |
| misses a cycle, block-wide | at least 1.0 | 1.0 | bench test=workload |
| hit latency | at most 10 cycles | 10 | bench test=workload |
| slice setup and hold at 920 MHz, routed | at least 0 ps | +19.4 ps setup (SS), +7.0 ps hold (FF) | runs/slice_route_third.rst (sign-off) |
| top setup and hold at 920 MHz, routed | at least 0 ps | sign-off: met in both modes at every corner; flat across the levels: setup -7.58 ps on 1 endpoint, hold +0.62 ps | runs/top_route_third.rst |
| slice cells | about 21,000 (42,000 limit) | 15,924 synthesized, 19,043 logic cells routed | runs/slice_route_third.rst |
| top's own cells | about 15,000 (30,000 limit) | 25,130 synthesized (doc/spec.rst, "Cells by unit"), 36,584 logic cells routed with tree and hold cells | runs/top_route_third.rst |
| outline, die area | about 2:1; slice at most 9,052 um2, top at most 105,050 um2 | 446.7 x 235.2 um (1.90:1); slice 9,051.3 um2 | runs/top_floorplan_ratio.rst, runs/slice_route_third.rst |
| channels between slices | at most 12 um | 10.4 um | scripts/floorplan_figures.py |
| SLVT share | at most 20% at 920 MHz | slice 0.9%, top 1.31% of cells (scripts/slvt_share.py on the routed databases) | runs/slice_route_third.rst, runs/top_route_third.rst |
| clk insertion delay | at most 595 ps | 533.3 ps over every level | runs/top_route_third.rst |
| clk skew | at most 100 ps | 128.9 ps over every level | runs/top_route_third.rst |
| static IR drop | 1% slice, 2% top | slice passes (sign-off); top 0.992% (VDD), 0.889% (VSS) | runs/slice_route_third.rst, runs/top_ir_grid.rst |
| 960 MHz ECO | all targets | not started | |

## Open items

- Skew over every level is 128.9 ps against 100 ps. The top's own sinks spread 63.9 ps once routed, against 29.9 ps at the tree's placement estimate, their mean stands 20 ps before the slices' flops, and each slice spreads 36 to 40 ps; the plan allows 38 ps in all (runs/clock_trees_second.rst). Two attempts are recorded (top_eco_trial, clock_trees_second). The third should balance on the routed database's extraction and narrow the slice's tree.
- Slew at 90 pins at SS: the slice inputs now carry the views' max_transition of 60 ps, and the flow's repair left u_slice0/replay_enable at 232.9 ps, which also makes the one flat setup miss (-7.58 ps). Clock slew is 60.285 ps at 4 pins against 60 ps at TT. The cause of the unrepaired slice pins is not yet known.
- The slice's routing check fails on one router violation; two reroutes on the routed database did not converge (runs/slice_route_third.rst).
- The grid now in the flow (runs/top_ir_grid.rst) has not been through placement and routing; M5 in the clk pin's channel is the place to watch.
- A whole `make signoff` from a clean checkout has not run. scripts/stage.py, its self-test and its schedule exist (about 3.8 hours); it has run only on stand-in stages.
- This round's hand-off views were not built; the scan shift, SLVT and floorplan scripts pass on the rebuilt databases, and the self-tests of the reset, SLVT, floorplan, flat timing and clock scripts were run on them and failed their damaged inputs as they must.
- The 960 MHz ECO has not started.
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
| `make -f flow/top.mk top-eco` | the timing ECO on the routed top, in the flow variant eco (not signed off: it did not route clean) |
| `make signoff-selftest` | the stage runner of `make signoff` on stand-in stages |
| `make -f scripts/flat.mk check-flat-timing check-clock-tree` | flat timing and the clock figures over every level, from both levels' sign-off output |
| `make signoff` | every level to GDS, `signoff run` on each, the project's own checks (reset, scan, SLVT, floorplan, flat timing, insertion and skew) and the hand-off views, by stage and side by side; a stopped run resumes at its stage (about 3.8 hours planned) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and each mode's SDC of both levels into build/handoff |

build/ should be a link to a folder outside the checkout. doc/spec.rst is the specification with its floorplan and clocking, doc/interface.rst gives the ports and registers, doc/integration.rst what the chip must provide, doc/design_review.rst the review table, and runs/ the run records (runs/runs.rst is the table).
