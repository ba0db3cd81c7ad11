# Malaga-DJE

Malaga-DJE is the dictionary-translated join engine of a columnar analytics accelerator. It takes probe beats of four dictionary codes on a 256-bit AXI4-Stream, steers each code to one of four identical translation slices, and returns each code's build-side payload index and match bit on a second 256-bit stream. A slice answers from its translation table, or resolves a new code by hashing its 16-byte value and asking the shared lookup unit (a bucket table and four candidate value banks) for the matching build value. The block is built in ASAP7 with OpenROAD-flow-scripts at 920 MHz, with 17 SRAM macros, and is to be raised to 960 MHz by timing ECO on the routed database.

![Top level after placement](runs/malaga_dje_place.png)

The four slices (top row, hardened once as dje_slice and placed four times) stand over the spine, which holds the lookup unit's five 256x256 macros at its centre, the dispatcher at its west end and the result merge at its east end.

## Status

The design is not signed off. Both levels are placed at full size at 920 MHz with setup met at SS. Clock trees, routing, GDS, the full sign-off runs, the hand-off views and the 960 MHz ECO are not done yet.

| item | state |
|---|---|
| specification, interface, design review | written (doc/) |
| protocol models (Murphi) | pass, and fail on each review fault put back (`make model`) |
| RTL, reference model, testbench | complete; the bench passes under sign-off with all three figures met |
| mutants | not passing: the bench fails on the RTL as Yosys reads it (see Open items) |
| slice and top placement at 920 MHz | done, setup met |
| scan | four chains in the slice and eight at the top, stitched by the flow after placement; no shift simulation yet |
| clock trees, routing, GDS, IR drop, full sign-off, ECO to 960 MHz | not started |

## Targets and results

Figures are from commit 965389f unless a row says otherwise. Timing is setup at SS (0.63 V, 100 C) with 5% OCV, 10% on the macros and 30 ps of uncertainty, after placement with ideal clocks.

| target | limit | measured | run |
|---|---|---|---|
| spread hits a cycle | at least 4.0 | 4.0 | bench test=workload |
| misses a cycle, block-wide | at least 1.0 | 1.0 | bench test=workload |
| hit latency | at most 10 cycles | 10 | bench test=workload |
| slice setup slack at 920 MHz, placed | at least -54 ps | +83.4 ps | runs/slice_place_e12.rst |
| top setup slack at 920 MHz, placed | at least -54 ps | +2.5 ps | flow/top.mk top-place |
| slice cells | about 21,000 (42,000 limit) | 16,399 and 1,359 taps, at MISS_ENTRIES = 12 | runs/slice_place_e12.rst |
| top's own cells | about 15,000 (30,000 limit) | 26,534 and 7,468 taps | flow/top.mk top-place |
| outline | about 2:1 | 381.0 x 203.0 um (1.88:1) | flow/top.mk top-place |
| channels between slices | at most 12 um | 10.4 um | flow/top.mk top-place |
| slice starting utilization | 52% | 52% of the free area by construction, 49.2% placed | runs/slice_place_e12.rst |
| SLVT share | at most 25% (20% at 920 MHz) | 0% slice, 1 cell at the top | placement reports |
| clk insertion delay, skew | at most 595 ps, 100 ps | not measured (no clock tree) | |
| static IR drop | 1% slice, 2% top | not measured by sign-off | |
| 960 MHz ECO | all targets | not started | |

## Open items

- The mutant check stops before drawing mutants: with no mutant on, the runs with misses fail on the RTL as Yosys reads it, while they pass on the RTL itself. The cause is under investigation. The same difference will show in gate-level simulation.
- The top's own logic is at 26,534 cells, against the estimate of 15,000, mostly the four dispatch queues and the output FIFO. The slice is at 16,399 against 21,000 with MISS_ENTRIES at the top of its range.
- The top's worst paths (reset gating of the port readies, the die-wide idle term, the counters) leave too little margin for 960 MHz and are being shortened in the RTL.
- The die ratio is 1.88:1, and the clk pin is beside the macro row but west of the middle of the south edge.

## Using the repository

The tools are the installed OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, OpenROAD, Verilator, Python 3, and the `signoff` command, which is the project's sign-off. `make model` also needs the Debian package rumur.

| command | what it does |
|---|---|
| `make ci` | the landing checks: the bench at both levels, the reference model's self-test, the slice through global placement with its floorplan and scan checks, and sign-off's early runs of both levels |
| `make test` | the testbench on the RTL under sign-off |
| `make model` | the Murphi protocol models |
| `make slice-place` | the slice from RTL to a placed database (build/flow/dje_slice) |
| `make top-place` | the slice's abstract and the top to a placed database (build/topflow/malaga_dje) |

build/ should be a link to a folder outside the checkout. doc/spec.rst is the specification with its floorplan and clocking, doc/interface.rst gives the ports and registers, doc/design_review.rst the review table, and runs/ the run records.
