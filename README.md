# Malaga-DJE

Malaga-DJE is the dictionary-translated join engine of a columnar analytics accelerator. It takes probe beats of four dictionary codes on a 256-bit AXI4-Stream, steers each code to one of four identical translation slices, and returns each code's build-side payload index and match bit on a second 256-bit stream. A slice answers from its translation table, or resolves a new code by hashing its 16-byte value and asking the shared lookup unit (a bucket table and four candidate value banks) for the matching build value. The block is built in ASAP7 with OpenROAD-flow-scripts at 920 MHz, with 17 SRAM macros, and is to be raised to 960 MHz by timing ECO on the routed database.

![The routed top](runs/malaga_dje_route.png)

![The routed slice](runs/dje_slice_route.png)

The four slices (top row, hardened once as dje_slice and placed four times) stand over the spine, which holds the lookup unit's five 256x256 macros at its centre, the dispatcher at its west end and the result merge at its east end.

## Status

The design is not signed off. RTL freeze is declared at commit 2521604 (see below). The first whole `make signoff` (run signoff_run10, runs/signoff_run10.rst) rebuilt both levels from an empty build folder to GDS and ran sign-off and the project's own checks on them. It started at commit b3e0418 and was resumed twice, the second time at commit db9837d after two flow faults were mended; every stage kept from before a resume had the same inputs at db9837d, as its stamp records, so its figures are those of db9837d's flow. It took about 4 hours of wall time (04:49 to 08:53), of which slice routing took 82 minutes and top routing 79 at 8 threads.

- The slice (dje_slice) gave SIGNOFF OPEN: 28 checks pass, and routing stands open on one router violation between two macro pins that the kit's deck passes (runs/slice_route_fourth.rst).
- The top (malaga_dje) gave SIGNOFF FAIL: 26 checks pass, among them DRC, LVS, routing (0 violations), IR (0.377%), power and gate-level simulation. Slew is down from 90 pins to 2, and clock slew is met. Hold misses by 20.3 ps at FF on 8 scan paths into the merge's FIFO and setup by 6.3 ps on 7 endpoints (runs/top_route_fourth.rst); the repair after routing below closes both but does not yet route clean. The clocks check failed only on its pending row, which had nothing left under it and is removed.
- The project's scripts on that run: the reset simulation, scan shift through every chain (both levels), SLVT share (slice 1.38%, top 2.03%) and the floorplan figures pass, and every self-test fails its damaged input. Flat timing fails on the same hold paths (-20.26 ps, 19 endpoints) with setup met (+10.76 ps). Insertion is 547.9 ps (met) and skew 155.1 ps (not met).
- The 960 MHz ECO ran on the slice of that run: 17 threshold swaps (0.09% of its cells) took setup at 1041.7 ps from -22.0 to +12.1 ps, and its sign-off gave SIGNOFF OPEN, with 28 checks passing and the slice's router violation open (runs/eco_slice_second.rst). The top's round is described under "960 MHz revision" below.
- A repair after detailed routing (the ECO round at 1086.9 ps) was developed on copies of signoff_run10's databases (runs/route_repair_first.rst). On the top it closed setup (-6.3 to +5.9 ps) and hold (-20.3 to +3.6 ps) by sign-off's own timing, but its incremental routing, which holds every other net fixed, broke 70 end-of-line and corner rules against the held nets that the router had not reported. On the slice it routed the kept violation clean but made new ones of the same kind. So the repair is not part of `make signoff`; the flow's figures stay those of signoff_run10. Since that run the flow's configs have lost the router's own repair passes (which had routed nothing in it) and the ECO round's routing has changed; `make signoff` has not run whole at the current commit.

| item | state |
|---|---|
| specification, interface, design review | written (doc/), review rows R1 to R12, S1 to S4, P1 and P2, with a table of cells by unit at each level (scripts/unit_cells.py) |
| protocol models (Murphi) | pass, and fail on each review fault put back (`make model`) |
| RTL, reference model, testbench | complete; the bench's runs pass under sign-off at both levels with all three figures met |
| coverage | 100% of lines and branches at both levels, in CI |
| mutants | slice 29 of 30 over all modules and 20 of 20 in control logic, top 29 of 30 and 20 of 20; the two survivors are proved to change no port (tests/formal, runs/tests_mutants.rst), and sign-off still lists them |
| gate-level simulation | 24 of 24 at both levels (sign-off, signoff_run10) |
| scan | four chains in the slice and eight at the top; the shift simulation passes through every chain of both routed levels of signoff_run10 |
| slice | SIGNOFF OPEN on routing only: setup +23.2 ps at SS, hold +7.7 ps at FF (slice_route_fourth) |
| top floorplan | 446.7 x 235.2 um (1.90:1); clk pin in the channel east of value bank 1 |
| top clock tree | BUFx16f trunk with a driver on every leg and at each slice pin; the register tree balanced to the slices' mean latency; early groups delayed by BUFx6f cells; a trim on the routed extraction gives the latest groups SLVT drivers (runs/clock_trees_third.rst) |
| top routing, GDS, sign-off | 0 overflow, 0 router violations, GDS; SIGNOFF FAIL on slack (hold -20.3 ps, setup -6.3 ps), slew open at 2 pins (top_route_fourth) |
| power grid | the grid with M7 pairs over the slices, routed: IR 0.371% (VDD) and 0.377% (VSS) at sign-off, from 0.992% and 0.889% (runs/top_ir_grid.rst, top_route_fourth) |
| flat timing, insertion and skew over every level | setup +10.76 ps, hold -20.26 ps at FF; insertion 547.9 ps (met), skew 155.1 ps (not met); the views and flat timing are compared at every slice pin group (runs/view_flat_difference.rst) |
| make signoff | ran whole once, with two resumes (runs/signoff_run10.rst) |
| hand-off views | `make handoff-920` builds on signoff_run10's databases; `handoff-960` waits for the ECO top |
| 960 MHz ECO | slice: SIGNOFF OPEN (routing only); top: see below |

## RTL freeze

RTL freeze is declared at commit 2521604. Its last changes made the simulation checks of the slice's modules, the dispatcher, the lookup unit and the merge wait for a full reset of eight cycles, because gate simulation from a random start (test=reset_clk) tripped them after a reset of one or two cycles. The die's measured outline at freeze is 446.688 x 235.170 um, with each slice 86.400 x 104.760 um. After freeze, an RTL change needs a reason from a report, a review or a failing test. No RTL has changed since.

## Targets and results

The 920 MHz figures are from run signoff_run10 (flow of commit db9837d, sign-off runs of that run's stages slice_signoff and top_signoff). The 960 MHz slice figures are from the ECO round on that run's slice at commit 8e5e099 and its sign-off at commit baa757b. Timing is at SS (0.63 V, 100 C) with 5% OCV, 10% on the macros and 30 ps of setup uncertainty, and hold at FF.

| target | limit | 920 MHz | 960 MHz | run |
|---|---|---|---|---|
| spread hits a cycle | at least 4.0 | 4.0 | 4.0 | bench test=workload |
| misses a cycle, block-wide | at least 1.0 | 1.0 | 1.0 | bench test=workload |
| hit latency | at most 10 cycles | 10 | 10 | bench test=workload |
| slice setup and hold, routed | at least 0 ps | +23.2 ps setup, +7.7 ps hold | +12.1 ps setup, +7.7 ps hold | slice_route_fourth, eco_slice_second |
| top setup and hold, routed (sign-off, with the slice views) | at least 0 ps | -6.3 ps setup (7 endpoints), -20.3 ps hold (8 endpoints) | not yet signed off | top_route_fourth |
| top setup and hold, flat over every level | at least 0 ps | +10.76 ps setup, -20.26 ps hold (19 endpoints) | not run | top_route_fourth |
| slice cells | about 21,000 (42,000 limit) | 15,924 synthesized, 19,051 logic cells routed | 19,054, 17 swapped | slice_route_fourth |
| top's own cells | about 15,000 (30,000 limit) | 25,130 synthesized (doc/spec.rst, "Cells by unit"), 36,385 logic cells routed | not yet | top_route_fourth |
| outline, die area | about 2:1; slice at most 9,052 um2, top at most 105,050 um2 | 446.7 x 235.2 um (1.90:1), top 105,050 um2; slice 9,051.3 um2 | the same | scripts/floorplan_figures.py |
| channels between slices | at most 12 um | 10.4 um | the same | scripts/floorplan_figures.py |
| SLVT share | at most 25% (the script holds 20%) | slice 1.38%, top 2.03% | slice 1.46% | scripts/slvt_share.py |
| clk insertion delay | at most 595 ps | 547.9 ps over every level | not yet | scripts/clock_tree_figures.py, signoff_run10 |
| clk skew | at most 100 ps | 155.1 ps over every level (best 128.9 ps, clock_trees_second) | not yet | scripts/clock_tree_figures.py, signoff_run10 |
| static IR drop | 1% slice, 2% top | slice 0.437%, top 0.377% | slice 0.455% | sign-off ir |
| slew and capacitance | the views' and Liberty's limits | slice met; top 2 pins over | slice met | sign-off electrical |
| touched cells in the ECO | at most 4% | | slice 0.09% | eco/touched_count.py |

## 960 MHz revision

The ECO (eco/, eco/README.md) works on a copy of each level's routed 920 MHz database: threshold swaps first, then resizing, then buffers only where a path still fails, hold repair at FF, and incremental routing of the nets whose pins changed, with every other net held fixed. Each revision has its own sign-off configuration (signoff/dje_slice_eco.toml, signoff/malaga_dje_eco.toml) with a [frozen] table that starts from the 920 MHz database, clk at 1.0417 ns and a goal on period_ns.

- Slice: 17 LVT to SLVT swaps, and the frozen check passes (eco_slice_second). Sign-off's equiv proves the ECO netlist's 88 outputs and 4,450 registers equal to the synthesized netlist. Its rtl check proves the outputs and 4,030 of 4,414 registers' next states equal to the frozen RTL, and the other 384 compare points (u_miss.entry_hash and others) rest on 64 random runs of 20,000 cycles, so that is not a full proof.
- Top: on signoff_run10's top, the round closed setup at 1041.7 ps from -51.5 to +10.1 ps and hold from -20.3 to +3.0 ps (44 endpoints) by its own timing, with 122 cells that changed their pins. Routing the 399 nets of those cells and of the wires that cross them, with every other net held, ended its first run on 4 router violations after 24 iterations, and the second run, on the 7 nets at those markers, stopped on DRT-0218 (runs/eco_top_second.rst). The same stop was reproduced on the slice: it strikes nets that the first run held, whose guides come back unchanged (runs/route_repair_first.rst). The round now runs the router once and starts a fresh run for what is left; its remaining fault is the one above (rules against held nets). So no ECO top has been written or signed off, and the 960 MHz hand-off waits for it.
- The touched count is checked by eco/touched_count.py, whose self-test fails a copy with 5% of its cells swapped (`make eco-touched-selftest`).

## Open items

- The ECO round's routing (both revisions): routing only the changed nets, with every other net held as fixed shapes, is fast and reaches 0 router violations on the top, but the router does not hold its new wires to the end-of-line and corner rules against the held nets (70 violations at sign-off on the top, runs/route_repair_first.rst). A second router run in one session stops on DRT-0218, so a run that leaves violations now hands its nets to a fresh run, and the round checks its own result with the router's checker against the start database's markers; on the slice that loop did not converge. Passing every net to the router instead (ECO_ROUTE_ALL=1) routes the whole level again, at about the pace of its first routing: the top stopped on DRT-1231 after two iterations (7,448 and 1,317 violations), and the slice was stopped after two (1,282 and 1,149). The router's single-step mode did no better. The top's ECO sign-off, touched count and 960 MHz hand-off wait for this. Release 1.0 is not declared.
- The top's hold (-20.3 ps) and setup (-6.3 ps) on the routed database: the repair after global routing left +15 ps of hold that the routed wires of one gated subtree took away. The repair round closes both by sign-off's timing, and waits for the routing above.
- Skew over every level is 155.1 ps against 100 ps, after three recorded attempts (top_eco_trial, clock_trees_second, clock_trees_third); the best was 128.9 ps. The top's own sinks spread by 64 to 73 ps once routed, against about 30 ps at the tree's estimate, and the spread alone puts the skew above 120 ps (runs/clock_trees_third.rst).
- The slice's one router violation between the wire of table_read_data[47] and the pin of table_read_data[45], whose net has no other pin (Lef58EolKeepOut on M4). Attempts: the router's own repair passes (removed: a second detailed_route routes every net again), a reroute of the loaded database (runs/slice_route_fourth.rst), and the repair round with the nets near it freed and their guides widened, which cleared it but broke rules against held nets (runs/route_repair_first.rst).
- Slew at 2 slice pins of u_slice1 (66.0 and 63.3 ps against 60 ps). The repair round cleared one and left u_slice1/rtn_bucket[126] at 66.0 ps once routed, since it repaired to the limit on the estimate; its repair_design now keeps the flow's slew and capacitance margins.
- The whole `make signoff` ran with two resumes; a run at one commit from a clean checkout has not yet been made, and the ECO stages are not yet in it.
- The views are optimistic by 10 to 27 ps on slice inputs and pessimistic by 19 to 50 ps on outputs against flat timing (runs/view_flat_difference.rst); sign-off of the top rests on the views.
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
| `make -f flow/flow.mk slice-repair`, `make -f flow/top.mk top-repair` | the repair round at 1086.9 ps on a level's routed database, by hand (not in `make signoff`, runs/route_repair_first.rst) |
| `make -f eco/eco.mk eco-slice eco-slice-parasitics eco-slice-views`, then `eco-top-start-parasitics eco-top` | the 960 MHz timing ECO of each level on a copy of its routed 920 MHz database (eco/README.md) |
| `make eco-touched eco-touched-selftest` | the cells that the ECO resized, swapped, added or moved at each level, which must stay within 4% |
| `make signoff-selftest` | the stage runner of `make signoff` on stand-in stages |
| `make -f scripts/flat.mk check-flat-timing check-clock-tree` | flat timing and the clock figures over every level, from both levels' sign-off output |
| `make signoff` | every level to GDS, `signoff run` on each, the project's own checks (reset, scan, SLVT, floorplan, flat timing, insertion and skew), the 960 MHz ECO of both levels with their sign-off and touched count, and the hand-off views of both revisions, by stage and side by side; a stopped run resumes at its stage. The 920 MHz part took about 4 hours in signoff_run10, and the ECO stages have not yet run within it |
| `make handoff` (or `handoff-920`, `handoff-960`) | GDS, LEF, Liberty, netlists, SPEF, each mode's SDC and sign-off's timing and IR reports of both levels, for each revision into build/handoff/920mhz and build/handoff/960mhz |

build/ should be a link to a folder outside the checkout. doc/spec.rst is the specification with its floorplan and clocking, doc/interface.rst gives the ports and registers, doc/integration.rst what the chip must provide, doc/design_review.rst the review table, and runs/ the run records (runs/runs.rst is the table).
