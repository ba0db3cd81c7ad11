# Malaga-DJE

Malaga-DJE is the dictionary-translated join engine of a columnar analytics accelerator. It takes probe beats of four dictionary codes on a 256-bit AXI4-Stream, steers each code to one of four identical translation slices, and returns each code's build-side payload index and match bit on a second 256-bit stream. A slice answers from its translation table, or resolves a new code by hashing its 16-byte value and asking the shared lookup unit (a bucket table and four candidate value banks) for the matching build value. The block is built in ASAP7 with OpenROAD-flow-scripts at 920 MHz, with 17 SRAM macros, and is to be raised to 960 MHz by timing ECO on the routed database.

![The routed top](runs/malaga_dje_route.png)

![The routed slice](runs/dje_slice_route.png)

Both pictures are of run signoff_run18 (commit 1ffa5ec), its routed top and its routed slice, drawn by flow/scripts/layout_figure.py: cells grey, hold buffers blue, clock buffers and gates red with a line from each clock driver to each clock cell and macro that it drives, macros green, and each slice outlined with its own contents. The four slices (top row, hardened once as dje_slice and placed four times) stand over the spine, which holds the lookup unit's five 256x256 macros at its centre, the dispatcher at its west end and the result merge at its east end. The long red lines over the spine are the top's clock nets, some of which reach clock gates and registers far from their driver.

## Status

**Release 1.0 (commit 0535cd6, run signoff_run15) is still the latest release; release 1.1 is not declared, and the design is not signed off.** signoff_run15 gave SIGNOFF PASS on all four configurations and `signoff run --release` passed on each (runs/signoff_run15.rst). It ships with two misses: clk skew over every level (150.5 ps against 100 ps) and flat timing at 960 MHz (-8.74 ps on one endpoint). The table of targets below gives its figures. Release 1.0 rebuilds from its commit: check out 0535cd6, make build/ a link to an empty folder outside the checkout, and run `make signoff` (about 5.5 hours on 15 cores). RTL freeze is declared at commit 2521604.

### signoff_run18: the new clock trees in a whole run (commit 1ffa5ec, not a release)

signoff_run18 (runs/signoff_run18.rst) is `make signoff` at 1ffa5ec from an empty build folder, from 08:11 to 12:24 (253 minutes, no stop or resumption), the first whole run with both levels' new clock trees (gates at the leaves), the top's clock layers and balancing of runs/clock_trees_fifth.rst, the new views and the 960 MHz round's budgets from flat timing's reference arrival. It is no release, for two reasons:

- Sign-off's record check failed every configuration: the new trees moved power (slice 15.53 to 17.79 mW, top 99.9 to 112.4 mW), the timed endpoints (clock gate copies) and the top's cell area past 2% of the figures recorded from release 1.0. Each configuration was then signed off again by hand with `--record` on this run's databases, which wrote the new figures into runs/signoff.csv; a whole run at a commit that holds them is needed before a release.
- The top's tree was built for clk alone (-clk_nets clk), so hclk had no tree and the top's sign-off failed clocks and electrical on hclk's registers and gates. Fixed in commit 8006fc5 (both clocks listed; tree stage on this run's placement: hclk's registers at a 20.6 ps edge, clk's tree unchanged), not yet in a whole run.

What it measured (at SS unless said):

- Slice: every sign-off check but record passed at both revisions (dje_slice 28 checks, setup +32.4 ps, hold +7.3 ps; dje_slice_eco 29 checks, +13.5 ps at 1041.7 ps). Routed insertion 245.0 ps (318.2 ps in release 1.0), spread 27.9 ps, the slice alone's skew 60.1 ps, 1,015 clock cells (1,648), 1,071 hold buffers (1,192), cell area 3,232.5 um2 (3,203.2 um2), power 17.79 mW (15.54 mW): the clock buffers above the gates now toggle every cycle, 3.13 mW against 1.00 mW. slice_route took 19 minutes (84).
- Top at 920 MHz: routed with 0 violations; sign-off setup +19.0 ps and hold +22.2 ps, IR 0.427%, power 112.4 mW; 26 of its checks passed, and it failed clocks and electrical (hclk), levels (the slice's report) and record. 44,387 placed cells (45,923), 6,164.0 um2 (6,347.2 um2), 1,244 clock cells at the tree stage (2,794 in signoff_run17), 9,788 hold buffers routed (10,505 in top_route_fifth). Flat timing at 920 MHz passes: setup +22.08 ps, hold +7.34 ps (+6.99 and +7.35 ps in release 1.0). The slice views against flat timing, by pin group: setup 0.6 to 11.8 ps pessimistic at every group, hold from 8.2 ps pessimistic to 3.25 ps optimistic (the outputs).
- clk over every level: insertion 525.7 ps (met), skew 173.7 ps (not met). The four slices lie within 7 ps of one another (419.0 to 453.6 ps late) and the top's own mean equals theirs (440.8 ps), but 952 of the top's sinks come after 455 ps, 918 of them in the lookup unit, up to 525.7 ps. The router held to M6 and M7 only the clock nets that drive buffers; the nets that drive registers, clock gates and macro pins (14.3 mm) went 88% on M2 and M3, while the tree was estimated on M6 and M7, so the top's routed groups came 28.3 ps after their estimate on average with 16.1 ps of scatter, +40.8 ps in the lookup unit.
- The project's other checks: reset, scan shift through every chain, SLVT share, floorplan, the self-tests and the 920 MHz hand-off passed.
- 960 MHz: the slice's round swapped threshold voltages as before (setup +13.5 ps at 1041.7 ps); the top's round started at -23.1 ps by flat timing, counted the budgets of clk from flat timing's reference arrival (offsets -2.5 ps and -3.3 ps), touched 11 cells (0.02%) and routed clean in its first run. Sign-off of the 960 MHz top: setup +11.0 ps, hold +22.2 ps, frozen passed, power 115.6 mW; it failed record, levels, and clocks and electrical on hclk, as at 920 MHz. **Flat timing at 960 MHz passes: setup +10.99 ps, hold +7.34 ps** (-8.74 ps in release 1.0). SLVT 1.34%, touched count, scan shift and the 960 MHz hand-off passed; the clock check failed on skew (173.3 ps).

### After release 1.0

- The 960 MHz round now raises the slice views' input checks to flat timing's before its first edit (commit 9b8f63f, stage eco_top_start_flat, eco/view_corrections.py), and the top's long-wire repeater takes only a wire of over 50 ps, or over 20 ps into an edge of over 100 ps, and only where its endpoint gains (commit a6b169e). The cause: write_timing_model leaves the derates out of the views, so their input checks read 7 to 40 ps more setup slack than flat timing (runs/eco_view_corrections.rst). By hand on signoff_run15's databases, the round took flat timing at 960 MHz from -8.74 ps to +2.31 ps (hold +7.35 ps), touched 21 cells (0.05%), and the top passed sign-off (SIGNOFF PASS, 31 checks, setup +11.0 ps).
- signoff_run16 (runs/signoff_run16.rst) is `make signoff` at a6b169e resumed in signoff_run15's build folder, from 14:24 to 18:33 (249 minutes). The stage runner kept only the slice's stages up to routing (their inputs had not changed) and ran everything else again: the slice's final stage (the same database), the whole top from synthesis, both ECO rounds, all four sign-off runs, the project's checks and both hand-offs. The checkout moved from 9b8f63f to a6b169e at 15:42, during the top's detailed routing; the two commits differ only in eco/eco_steps.tcl and eco/top_round.tcl, which only the later stages top_final and eco_top run. Results: SIGNOFF PASS on all four configurations. The 920 MHz top passes with 30 checks (setup +34.0 ps, hold +15.0 ps, port skew 20.9 ps, IR 0.519%/0.315%, power 100.98 mW) and needed no repair after routing; flat timing at 920 MHz passes (+7.78 ps setup, +7.35 ps hold). The 960 MHz top passes with 31 checks (setup +13.4 ps, hold +15.0 ps, IR 0.540%/0.328%, power 103.68 mW; 16 cells touched, 0.03%; routed clean in its third run). Flat timing at 960 MHz misses by 1.33 ps on one dictionary data input (s_axis_dict_tdata[71]), whose budget the round counts from a register 15.0 ps earlier than flat timing does; the replay_enable paths pass (+51.57 ps). Skew over every level is 171.2 ps (insertion 586.3 ps). Scan, SLVT (1.38%/1.49%, 1.53%/1.53%), floorplan, touched count and both hand-offs pass. `signoff run --release` was not run on it.
- Commit 154ea04 writes the slice views with the derates in their input checks (flow/scripts/views.tcl): measured on signoff_run15's ECO slice, the functional input groups go from 7 to 28 ps optimistic to 2 to 11 ps pessimistic against flat timing. It changes the 920 MHz top's flow through the views; signoff_run18 is the first whole run to use it.

### Toward release 1.1

Release 1.1 is not declared, and the design is still not signed off. What has landed since release 1.0, and what it measured:

- The fourth attempt at the skew over every level (runs/clock_trees_fourth.rst) reads each level's tree and mends it at its cause before balancing. The slice's tree builder gave each of the 93 clock gates a tree of its own and delayed the ungated branch by up to five buffers to match. The slice's flow now clones every gate into parts of at most 16 flops within 12 um, sizes each copy for its flops, builds a tree for clk alone with the gates' clock pins among its sinks, and estimates the clock wires by direction on M5 and M6, routed on M4 to M6 as before (commits 762be98, 9ceacae; the router takes its clock layers from the floorplan, so the experiment's clock was routed on M4 to M6, and the config keeps that). On a copy of signoff_run17's placed slice (experiment s_cts3), routed: insertion 246.1 ps against 318.2 ps, spread 28.5 ps against 35.0 ps (19.3 ps against 29.2 ps from 2% to 98% of the sinks), the slice alone's skew 60.6 ps against 74.8 ps, each clock group within 2.7 ps (standard deviation) of its estimate's offset against 5.5 ps, 1,015 clock cells against 1,648, 1,071 hold buffers against 1,192, setup +34.2 ps and hold +6.8 ps by the flow's report, and detailed routing in 18 minutes against 84. The top's flow takes the same structure, with each gate's balancing delay in front of its clock pin so that its enable keeps its time (commits 9ceacae, 4352edf). Experiment t1c built the top that way from s_cts3's slice views, with its tree estimated on M6 and M7 (its floorplan routed the clock on M4 to M7): at the tree stage setup +11.3 ps and hold +33.5 ps, the top's own sinks at 374.2 to 410.1 ps against signoff_run17's 483.6 to 515.5 ps, 1,511 clock cells against 2,794; routed with 0 violations, insertion over every level 479.3 ps against 575.3 ps in release 1.0, but skew 154.0 ps against 150.5 ps, because the routed top did not follow its estimate: its leaf nets, estimated on M6 and M7 but routed largely on M4 and M5, came out 23 to 47 ps slower on average (up to 63 ps), and the west trunk leg, routed on M4 and M5 where the east one ran on M6, put the west slices' pins 40 ps after the east ones. Flat timing of t1c at 920 MHz passes (setup +14.02 ps, hold +6.79 ps). The top's tree is now estimated on M6 and M7, and its floorplan holds the clock to them (runs/clock_trees_fifth.rst); signoff_run18 is the first whole run of both levels' new trees.
- The 960 MHz round counts the budgets of clk from flat timing's own reference arrival, from the references.txt that flat timing writes in stage eco_top_start_flat (commit 37a826a): signoff_run16's round counted the dictionary inputs' budgets from a register 15 ps earlier than flat timing. Tried on t1c's routed top at 920 MHz (offsets -3.2 ps and +1.1 ps there, runs/clock_trees_fourth.rst); signoff_run18's round used it (offsets -2.5 ps and -3.3 ps), and flat timing at 960 MHz passed there (+10.99 ps).
- The views' input checks carry the derates on each input's own clock, so the top's hand-off views, with clk and hclk, now carry them as well (commit 4935522). On t1c, the derated slice views read 2.6 to 9.3 ps less setup slack than flat timing at the functional inputs (pessimistic), but still about 20 ps more hold slack at the outputs, and up to 12.2 ps more setup slack at the scan inputs.
- runs/clock_trees_fifth.rst (commit c6a6280): write_timing_model wrote the slice's output arcs 10 to 13 ps long once the session had read the clock's early arrivals, so each view is now written first; each view's clock-to-output tables are then moved to the block's latest paths (SS, TT) or earliest (FF) without the derates. On t1c the slice outputs then read 6.6 ps less to 1.1 ps more setup slack and at most 3.1 ps more hold slack than flat timing (28 to 34 ps pessimistic and up to 79 ps optimistic before); the top's hand-off views, whose SS arcs left out the wire to each output pin, gain up to 26 ps. The same record judged the top's clock layers at global route (M6 and M7: groups within 5.7 ps of their estimate's offset on t1c's tree, against 16.5 ps on M4 to M7), and found the tree stage's last optimize_mirroring to differ between two builds from one placed database; without it (commit 1ffa5ec) two builds wrote the same database byte for byte and the tree's spread on the estimate fell from 43.5 to 27.2 ps.
- flow/scripts/clock_groups.tcl (`make -f flow/flow.mk slice-clock-groups`, `make -f flow/top.mk top-clock-groups`) gives each clock group's late arrival on the estimate and on the routed extraction; flow/scripts/layout_figure.py (`slice-figure`, `top-figure`) draws each level's cells, macros and clock tree at README size, as in both pictures above.
- signoff_run17 (runs/signoff_run17.rst) is `make signoff` at a77a8ca (release 1.0's flow with the work after it up to that commit) from an empty build folder on a new machine. Both slice configurations gave SIGNOFF PASS with every figure as in signoff_run15 (setup +28.6 ps and hold +6.9 ps; 960 MHz setup +19.1 ps). The run was stopped at 05:31 in the top's detailed routing, to give experiment t1c's routing the memory that it needed, so it gives no top figures beyond the tree stage.

| item | state |
|---|---|
| specification, interface, design review | written (doc/), review rows R1 to R12, S1 to S4, P1 and P2, with a table of cells by unit at each level (scripts/unit_cells.py) |
| protocol models (Murphi) | pass, and fail on each review fault put back (`make model`) |
| RTL, reference model, testbench | complete; the bench's runs pass under sign-off at both levels with all three figures met |
| coverage | 100% of lines and branches at both levels, in CI |
| mutants | slice 29 of 30 over all modules and 20 of 20 in control logic, top 29 of 30 and 20 of 20; the two survivors are proved to change no port (tests/formal, runs/tests_mutants.rst), and sign-off still lists them |
| gate-level simulation | 24 of 24 at both levels and both revisions (sign-off, signoff_run15) |
| scan | four chains in the slice and eight at the top; the shift simulation passes through every chain of both routed levels and of both 960 MHz levels of signoff_run15 |
| slice | SIGNOFF PASS at 920 MHz and at 960 MHz (signoff_run15); `signoff run --release` passes at both |
| top floorplan | 446.7 x 235.2 um (1.90:1); clk pin in the channel east of value bank 1 |
| top clock tree | BUFx16f trunk with a driver on every leg and at each slice pin; the register tree balanced to the slices' mean latency; early groups delayed by BUFx6f cells; a trim on the routed extraction gives the latest groups SLVT drivers (runs/clock_trees_third.rst). Since 4352edf the clock gates drive their flops directly at both levels (runs/clock_trees_fourth.rst); in signoff_run18 the top's own sinks 408.6 to 525.7 ps and the slices' 419.0 to 453.6 ps late, skew 173.7 ps; hclk's tree is built again since 8006fc5 (not yet in a whole run) |
| top routing, GDS, sign-off | 0 overflow, 0 router violations, GDS; the repair after routing is decided on sign-off's timing (not needed in signoff_run15); SIGNOFF PASS (30 checks) in signoff_run15; `signoff run --release` passes |
| power grid | the grid of runs/top_ir_grid.rst (M7 and M9 pairs over each slice, M8 between the pin rows): IR 0.518% (VDD) and 0.316% (VSS) at sign-off (signoff_run15) |
| flat timing, insertion and skew over every level | 920 MHz: flat setup +6.99 ps, hold +7.35 ps (pass); 960 MHz: flat setup -8.74 ps (1 endpoint), hold +7.35 ps; insertion 575.3 ps (met), skew 150.5 ps (not met); the views and flat timing are compared at every slice pin group in each run's flat_timing log |
| make signoff | signoff_run15: from an empty build folder at 0535cd6, every stage of both revisions, 323 minutes, no resumption. signoff_run18 at 1ffa5ec, from an empty build folder: every stage ran; flat timing passed at both revisions; SIGNOFF FAIL on record at all four configurations (figures moved by the new trees) and on hclk's missing tree at the top |
| release 1.0 | commit 0535cd6, from signoff_run15: SIGNOFF PASS and `signoff run --release` passes on all four configurations; misses: skew over every level, flat timing at 960 MHz |
| after release 1.0 | signoff_run16 at a6b169e (resumed in signoff_run15's build folder): SIGNOFF PASS on all four configurations; flat timing at 960 MHz -1.33 ps (1 endpoint), skew 171.2 ps. signoff_run17 at a77a8ca from an empty build folder on a new machine: both slice configurations SIGNOFF PASS as in signoff_run15, stopped in the top's routing. The fourth clock attempt (clock_trees_fourth): slice in the flow, top experiment at skew 154.0 ps |
| hand-off views | `make handoff-920` and `make handoff-960` built in signoff_run15 |
| 960 MHz ECO | slice: SIGNOFF PASS; top: SIGNOFF PASS (31 checks) (signoff_run15), `signoff run --release` passes at both; flat timing flat setup -8.74 ps (1 endpoint), hold +7.35 ps |

## RTL freeze

RTL freeze is declared at commit 2521604. Its last changes made the simulation checks of the slice's modules, the dispatcher, the lookup unit and the merge wait for a full reset of eight cycles, because gate simulation from a random start (test=reset_clk) tripped them after a reset of one or two cycles. The die's measured outline at freeze is 446.688 x 235.170 um, with each slice 86.400 x 104.760 um. After freeze, an RTL change needs a reason from a report, a review or a failing test. No RTL has changed since.

## Targets and results

The figures are from run signoff_run15 at commit 0535cd6 (its sign-off stages slice_signoff, eco_slice_signoff, top_signoff and eco_top_signoff, and its own-check stages), unless a row names another run. Timing is at SS (0.63 V, 100 C) with 5% OCV, 10% on the macros and 30 ps of setup uncertainty, and hold at FF.

| target | limit | 920 MHz | 960 MHz | run |
|---|---|---|---|---|
| spread hits a cycle | at least 4.0 | 4.0 | 4.0 | bench test=workload |
| misses a cycle, block-wide | at least 1.0 | 1.0 | 1.0 | bench test=workload |
| hit latency | at most 10 cycles | 10 | 10 | bench test=workload |
| slice setup and hold, routed | at least 0 ps | +28.6 ps setup, +6.9 ps hold | +19.1 ps setup, +6.9 ps hold | signoff_run15 (as signoff_run13 and 14) |
| top setup and hold, routed (sign-off, with the slice views) | at least 0 ps | +35.0 ps setup, +15.3 ps hold | +11.0 ps setup, +15.3 ps hold | signoff_run15 |
| top setup and hold, flat over every level | at least 0 ps | +6.99 ps setup, +7.35 ps hold | -8.74 ps setup (1 endpoint), +7.35 ps hold | signoff_run15 |
| port skew of clk (sign-off clocks) | at most 54.3 ps (52.1 ps at 960 MHz) | 31.2 ps | 31.2 ps | signoff_run15 |
| slice cells | about 21,000 (42,000 limit) | 15,924 synthesized, 19,051 logic cells routed | 19,051, 29 swapped | signoff_run15 |
| top's own cells | about 15,000 (30,000 limit) | 25,130 synthesized (doc/spec.rst, "Cells by unit"), 45,923 cells routed (eco/touched_count.py's count) | 11 touched | signoff_run15 |
| outline, die area | about 2:1; slice at most 9,052 um2, top at most 105,050 um2 | 446.7 x 235.2 um (1.90:1), top 105,048 um2; slice 9,051.3 um2 | the same | scripts/floorplan_figures.py |
| channels between slices | at most 12 um | 10.4 um | the same | scripts/floorplan_figures.py |
| SLVT share | at most 25% (the script holds 20% at 920 MHz) | slice 1.38%, top 1.53% | slice 1.53%, top 1.55% | scripts/slvt_share.py, signoff_run15 |
| clk insertion delay | at most 595 ps | 575.3 ps over every level | 575.3 ps (the same tree) | scripts/clock_tree_figures.py, signoff_run15 |
| clk skew | at most 100 ps | 150.5 ps over every level (best 128.9 ps, clock_trees_second) | 150.5 ps | scripts/clock_tree_figures.py, signoff_run15 |
| static IR drop | 1% slice, 2% top | slice 0.437%, top 0.518% (VDD), 0.316% (VSS) | slice 0.455%, top 0.539% (VDD), 0.329% (VSS) | sign-off ir |
| slew and capacitance | the views' and Liberty's limits | met at both levels | met at both levels | sign-off electrical |
| power | | slice 15.54 mW, top 101.0 mW | slice 15.97 mW, top 103.7 mW | sign-off power |
| touched cells in the ECO | at most 4% | | slice 29 swapped, 0.15% of 19,054; top 5 swapped, 4 replaced and 2 added, 0.02% of 45,923 | eco/touched_count.py, signoff_run15 |

## 960 MHz revision

The ECO (eco/, eco/README.md) works on a copy of each level's routed 920 MHz database: threshold swaps first, then resizing, then buffers only where a path still fails, hold repair at FF, and incremental routing of the nets whose pins changed, with every other net held fixed and keep-outs at the markers that the router missed in an earlier run. Each revision has its own sign-off configuration (signoff/dje_slice_eco.toml, signoff/malaga_dje_eco.toml) with a [frozen] table that starts from the 920 MHz database, clk at 1.0417 ns and a goal on period_ns.

- Slice (signoff_run15, as in signoff_run12 to 14): 29 LVT to SLVT swaps, no net routed, SIGNOFF PASS with 30 checks, and `signoff run --release` passes. The frozen check passes (6 of 6). Sign-off's equiv proves the ECO netlist equal to the synthesized netlist (with scan_en and test_mode at 0, the scan outputs left out). Its rtl check compares it with the frozen RTL and passes, but 384 of 13,744 compare points (u_miss.entry_hash and others) rest on 20,000 random cycles, so that is not a full proof.
- Top (signoff_run15): the round on the routed 920 MHz top took setup from -4.5 to +11.0 ps by its own timing with sign-off's budgets, and from -15.3 to +3.9 ps with flat timing's, with 5 threshold swaps, 4 hold buffers replaced and 2 buffers added where failing paths shared hold buffers, and routed clean in its second run (2 new check markers, then none). Sign-off: SIGNOFF PASS with 31 checks (setup +11.0 ps, hold +15.3 ps; frozen with 0 changes to logic, ports, pins, pin order, outline and clock tree; clocks, IR, DRC, LVS and record). Against flat timing one path into u_slice0's replay_enable stays at -8.74 ps: the round times with the slice's views, which read +19.2 ps there.
- The touched count is checked by eco/touched_count.py, whose self-test fails a copy with 5% of its cells swapped (`make eco-touched-selftest`, passed in signoff_run15).

## Open items

- Skew over every level: 150.5 ps against 100 ps in release 1.0 (signoff_run15), 171.2 ps in signoff_run16, and 173.7 ps in signoff_run18 with the new trees (insertion 525.7 ps, met). Four attempts are recorded (top_eco_trial, clock_trees_second, clock_trees_third, clock_trees_fourth) and the fifth record (clock_trees_fifth) judged the top's clock layers. In signoff_run18 the slices lie within 7 ps of one another and spread by 28 ps each, and the miss is the top's late tail: the router held to M6 and M7 only the clock nets that drive buffers, while the nets to registers, gates and macro pins went 88% on M2 and M3, and the tree was balanced on an estimate with M6 and M7 for every clock net; the lookup unit's groups came 40.8 ps after their estimate on average. Not met. Next: balance the top's groups on the routed extraction in a scripted stage, or estimate the leaf nets on their own layers. Pending row clock_insertion_skew.
- Release 1.1 needs a whole `make signoff` at a commit whose runs/signoff.csv holds the new trees' figures (written from signoff_run18 by `--record`) and that builds hclk's tree (8006fc5); neither has been in a whole run together.
- The new trees cost power: each slice 17.79 mW against 15.54 mW, the top 112.4 mW against 101.0 mW (signoff_run18), because the clock buffers above the gates, 753 of them BUFx2 balancing cells in each slice, now toggle every cycle. No limit binds power, but fewer balancing cells (one shared by the gates of a leaf where they are all early) would cut most of it; not tried.
- Flat timing across the hierarchy at 960 MHz: -8.74 ps on 1 endpoint in release 1.0 (signoff_run15), -1.33 ps in signoff_run16 on s_axis_dict_tdata[71], whose budget the round counted from the top's latest register. The round now counts the budgets of clk from flat timing's reference arrival (commit 37a826a); in signoff_run18 it took offsets of -2.5 ps (max) and -3.3 ps (min) from it, and flat timing at 960 MHz passed there (setup +10.99 ps, hold +7.34 ps), as at 920 MHz (+22.08 ps, +7.34 ps). So the pending row flat_timing is closed; release 1.0 still ships with its -8.74 ps, and the pass has not yet come from a run that gives SIGNOFF PASS.
- The hold margin of the top (45 ps at every endpoint) is unchanged and has not been set from the new tree's measured loss: signoff_run18's top has 9,788 hold buffers routed (8,672 at its tree stage) and hold +22.2 ps at sign-off, and each slice 1,071.
- The top's tree stage now repeats (runs/clock_trees_fifth.rst: two builds from one placed database wrote the same database once its last mirroring was taken out, commit 1ffa5ec), and the slice has rebuilt with the same figures in every whole run since signoff_run13. Two builds of the top from the same placed inputs through routing have not been made, so the routed top's repeatability is not shown; signoff_run15's global placement differed from signoff_run14's in a part that the comparisons do not read (runs/signoff_run15.rst, "Repeatability").
- The views against flat timing (signoff_run18, by slice pin group): setup 0.6 to 11.8 ps pessimistic at every group, hold from 8.2 ps pessimistic to 3.25 ps optimistic at the outputs. The optimism left at the outputs is small but not zero. The FF views' output arcs carry the earliest paths, so setup at FF through a block's outputs reads too much slack by up to the spread of its paths (90 ps at the slice's idle); setup is judged at SS. The top's hand-off views have not been compared with flat timing.
- The long-wire repeater (6427b87, limited in a6b169e) ran in signoff_run16's round but found no wire to repeat there; where it did repeat, by hand, the rule of a6b169e was needed to keep it from costing more than it gained (runs/eco_view_corrections.rst).
- Before signoff_run18 the views were optimistic by 7 to 40 ps on slice inputs and pessimistic by 25 to 62 ps on outputs in setup against flat timing (signoff_run15, signoff_run16; runs/view_flat_difference.rst, runs/eco_view_corrections.rst), and read 15 to 30 ps more hold slack at the outputs; the input checks now carry the derates (154ea04, 4935522) and the output arcs the block's own latest or earliest paths (c6a6280). Sign-off of the top rests on the views, and flat timing counts the port budgets from a later register than sign-off (runs/eco_top_fourth.rst).
- The dictionary loader's beat gate enable, from s_axis_dict_tvalid, was the top's worst path from signoff_run14 to release 1.0. With each gate's balancing delay in front of its clock pin, signoff_run18's top met sign-off setup at +19.0 ps with no repair after routing, and flat timing at 920 MHz at +22.08 ps.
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
| `make -f flow/flow.mk slice-repair`, `make -f flow/top.mk top-repair-timing top-repair` | the repair round at 1086.9 ps on a level's routed database; slice-final runs it where its final report shows a timing miss or a router violation (runs/route_repair_second.rst), top-final where sign-off's timing of the routed top, with sign-off's port budgets or flat timing's, shows a miss (runs/top_repair_hold_stems.rst, runs/top_repair_long_wires.rst) |
| `make -f eco/eco.mk eco-slice eco-slice-parasitics eco-slice-views`, then `eco-top-start-parasitics eco-top-start-flat eco-top` | the 960 MHz timing ECO of each level on a copy of its routed 920 MHz database (eco/README.md) |
| `make eco-touched eco-touched-selftest` | the cells that the ECO resized, swapped, added or moved at each level, which must stay within 4% |
| `make -f eco/eco.mk eco-check-flat-timing eco-check-clock-tree eco-check-slvt eco-check-scan` | the project's own checks on the 960 MHz databases and their sign-off runs |
| `make -f flow/flow.mk slice-clock-groups`, `make -f flow/top.mk top-clock-groups` | each clock group's late arrival at SS on the placement estimate and on the routed extraction of a level's final database (flow/scripts/clock_groups.tcl) |
| `make -f flow/flow.mk slice-figure`, `make -f flow/top.mk top-figure` | a picture of a level's final database with its cells, macros and clock tree (flow/scripts/layout_figure.py) |
| `make signoff-selftest` | the stage runner of `make signoff` on stand-in stages |
| `make -f scripts/flat.mk check-flat-timing check-clock-tree` | flat timing and the clock figures over every level, from both levels' sign-off output |
| `make signoff` | every level to GDS, `signoff run` on each, the project's own checks (reset, scan, SLVT, floorplan, flat timing, insertion and skew), the 960 MHz ECO of both levels with their sign-off, touched count and own checks, and the hand-off views of both revisions, by stage and side by side; a stopped run resumes at its stage. The whole run took 323 minutes from an empty build folder in signoff_run15, on 15 cores |
| `make handoff` (or `handoff-920`, `handoff-960`) | GDS, LEF, Liberty, netlists, SPEF, each mode's SDC and sign-off's timing and IR reports of both levels, for each revision into build/handoff/920mhz and build/handoff/960mhz |

build/ should be a link to a folder outside the checkout. doc/spec.rst is the specification with its floorplan and clocking, doc/interface.rst gives the ports and registers, doc/integration.rst what the chip must provide, doc/design_review.rst the review table, and runs/ the run records (runs/runs.rst is the table).
