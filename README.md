# Malaga-DJE

Malaga-DJE is the dictionary-translated join engine of a columnar analytics accelerator. It takes probe beats of four dictionary codes on a 256-bit AXI4-Stream, steers each code to one of four identical translation slices, and returns each code's build-side payload index and match bit on a second 256-bit stream. A slice answers from its translation table, or resolves a new code by hashing its 16-byte value and asking the shared lookup unit (a bucket table and four candidate value banks) for the matching build value. The block is built in ASAP7 with OpenROAD-flow-scripts at 920 MHz, with 17 SRAM macros, and is to be raised to 960 MHz by timing ECO on the routed database.

![Top level after placement](runs/malaga_dje_place.png)

The four slices (top row, hardened once as dje_slice and placed four times) stand over the spine, which holds the lookup unit's five 256x256 macros at its centre, the dispatcher at its west end and the result merge at its east end.

## Status

The design is not signed off. Both levels are placed at full size at 920 MHz with setup met at SS and margin toward 960 MHz, and the slice has reached GDS once in a trial. The top's clock tree and routing, the whole sign-off runs, the hand-off views and the 960 MHz ECO are not done, and every such check stands in signoff/pending with its reason.

| item | state |
|---|---|
| specification, interface, design review | written (doc/) |
| protocol models (Murphi) | pass, and fail on each review fault put back (`make model`) |
| RTL, reference model, testbench | complete; twelve bench runs pass under sign-off with all three figures met |
| mutants | 29 of 30 caught over all modules (bar 26), 15 of 20 in control logic (bar 14) |
| coverage | passed its bar in a trial run (not yet in CI, from RTL freeze on) |
| slice and top placement at 920 MHz | done, setup met at SS with ideal clocks |
| scan | four chains in the slice and eight at the top, stitched after placement; the shift simulation passes through every chain of both placed levels |
| four-state reset simulation, SLVT share, floorplan figures | own scripts, pass (`make checks`) |
| slice clock tree, routing and GDS | one trial reached GDS with no overflow and no router violations (runs/slice_route_first.rst), built partly by hand in a side copy, so not yet a repeatable stage; hold at FF is +2.8 ps, below the planned margin |
| top clock tree, routing, GDS, IR drop, whole sign-off, ECO to 960 MHz | not done |

## Targets and results

Figures are from commit 7801ec7's RTL unless a row says otherwise. Timing is setup at SS (0.63 V, 100 C) with 5% OCV, 10% on the macros and 30 ps of uncertainty, after placement with ideal clocks.

| target | limit | measured | run |
|---|---|---|---|
| spread hits a cycle | at least 4.0 | 4.0 | bench test=workload |
| misses a cycle, block-wide | at least 1.0 | 1.0 | bench test=workload |
| hit latency | at most 10 cycles | 10 | bench test=workload |
| slice setup slack at 920 MHz, placed | at least -54 ps | +83.4 ps | runs/slice_place_e12.rst (commit 8c903ee) |
| top setup slack at 920 MHz, placed | at least -54 ps | +102.8 ps (+82.4 ps at 960 MHz) | runs/top_place_fix.rst (commit 1ac3ddd) |
| slice cells | about 21,000 (42,000 limit) | 16,399 and 1,359 taps, at MISS_ENTRIES = 12 | runs/slice_place_e12.rst |
| top's own cells | about 15,000 (30,000 limit) | 26,417 and 7,468 taps | runs/top_place_fix.rst |
| outline | about 2:1 | 381.0 x 203.0 um (1.88:1) | runs/top_place_fix.rst |
| channels between slices | at most 12 um | 10.4 um | runs/top_place_fix.rst |
| slice starting utilization | 52% | 52% of the free area by construction, 51.3% measured on the placed slice | scripts/floorplan_figures.py |
| SLVT share | at most 25% (20% at 920 MHz) | 0 of 16,399 slice cells (placed), 0 of 26,417 top cells (top_place_fix); 0.9% in the slice trial to GDS | scripts/slvt_share.py, runs/slice_route_first.rst |
| clk insertion delay, skew | at most 595 ps, 100 ps | slice alone: 323 ps and 71.7 ps; over every level not measured (no top tree) | runs/slice_route_first.rst (commit 93f19c6) |
| static IR drop | 1% slice, 2% top | not measured by sign-off | |
| 960 MHz ECO | all targets | not started | |

## Open items

- The top's own logic is at 26,417 cells against the estimate of 15,000, mostly the four dispatch queues and the output FIFO, and within the limit of 30,000. The slice is at 16,399 against 21,000 with MISS_ENTRIES at the top of its range.
- The die ratio is 1.88:1, and the clk pin is beside the macro row but west of the middle of the south edge.
- One mutant over all modules survives (a clock enable of one dispatch queue slot that no output can show), and five in control logic, within the bars.
- The bench's check of two CONTROL writes merging in one crossing relies on their landing before the crossing leaves, which nothing guarantees, so it can become fragile when the crossing's timing moves.
- Verilator 5.046 truncates the negative start index of a part-select that Yosys writes, which made the bench fail on the RTL as Yosys reads it until the slice's write mask was written with constant selects (runs/mutants_part_select.rst). Netlists for gate-level simulation need the same care.

## Using the repository

The tools are the installed OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, OpenROAD, Verilator, Python 3, and the `signoff` command, which is the project's sign-off. `make model` also needs the Debian package rumur.

| command | what it does |
|---|---|
| `make ci` | the landing checks (about 15 minutes): the bench and mutants at the top, the bench at the slice, the reference model's self-test, the reset simulation, the slice through global placement with its floorplan and scan checks, the top's synthesis and floorplan with its outline and channel check, and sign-off's early runs of both levels |
| `make checks` | the project's own checks on the placed databases |
| `make test` | the testbench on the RTL under sign-off |
| `make model` | the Murphi protocol models |
| `make slice-place` | the slice from RTL to a placed database (build/flow/dje_slice) |
| `make top-place` | the slice's abstract and the top to a placed database (build/topflow/malaga_dje) |

build/ should be a link to a folder outside the checkout. doc/spec.rst is the specification with its floorplan and clocking, doc/interface.rst gives the ports and registers, doc/integration.rst what the chip must provide, doc/design_review.rst the review table, and runs/ the run records (runs/runs.rst is the table).
