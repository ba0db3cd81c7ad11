# Malaga-DJE

Malaga-DJE is the dictionary-translated join engine of a columnar analytics accelerator. It takes probe beats of four dictionary codes on a 256-bit AXI4-Stream, steers each code to one of four identical translation slices, and returns each code's build-side payload index and match bit on a second 256-bit stream. A slice answers from its translation table, or resolves a new code by hashing its 16-byte value and asking the shared lookup unit (a bucket table and four candidate value banks) for the matching build value. The block is built in ASAP7 with OpenROAD-flow-scripts at 920 MHz, with 17 SRAM macros, and is to be raised to 960 MHz by timing ECO on the routed database.

![Top level after placement](runs/malaga_dje_place.png)

![The routed slice](runs/dje_slice_route.png)

The four slices (top row, hardened once as dje_slice and placed four times) stand over the spine, which holds the lookup unit's five 256x256 macros at its centre, the dispatcher at its west end and the result merge at its east end.

## Status

The design is not signed off. RTL freeze is declared at commit 2521604 (see below). The slice (dje_slice) is signed off: a whole `signoff run signoff/dje_slice.toml --record` gave SIGNOFF PASS on the slice rebuilt from the frozen RTL (runs/slice_route_second.rst, figures in runs/signoff.csv). The top (malaga_dje) is routed with no violation in the new floorplan and has a GDS; its whole sign-off run had not finished when these figures were taken, and it misses hold by up to 13.4 ps at FF, the slew limit at 446 pins and the clock slew limit at 68 clock pins (runs/top_route_second.rst). Every miss stands in signoff/pending with its figure.

| item | state |
|---|---|
| specification, interface, design review | written (doc/), review rows R1 to R12 and S1 to S4 |
| protocol models (Murphi) | pass, and fail on each review fault put back (`make model`) |
| RTL, reference model, testbench | complete; twelve bench runs pass under sign-off at both levels with all three figures met |
| coverage | 100% of lines and branches at both levels, in CI |
| mutants | slice 27 of 30 over all modules (90%, bar 85%) and 19 of 20 in control logic; top 29 of 30 and 15 of 20 (in CI) |
| gate-level simulation | slice 24 of 24 on its synthesized and final netlists (sign-off) |
| scan | four chains in the slice and eight at the top, buffered at scan_out and restrung along the clock tree; the shift simulation passes through every chain of the routed slice and of the placed top |
| slice | SIGNOFF PASS: setup +31.4 ps at SS, hold +7.5 ps at FF, IR drop 0.442%, DRC 0 and LVS pass |
| top floorplan | 446.7 x 235.2 um (1.90:1) with a 38 um band over the lookup macros; global routing at placement had no overflow (runs/top_floorplan_ratio.rst) |
| top clock tree | built: gate copies, trunk to the slice pins, register tree balanced to the slices' flops, early groups delayed and late balancing cells upsized |
| top routing, GDS, sign-off | routed with 0 global-route overflow and 0 router violations, GDS written; sign-off run not finished: setup passes, hold, slew and clock slew miss (runs/top_route_second.rst) |
| flat timing, insertion and skew over every level | scripts written and self-tested on the slice; not yet run on a signed-off top |
| hand-off views, `make signoff` | written (`make handoff`, `make signoff`), not yet run to the end |
| 960 MHz ECO | not started |

## RTL freeze

RTL freeze is declared at commit 2521604. Its last changes made the simulation checks of the slice's modules, the dispatcher, the lookup unit and the merge wait for a full reset of eight cycles, because gate simulation from a random start (test=reset_clk) tripped them after a reset of one or two cycles. The die's measured outline at freeze is 446.688 x 235.170 um, with each slice 86.400 x 104.760 um. After freeze, an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Slice figures are from commit a7e9ec5's flow and RTL (run slice_route_second), top figures from the same commit's top flow (run top_route_second). Timing is at SS (0.63 V, 100 C) with 5% OCV, 10% on the macros and 30 ps of setup uncertainty.

| target | limit | measured | run |
|---|---|---|---|
| spread hits a cycle | at least 4.0 | 4.0 | bench test=workload |
| misses a cycle, block-wide | at least 1.0 | 1.0 | bench test=workload |
| hit latency | at most 10 cycles | 10 | bench test=workload |
| slice setup and hold at 920 MHz, routed | at least 0 ps | +31.4 ps setup (func, SS), +7.5 ps hold (FF) | runs/slice_route_second.rst (sign-off) |
| top setup and hold at 920 MHz, routed | at least 0 ps | setup met at every corner (sign-off), hold -13.4 ps at FF on 60 endpoints | runs/top_route_second.rst (sign-off, unfinished run) |
| slice cells | about 21,000 (42,000 limit) | 15,924 synthesized, 18,920 placed with taps, tree and hold cells | runs/slice_route_second.rst |
| top's own cells | about 15,000 (30,000 limit) | 25,130 synthesized, 31,362 after the tree | runs/top_route_second.rst |
| outline | about 2:1 | 446.7 x 235.2 um (1.90:1) | runs/top_floorplan_ratio.rst |
| channels between slices | at most 12 um | 10.4 um | runs/top_floorplan_ratio.rst |
| slice starting utilization | 52% | 52% of the free area by construction | scripts/floorplan_figures.py |
| SLVT share | at most 25% (20% at 920 MHz) | slice 1.0% of cells (routed), top 0.9% (after the tree) | runs/slice_route_second.rst |
| clk insertion delay, skew | at most 595 ps, 100 ps | slice alone 311.5 ps and 78.4 ps (flow report); top's own sinks 585.0 ps and 155.8 ps routed (flow report); over every level not yet measured | runs/slice_route_second.rst, runs/top_route_second.rst |
| static IR drop | 1% slice, 2% top | slice 0.442% (VDD), 0.424% (VSS); top not measured by sign-off (its power check stops on the locked macro list), flow estimate 2.89% | runs/slice_route_second.rst, runs/top_route_second.rst |
| 960 MHz ECO | all targets | not started | |

The SDCs set no set_max_transition on clock paths, so no clock-pin slew script is needed.

## Open items

- The top's whole sign-off run had not finished (the deck and mutants were still running; the top's mutant check passes in CI), so it is not recorded in runs/signoff.csv, and the flat timing and insertion and skew over every level were not run. The top's pending rows give the figures that were reported.
- The top misses hold by up to 13.4 ps at FF on 60 endpoints, the slew limit at 446 pins and the clock slew limit at 68 clock pins after routing. An ECO stage on the routed top, like the slice's, is the next step.
- Sign-off's power and IR checks stop at the top because the locked power.macro_mw lists fakeram_256x128 and fakeregfile_64x64, which stand only inside the slice. The flow's own estimate of the top's drop is 2.89%, above its 2% share.
- The routed top's 66 constant outputs and 152 unread inputs are not yet listed with reasons.
- The top's clock tree misses its skew target: after the tree its own sinks arrive from about 490 to 575 ps at SS, 127 ps of skew against 100 ps, and 155.8 ps after routing. The latest sinks are those of the tree builder's own latest branches, not of the balancing cells, so upsizing those cells did not move them.
- The flow's SDC leaves test_mode and scan_en free, so the top's repair after global routing spent its effort on test-mode paths into the hclk domain (up to -169 ps) that sign-off's func mode holds off by case analysis.
- Three slice mutants survive: two in the miss entries' word update, which the new word_copy case was written toward but does not catch, and the hit unit's load_valid reset, which no test at the ports can see because the loader's valid is cleared by the same reset edge.
- The replay_order case depends on about 14 cycles between two fills, which the specification does not guarantee.
- The top's own logic is 25,130 cells against the estimate of 15,000, within the limit of 30,000, and the clk pin is west of the middle of the south edge.
- The bench's check of two CONTROL writes merging in one crossing relies on their landing before the crossing leaves, which nothing guarantees.
- Verilator 5.046 truncates the negative start index of a part-select that Yosys writes (runs/mutants_part_select.rst); netlists for gate-level simulation need the same care.
- The DRC deck ran on 36 of the slice's 99 windows, as sign-off draws them.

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
| `make signoff` | every level to GDS, `signoff run` on each, the project's own checks (reset, scan, SLVT, floorplan, flat timing, insertion and skew) and the hand-off views; takes hours |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and each mode's SDC of both levels into build/handoff |

build/ should be a link to a folder outside the checkout. doc/spec.rst is the specification with its floorplan and clocking, doc/interface.rst gives the ports and registers, doc/integration.rst what the chip must provide, doc/design_review.rst the review table, and runs/ the run records (runs/runs.rst is the table).
