# Malaga-DJE

Malaga-DJE is the dictionary-translated join engine of a columnar analytics accelerator. It takes probe beats of four dictionary codes on a 256-bit AXI4-Stream, steers each code to one of four identical translation slices, and returns each code's build-side payload index and match bit on a second 256-bit stream. A slice answers from its translation table, or resolves a new code by hashing its 16-byte value and asking the shared lookup unit (a bucket table and four candidate value banks) for the matching build value. The block is built in ASAP7 with OpenROAD-flow-scripts at 920 MHz, with 17 SRAM macros, and is to be raised to 960 MHz by timing ECO on the routed database.

![Top level after placement](runs/malaga_dje_place.png)

![The routed slice](runs/dje_slice_route.png)

The four slices (top row, hardened once as dje_slice and placed four times) stand over the spine, which holds the lookup unit's five 256x256 macros at its centre, the dispatcher at its west end and the result merge at its east end.

## Status

The design is not signed off. RTL freeze is declared at commit 2521604 (see below). The slice (dje_slice) is signed off: a whole `signoff run signoff/dje_slice.toml --record` gave SIGNOFF PASS on the slice rebuilt from the frozen RTL (runs/slice_route_second.rst). The top (malaga_dje) is routed with no violation and has a GDS, and its first whole sign-off run is recorded (runs/top_signoff_first.rst, SIGNOFF OPEN): it misses hold by up to 13.4 ps at FF, the slew limit at 446 pins and the clock slew limit at 68 clock pins, and its power and IR checks stop on the locked macro list. Flat timing across the levels misses setup by 20.4 ps and hold by 29.0 ps at slice 0's inputs, and the clock over every level misses both its insertion (612.6 ps) and skew (183.4 ps) targets. A timing ECO stage on the routed top was written and run; it fixed most of the hold and moved the slices' clock earlier, but its detailed routing did not converge (1,195 violations, runs/top_eco_trial.rst), so sign-off reads the top without it. Every miss stands in signoff/pending with its figure. Figures in runs/signoff.csv are of both levels' last recorded runs; this README's figures are from commit 0f2392e's flow, on the databases that commit a7e9ec5's flow built.

| item | state |
|---|---|
| specification, interface, design review | written (doc/), review rows R1 to R12 and S1 to S4 |
| protocol models (Murphi) | pass, and fail on each review fault put back (`make model`) |
| RTL, reference model, testbench | complete; twelve bench runs pass under sign-off at both levels with all three figures met |
| coverage | 100% of lines and branches at both levels, in CI |
| mutants | slice 27 of 30 over all modules (90%, bar 85%) and 19 of 20 in control logic; top 29 of 30 and 15 of 20 (sign-off, bars met) |
| gate-level simulation | 24 of 24 at both levels on their synthesized and final netlists (sign-off) |
| scan | four chains in the slice and eight at the top, buffered at scan_out and restrung along the clock tree; the shift simulation passes through every chain of the routed slice and of the routed top |
| slice | SIGNOFF PASS: setup +31.4 ps at SS, hold +7.5 ps at FF, IR drop 0.442%, DRC 0 and LVS pass |
| top floorplan | 446.7 x 235.2 um (1.90:1) with a 38 um band over the lookup macros (runs/top_floorplan_ratio.rst) |
| top clock tree | built: trunk to the slice pins, register tree balanced to the slices' flops by the slice view's latency, early groups delayed and late balancing cells upsized |
| top routing, GDS, sign-off | 0 global-route overflow, 0 router violations, GDS; whole sign-off run recorded, SIGNOFF OPEN; setup met at every corner, hold, slew and clock slew miss (runs/top_signoff_first.rst) |
| top timing ECO | stage written (`make -f flow/top.mk top-eco`); its one run did not route clean (runs/top_eco_trial.rst) |
| flat timing, insertion and skew over every level | run on the routed top: setup -20.4 ps, hold -29.0 ps, insertion 612.6 ps, skew 183.4 ps (runs/top_signoff_first.rst) |
| hand-off views, `make signoff` | `make handoff` ran on the signed-off databases (GDS, LEF, SS, TT and FF Liberty, netlists, SPEF and each mode's SDC of both levels); a whole `make signoff`, which rebuilds both levels from RTL (about eight hours at 8 threads), was not run |
| 960 MHz ECO | not started |

## RTL freeze

RTL freeze is declared at commit 2521604. Its last changes made the simulation checks of the slice's modules, the dispatcher, the lookup unit and the merge wait for a full reset of eight cycles, because gate simulation from a random start (test=reset_clk) tripped them after a reset of one or two cycles. The die's measured outline at freeze is 446.688 x 235.170 um, with each slice 86.400 x 104.760 um. After freeze, an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Slice figures are from commit a7e9ec5's flow and RTL (run slice_route_second). Top figures are from the same commit's top flow (run top_route_second), signed off and measured at commit 0f2392e (run top_signoff_first). Timing is at SS (0.63 V, 100 C) with 5% OCV, 10% on the macros and 30 ps of setup uncertainty.

| target | limit | measured | run |
|---|---|---|---|
| spread hits a cycle | at least 4.0 | 4.0 | bench test=workload |
| misses a cycle, block-wide | at least 1.0 | 1.0 | bench test=workload |
| hit latency | at most 10 cycles | 10 | bench test=workload |
| slice setup and hold at 920 MHz, routed | at least 0 ps | +31.4 ps setup (func, SS), +7.5 ps hold (FF) | runs/slice_route_second.rst (sign-off) |
| top setup and hold at 920 MHz, routed | at least 0 ps | sign-off: setup +29.5 ps (func, SS), hold -13.4 ps at FF on 60 endpoints; flat across the levels: setup -20.4 ps, hold -29.0 ps | runs/top_signoff_first.rst |
| slice cells | about 21,000 (42,000 limit) | 15,924 synthesized, 18,920 placed with taps, tree and hold cells | runs/slice_route_second.rst |
| top's own cells | about 15,000 (30,000 limit) | 25,130 synthesized, 31,362 after the tree | runs/top_route_second.rst |
| outline | about 2:1 | 446.7 x 235.2 um (1.90:1) | runs/top_floorplan_ratio.rst |
| channels between slices | at most 12 um | 10.4 um | runs/top_floorplan_ratio.rst |
| slice starting utilization | 52% | 52% of the free area by construction | scripts/floorplan_figures.py |
| SLVT share | at most 25% (20% at 920 MHz) | slice 1.0% of cells (routed), top 0.99% (routed) | runs/slice_route_second.rst, runs/top_signoff_first.rst |
| clk insertion delay, skew | at most 595 ps, 100 ps | over every level of the routed top 612.6 ps and 183.4 ps (the project's clock script); slice alone 311.5 ps and 78.4 ps | runs/top_eco_trial.rst, runs/slice_route_second.rst |
| static IR drop | 1% slice, 2% top | slice 0.442% (VDD), 0.424% (VSS); top not measured by sign-off (its power and IR checks stop on the locked macro list), flow estimate 2.89% (VDD) and 2.92% (VSS) | runs/slice_route_second.rst, runs/top_route_second.rst |
| 960 MHz ECO | all targets | not started | |

The SDCs set no set_max_transition on clock paths, so no clock-pin slew script is needed.

## Open items

- The top misses hold by up to 13.4 ps at FF on 60 endpoints, the slew limit at 446 pins and the clock slew limit at 68 clock pins (BUFx2 balancing cells and the four slice clock pins). The ECO stage that repairs them (flow/scripts/top_eco.tcl) brought hold to -2.6 ps in the flow's report, but its detailed routing stayed at 1,195 violations from the 4th to the 64th iteration, in the band over the lookup macros (runs/top_eco_trial.rst). Its next run should take the wires off every net that crosses a new or moved cell and pad the new cells.
- In the same ECO, upsizing BUFx2 balancing cells for clock slew sped up the groups that the tree had delayed, and the top's own skew grew from 155.8 to 165.6 ps; a clock slew repair must keep each group's delay.
- Flat timing finds what the slice's views hide: setup -20.4 ps through the slice's hold cell at replay_enable (320 ps with the 99 ps slew of the top's wire), hold -29.0 ps into slice 0 behind the long west trunk leg, and four unconstrained endpoints in shift (the slice reset flops' D inputs), which are not yet explained.
- Clock: insertion 612.6 ps (595) and skew 183.4 ps (100) over every level. The top's tree took the slice's latency as 250.7 ps from its view, where flat timing gives 287 ps, so the top's sinks stand 40 ps before the slices'. The slice's own tree spreads 74 ps from early to late, against 25 ps in the plan, so that the skew target needs a tighter slice tree and a shorter trunk, not only work at the top.
- Pending, limit: the locked top limits list power.macro_mw for fakeram_256x128 and fakeregfile_64x64, which stand only inside the hardened slice, and sign-off's power and IR checks stop at the top because those are not macros of its layout. The flow's own estimate of the top's drop is 2.89%, above its 2% share, worst in the band below the two middle slices.
- The flow's SDC leaves test_mode and scan_en free, so the top's repair after global routing spent its effort on test-mode paths into the hclk domain (up to -169 ps) that sign-off's func mode holds off by case analysis; the ECO stage times in func.
- A whole `make signoff` was not run: it rebuilds both levels from RTL (about eight hours at 8 threads). Its sign-off runs, own checks (reset, scan shift, SLVT, floorplan, flat timing, clock figures) and hand-off views ran one by one on the databases of commit a7e9ec5's flow; of the checks' self-tests, the reset, scan shift and floorplan ones failed their damaged inputs as they must, and the SLVT self-test on the routed slice ran out of its 600 s openroad limit (it passes on the placed slice); the flat timing self-tests were not run again.
- Three slice mutants survive: two in the miss entries' word update, which the word_copy case was written toward but does not catch, and the hit unit's load_valid reset, which no test at the ports can see because the loader's valid is cleared by the same reset edge.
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
| `make -f flow/top.mk top-eco` | the timing ECO on the routed top, in the flow variant eco (not signed off: it did not route clean) |
| `make -f scripts/flat.mk check-flat-timing check-clock-tree` | flat timing and the clock figures over every level, from both levels' sign-off output |
| `make signoff` | every level to GDS, `signoff run` on each, the project's own checks (reset, scan, SLVT, floorplan, flat timing, insertion and skew) and the hand-off views; takes hours |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and each mode's SDC of both levels into build/handoff |

build/ should be a link to a folder outside the checkout. doc/spec.rst is the specification with its floorplan and clocking, doc/interface.rst gives the ports and registers, doc/integration.rst what the chip must provide, doc/design_review.rst the review table, and runs/ the run records (runs/runs.rst is the table).
