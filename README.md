# Malaga-DJE

Malaga-DJE is the dictionary-translated join engine of a columnar analytics accelerator. It takes probe beats of four dictionary codes on a 256-bit AXI4-Stream, steers each code to one of four identical translation slices, and returns each code's build-side payload index and match bit on a second 256-bit stream. A slice answers from its translation table, or resolves a new code by hashing its 16-byte value and asking the shared lookup unit (a bucket table and four candidate value banks) for the matching build value. The block is built in ASAP7 with OpenROAD-flow-scripts at 920 MHz, with 17 SRAM macros, and is to be raised to 960 MHz by timing ECO on the routed database.

![Top level after placement](runs/malaga_dje_place.png)

![The routed slice](runs/dje_slice_route.png)

The four slices (top row, hardened once as dje_slice and placed four times) stand over the spine, which holds the lookup unit's five 256x256 macros at its centre, the dispatcher at its west end and the result merge at its east end.

## Status

The design is not signed off, and RTL freeze is not declared. The slice has reached GDS in the committed flow and has a recorded whole sign-off run (SIGNOFF FAIL, runs/slice_route_final.rst): placement, macros, grid, routing, antennas, DRC, LVS, equivalence, the RTL comparison, crossings, corners, parasitics, clocks, power and IR drop pass, and setup at SS misses by 6.1 ps on six endpoints. The top has its clock tree but stopped in global routing with 16,154 units of overflow in the committed floorplan (runs/top_route_first.rst), so it has no GDS and no whole sign-off run. Every miss stands in signoff/pending with its figure.

| item | state |
|---|---|
| specification, interface, design review | written (doc/) |
| protocol models (Murphi) | pass, and fail on each review fault put back (`make model`) |
| RTL, reference model, testbench | complete; twelve bench runs pass under sign-off at both levels with all three figures met |
| coverage | 100% of lines and branches at the top (707, 272) and in the slice (337, 120), in CI |
| mutants | top: 29 of 30 over all modules, 15 of 20 in control logic (in CI); slice: 24 of 30 (80%, bar 85%), listed in signoff/pending |
| gate-level simulation | 22 of 24 at each level; test=reset_clk from a random start trips an RTL assertion (signoff/pending) |
| scan | four chains in the slice and eight at the top, buffered at scan_out and restrung along the clock tree; the shift simulation passes through every chain of both placed levels |
| slice | GDS, whole sign-off run: setup -6.1 ps at SS, hold +7.2 ps at FF, IR drop 0.445%, 53 scan enable pins over the slew limit |
| slice timing repair on the routed database | written (`make -f flow/flow.mk slice-repair`), repaired in placement; its detailed routing had not converged when stopped |
| top clock tree | built: gate copies, trunk to the slice pins, register tree balanced to the slices' flops |
| top routing, GDS, sign-off, flat timing, insertion and skew over every level | not done: global routing overflows in the committed floorplan (a 26 um band routes but gives 1.71:1) |
| hand-off views, `make signoff` | written (`make handoff`, `make signoff`), not yet run to the end |
| 960 MHz ECO | not started |

## Targets and results

Figures are from commit 3f36f68's flow and RTL unless a row says otherwise. Timing is at SS (0.63 V, 100 C) with 5% OCV, 10% on the macros and 30 ps of setup uncertainty.

| target | limit | measured | run |
|---|---|---|---|
| spread hits a cycle | at least 4.0 | 4.0 | bench test=workload |
| misses a cycle, block-wide | at least 1.0 | 1.0 | bench test=workload |
| hit latency | at most 10 cycles | 10 | bench test=workload |
| slice setup and hold at 920 MHz, routed | at least 0 ps | -6.1 ps setup (func, SS), +7.2 ps hold (FF) | runs/slice_route_final.rst (sign-off) |
| top setup and hold at 920 MHz | at least 0 ps | +12.7 ps setup, +8.8 ps hold after the tree, placement parasitics; not routed | runs/top_route_first.rst |
| slice cells | about 21,000 (42,000 limit) | 16,863 synthesized, 19,918 placed with taps, tree and hold cells | runs/slice_route_final.rst |
| top's own cells | about 15,000 (30,000 limit) | 26,304 placed, 30,891 after the tree | runs/top_route_first.rst |
| outline | about 2:1 | 381.0 x 203.0 um (1.88:1), which does not route | runs/top_floorplan_band.rst |
| channels between slices | at most 12 um | 10.4 um | runs/top_place_fix.rst |
| slice starting utilization | 52% | 52% of the free area by construction, 51.3% measured on the placed slice | scripts/floorplan_figures.py |
| SLVT share | at most 25% (20% at 920 MHz) | slice 0.8% (routed), top 0.8% (after the tree) | runs/slice_route_final.rst, runs/top_cts_trial.rst |
| clk insertion delay, skew | at most 595 ps, 100 ps | slice alone 314.1 ps and 71.0 ps; top's own sinks 582.5 ps and 147.0 ps after the tree; over every level not measured | runs/slice_route_final.rst, runs/top_route_first.rst |
| static IR drop | 1% slice, 2% top | slice 0.445%; top not measured by sign-off | runs/slice_route_final.rst |
| 960 MHz ECO | all targets | not started | |

The SDCs set no set_max_transition on clock paths, so no clock-pin slew script is needed.

## Open items

- The top does not route in the committed floorplan. The slices close M1 to M6 and the lookup macros M1 to M4, so the nets that run along the die have only the 7.8 um band between them and M6 over the macros. Widening the band to 26 um left 487 units of overflow but takes the outline to 1.71:1.
- The top's clock tree is deep (about 500 ps at SS), so the derates take about half of the skew limit. It is balanced with about 2,000 BUFx2 cells and 41 copies of spread clock gates, and against the routed slice's views its own sinks spread from 496.6 to 582.5 ps (147.0 ps of skew), because a single BUFx2 next to a heavy group adds some 60 ps.
- The slice misses setup by 6.1 ps and the slew limit at 53 scan enable pins. The timing repair on the routed database is written but its routing did not finish.
- The slice's mutants are at 80% against 85%, with survivors in the miss entries' word forwarding and the replay pointers.
- Gate-level simulation from a random start fails test=reset_clk because RTL assertions arm on a reset of one or two cycles. The fix changes the slice's mapped netlist, so it waits for the next slice build.
- The top's own logic is 26,304 cells against the estimate of 15,000, within the limit of 30,000, and the clk pin is west of the middle of the south edge.
- The bench's check of two CONTROL writes merging in one crossing relies on their landing before the crossing leaves, which nothing guarantees.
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
| `make signoff` | every level to GDS, `signoff run` on each, the project's own checks (reset, scan, SLVT, floorplan, flat timing, insertion and skew) and the hand-off views; takes hours |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and each mode's SDC of both levels into build/handoff |

build/ should be a link to a folder outside the checkout. doc/spec.rst is the specification with its floorplan and clocking, doc/interface.rst gives the ports and registers, doc/integration.rst what the chip must provide, doc/design_review.rst the review table, and runs/ the run records (runs/runs.rst is the table).
