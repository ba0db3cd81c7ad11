# Malaga-DJE

Malaga-DJE is the dictionary-translated join engine of a columnar analytics accelerator. It takes probe beats of four dictionary codes on a 256-bit AXI4-Stream, steers each code to one of four identical translation slices, and returns each code's build-side payload index and match bit on a second 256-bit stream. A slice answers from its translation table, or resolves a new code by hashing its 16-byte value and asking the shared lookup unit (a bucket table and four candidate value banks) for the matching build value. The block is built in ASAP7 with OpenROAD-flow-scripts at 920 MHz, with 17 SRAM macros, and is to be raised to 960 MHz by timing ECO on the routed database.

![The routed top](runs/malaga_dje_route.png)

![The routed slice](runs/dje_slice_route.png)

The top is that of run signoff_run23 (its stages through routing at commit cfb0e26, its repair after routing at df76796, which swapped one Vt and the pins of one gate and rerouted 2 nets), the slice that of signoff_run22 (commit e0e5561), which signoff_run23 rebuilt with the same views and sign-off figures. Both are drawn by flow/scripts/layout_figure.py: cells grey, hold buffers blue, clock buffers and gates red with a line from each clock driver to each clock cell and macro that it drives, macros green, and each slice outlined with its own contents. The four slices (top row, hardened once as dje_slice and placed four times) stand over the spine, which holds the lookup unit's five 256x256 macros at its centre, the dispatcher at its west end and the result merge at its east end. The long red lines over the spine are the top's clock nets, some of which reach clock gates and registers far from their driver.

## Status

**Release 1.0 (commit 0535cd6, run signoff_run15) is still the latest release, and the design is not signed off.** signoff_run15 gave SIGNOFF PASS on all four configurations and `signoff run --release` passed on each (runs/signoff_run15.rst). It ships with two misses, clk skew over every level (150.5 ps against 100 ps) and flat timing at 960 MHz (-8.74 ps on one endpoint), and with the two RTL faults below. Release 1.0 rebuilds from its commit: check out 0535cd6, make build/ a link to an empty folder outside the checkout, and run `make signoff` (about 5.5 hours on 15 cores).

### RTL mends after release 1.0 (commits ba5bf7b and f26c849)

Two faults of the top's own logic are mended at their cause (runs/rtl_result_stall_crossing.rst), and the simulation assertions are off in scan shift (runs/rtl_scan_assertions.rst). The slice's synthesized logic is unchanged; only its simulation assertions changed.

- After any stall of m_axis_result_tready, full-rate hits left two cycles late for as long as the stream lasted, because results held in the merge's output FIFO were never worked off. s_axis_probe_tready now also needs, in the cycle before, m_axis_result_tready high, an empty output FIFO, the queues free to send, and at most one lane in each slice queue (two in the hold's last cycle). A hit of a beat accepted at edge A is transferred at edge A + 7 + j - 1 (within 10 cycles) whenever m_axis_result_tready is high at every edge from A through the transfer (*Malaga-DJE interface*, "Dispatcher admission"). With m_axis_result_tready held high none of the new conditions closes tready, so the workload figures are unchanged.
- hresetn in the hclk cycle after a CONTROL write's launch could tear the write in the clk domain, because it cleared the crossing's data while clk could still see the request. The data registers are now out of hresetn. Simulation assertions check each side's crossing data while the other side sees its request or acknowledge.
- A scan shift in the RTL simulation stopped on the crossing's assertion holding_stable, because every clock gate opens in the shift and the assertions did not allow for it. Since f26c849 holding_stable is off while scan_en is high and at the first hclk edge after it, and the checks of seven modules stop at scan_en and start again after the next reset. The assertions are not synthesized, so the netlist is that of ba5bf7b. The bench's run test=scan_shift (at 100 MHz, and at the functional rates with +scan_at_speed) fails on the RTL before the mend and passes on f26c849; scripts/bench_more.sh runs it in CI, since sign-off's bench takes twelve runs and design.json holds twelve.

The bench times every hit (and every miss of the sparse-miss phase) whose result stream stayed ready from acceptance to transfer, runs stalls of 1 to 30 edges in one-slice and spread streams (test=backpressure), holds the results of a full-rate stream (test=admission), rebuilds each slice queue from the ports to hold s_axis_probe_tready to the queue bound after every hit stream of test=admission and test=backpressure, and applies hresetn at every hclk edge from 1 to 12 after a CONTROL write, at four phases of clk against hclk (test=reset_hclk). On the RTL before the mends these runs fail; on the RTL of ba5bf7b all twelve runs of the bench pass, with 4.0 spread hits a cycle, 1.0 misses a cycle and a largest hit latency of 10 cycles. The interface and the specification now also give the miss latency by the number of lookups, the crossing's timing, the resets' effect on STATUS and CONTROL, and the 12 miss entries of the delivered slice.

### signoff_run23: the top with wide leaf buffers split (clock slew met; setup missed at u_dispatch.ready_q)

signoff_run23 (runs/signoff_run23.rst) is `make signoff` in a copy of signoff_run22's build folder: the slice's stages gave the same results as in signoff_run22 (views equal byte for byte), the top ran again from synthesis at cfb0e26, and its repair after routing and every 960 MHz stage of the top at df76796.

- The slice: SIGNOFF PASS at 920 MHz (+20.7 ps, +6.0 ps) and at 960 MHz (+11.1 ps, +5.5 ps), as in signoff_run22.
- The top's clock slew at TT is met: 53.5 ps against 60 ps (99.7 ps in signoff_run22), from splitting the leaf buffers whose registers spread over 40 um (738ed53, 5 copies).
- The 960 MHz round now reroutes the nets of cells whose pins repair_timing moved to other nets (runs/eco_pin_swap.rst): sign-off's routing, LVS and parasitics checks pass on the 960 MHz top, where signoff_run22 had six nets open and shorted.
- Both revisions of the top are **SIGNOFF FAIL** on slack and record (28 and 29 checks passed). The one failing endpoint is u_dispatch.ready_q from m_axis_result_tready: setup -17.5 ps at 920 MHz and -49.1 ps at 960 MHz at sign-off (flat timing -27.19 ps and -59.10 ps). At global route it read -22.0 ps, and the useful-skew cell that met it in signoff_run22 was refused for hold (43.8 ps against the 45 ps margin). The repair after routing and the 960 MHz round each read the path as met (+13.4 ps, +12.4 ps) after pin swaps that they timed on an estimate of the rerouted nets; routed, the swaps gained nothing. Since 9c9e420 the top's round swaps no pins; the repair run again that way on the same routed top repeated the path's long wires, read +13.4 ps, and sign-off read -45.2 ps (runs/signoff_run23.rst), so the flow at 9c9e420 does not meet this path either.
- The project's checks: the scan shift passes through every chain of both revisions, SLVT 1.37% and 1.40%, the touched count 11 cells (0.03%), insertion 461.6 ps (met) and skew 116.8 ps (not met) over every level.

### signoff_run22: the mended RTL laid out again (the top fails the clock slew at TT)

signoff_run22 (runs/signoff_run22.rst) is `make signoff` from an empty build folder on a new machine of the same kind, every stage once: the slice's stages at commit e0e5561, the top's at f9f73fb (which adds useful skew at global route and changes nothing that the slice reads).

- The slice gave SIGNOFF PASS at 920 MHz (setup +20.7 ps, hold +6.0 ps, clock slew at TT 44.0 ps) and at 960 MHz (+11.1 ps, +5.5 ps), and both passed sign-off's record check against runs/signoff.csv.
- The top: at global route one endpoint stayed at -18.9 ps after the repair, u_dispatch.ready_q from m_axis_result_tready (east port, 45% input budget, dispatcher at the west end). The useful-skew step (flow/scripts/useful_skew.tcl) put one BUFx6f in front of the register's clock pin (-3.5 ps; a second was taken out for hold). Detailed routing ended with 0 violations (top_route 82 minutes); sign-off's timing then read -1.7 ps over every level, and the repair after routing met it by Vt swaps alone, with no net routed.
- Sign-off of the top at 920 MHz: **SIGNOFF FAIL** on clocks and record, 28 checks passed. Setup +5.6 ps, hold +21.7 ps, IR 0.431%, power 111.56 mW; DRC, LVS, electrical, crossings, equiv, rtl, bench, gatesim (24 of 24) and mutants pass. clocks: 99.7 ps of clock slew at TT against 60 ps on the four registers of one balancing cell's net (g_slice_reset[1].reset_q, u_lookup.request_credit[0] and [1], u_lookup.g_place[1].write_pointer), which spread over 77 um of the band above the lookup macros with 29 fF of routed wire; a larger driver reads 86.5 ps at best, so the net needs splitting. record: wire length 693,670 um against 727,320 um recorded from release 1.0.
- The project's checks at 920 MHz: flat timing passes (setup +0.63 ps at SS, hold +9.39 ps at FF), the scan shift passes through every chain, SLVT share 1.36%; insertion 458.1 ps (met) and skew 114.8 ps over every level (not met).
- 960 MHz: the slice's round swapped 63 cells and gave SIGNOFF PASS (+11.1 ps, +5.5 ps). The top's round on the routed 920 MHz top took its own timing from -26.4 to +24.3 ps with 4 Vt swaps and 2 repeaters on the ready_q path (6 cells touched, 0.01%), and its incremental routing passed its own check in the fourth run. Sign-off of the 960 MHz top is SIGNOFF FAIL (25 checks passed; routing, lvs, parasitics, slack, clocks and record failed): 6 nets of the repeated wires are open and shorted on M1 (routing, lvs and parasitics), setup misses by 13.9 ps at u_dispatch.ready_q on those nets, and the clock slew at TT is 98.0 ps on the same four registers. Frozen, equiv, bench, gatesim, IR and the touched count (eco/touched_count.py) pass. Flat timing at 960 MHz misses by 18.55 ps on 1 endpoint; the scan shift passes through every chain of both 960 MHz levels. The top's 960 MHz revision is not signed off.

### Earlier runs

signoff_run21 (runs/signoff_run21.rst, a6d5cab) signed off the slice at both revisions and was cut off by a machine shutdown in the top's detailed routing; its first invocation stopped on a dummy load of the top's tree that detailed placement could not place (DPL-0036, mended in d302893). signoff_run20 (runs/signoff_run20.rst, 59f652d and 8cdc9db) signed off the slice at both revisions; its top failed setup (-10.4 ps) and the clock slew at TT (60.7 ps) at sign-off, and its repair's incremental routing did not converge.
signoff_run18 (runs/signoff_run18.rst, commit 1ffa5ec) was the first whole run with both levels' new clock trees (clock gates at the leaves, runs/clock_trees_fourth.rst and runs/clock_trees_fifth.rst). It passed flat timing at both revisions (+22.08 ps at 920 MHz, +10.99 ps at 960 MHz), and failed sign-off's record check at all four configurations, because the new trees moved power, timed endpoints and the top's area, and the top's clocks and electrical checks on hclk, which had no tree (fixed in 8006fc5). Its figures were recorded into runs/signoff.csv by hand with `--record`. Its skew over every level was 173.7 ps, from the top's late tail: the router held to M6 and M7 only the clock nets that drive buffers, while the nets to registers, gates and macro pins went 88% on M2 and M3. signoff_run16 and signoff_run17 (runs/) are the runs between release 1.0 and it. signoff_run19 (runs/signoff_run19.rst, ba5bf7b) laid out the mended RTL first: its slice failed the clock slew at TT by 1.3 ps, and its top stopped in global routing (GRT-0116 on M6 and M7, mended in 7a1126d).

| item | state |
|---|---|
| specification, interface, design review | written (doc/), review rows R1 to R12, S1 to S4, P1 and P2, with a table of cells by unit at each level (scripts/unit_cells.py) |
| protocol models (Murphi) | pass, and fail on each review fault put back (`make model`) |
| RTL, reference model, testbench | complete, RTL freeze at c4bce68; the bench's twelve runs pass on it under sign-off's bench check at the top, with all three figures met (runs/rtl_ready_retime.rst), and test=scan_shift passes in CI (scripts/bench_more.sh) |
| coverage | 100% of lines and branches at both levels, in CI |
| mutants | top 29 of 30 over all modules and 20 of 20 in control logic on c4bce68 (runs/rtl_ready_retime.rst); slice 29 of 30 and 20 of 20 in signoff_run15; the survivors are proved to change no port (tests/formal, passed again on c4bce68; runs/tests_mutants.rst), and sign-off still lists them. The hand-made mutants of the new admission are killed by the bench or proved to change no port (Open items) |
| gate-level simulation | 24 of 24 at both levels and both revisions (sign-off, signoff_run15) |
| scan | four chains in the slice and eight at the top; the shift simulation passes through every chain of both routed levels and of both 960 MHz levels of signoff_run15, and of both routed levels of signoff_run22 |
| slice | SIGNOFF PASS at 920 MHz and at 960 MHz (signoff_run15); `signoff run --release` passes at both |
| top floorplan | 446.7 x 235.2 um (1.90:1); clk pin in the channel east of value bank 1 |
| top clock tree | BUFx16f trunk with a driver on every leg and at each slice pin; the register tree balanced to the slices' mean latency; early groups delayed by BUFx6f cells; a trim on the routed extraction gives the latest groups SLVT drivers (runs/clock_trees_third.rst). Since 4352edf the clock gates drive their flops directly at both levels (runs/clock_trees_fourth.rst); in signoff_run18 the top's own sinks 408.6 to 525.7 ps and the slices' 419.0 to 453.6 ps late, skew 173.7 ps; hclk's tree is built again since 8006fc5. In signoff_run20 (before the repair after routing) the top's own sinks 379.7 to 445.7 ps and the slices' 405.7 to 439.1 ps late, skew 118.4 ps. Since 54b1c92 the top's gates take one size step for every four flops, and since d302893 the tree has no dummy loads; in signoff_run22 the top's own sinks 395.6 to 458.1 ps late at SS, skew over every level 114.8 ps; since 738ed53 each leaf buffer whose registers spread over 40 um is split (5 copies in signoff_run23: clock slew at TT 53.5 ps, insertion 461.6 ps, skew 116.8 ps over every level) |
| top routing, GDS, sign-off | 0 overflow, 0 router violations, GDS; useful skew at registers that the repair at global route leaves failing (since f9f73fb, one cell at u_dispatch.ready_q in signoff_run22); the repair after routing is decided on sign-off's timing (Vt swaps alone in signoff_run22); SIGNOFF PASS (30 checks) in signoff_run15, `signoff run --release` passes; signoff_run22 (mended RTL): SIGNOFF FAIL on clocks (99.7 ps of clock slew at TT on one balancing cell's net of four registers) and record (wire length); signoff_run23 (leaf buffers split): clock slew at TT 53.5 ps (met), SIGNOFF FAIL on slack (-17.5 ps at u_dispatch.ready_q) and record |
| power grid | the grid of runs/top_ir_grid.rst (M7 and M9 pairs over each slice, M8 between the pin rows): IR 0.518% (VDD) and 0.316% (VSS) at sign-off (signoff_run15) |
| flat timing, insertion and skew over every level | 920 MHz: flat setup +6.99 ps, hold +7.35 ps (pass); 960 MHz: flat setup -8.74 ps (1 endpoint), hold +7.35 ps; insertion 575.3 ps (met), skew 150.5 ps (not met) (signoff_run15); signoff_run22 at 920 MHz: flat setup +0.63 ps, hold +9.39 ps (pass), insertion 458.1 ps (met), skew 114.8 ps (not met); the views and flat timing are compared at every slice pin group in each run's flat_timing log |
| make signoff | signoff_run15: from an empty build folder at 0535cd6, every stage of both revisions, 323 minutes, no resumption. signoff_run18 at 1ffa5ec, from an empty build folder: every stage ran; flat timing passed at both revisions; SIGNOFF FAIL on record at all four configurations (figures moved by the new trees) and on hclk's missing tree at the top ; signoff_run19 at ba5bf7b (top again at 7a1126d): stopped before the top's sign-off, slice FAIL on clock slew at TT; signoff_run20 at 59f652d and 8cdc9db: slice SIGNOFF PASS at both revisions, stopped in the top's repair after routing; signoff_run21 at a6d5cab: slice SIGNOFF PASS at both revisions, cut off by a machine shutdown; signoff_run22 at e0e5561 and f9f73fb, from an empty build folder, every stage once: slice SIGNOFF PASS at both revisions, top SIGNOFF FAIL (clocks, record); signoff_run23 in a copy of signoff_run22's build folder (top again from synthesis): slice SIGNOFF PASS at both revisions, top SIGNOFF FAIL (slack, record) at both |
| release 1.0 | commit 0535cd6, from signoff_run15: SIGNOFF PASS and `signoff run --release` passes on all four configurations; misses: skew over every level, flat timing at 960 MHz |
| after release 1.0 | signoff_run16 at a6b169e (resumed in signoff_run15's build folder): SIGNOFF PASS on all four configurations; flat timing at 960 MHz -1.33 ps (1 endpoint), skew 171.2 ps. signoff_run17 at a77a8ca from an empty build folder on a new machine: both slice configurations SIGNOFF PASS as in signoff_run15, stopped in the top's routing. The fourth clock attempt (clock_trees_fourth): slice in the flow, top experiment at skew 154.0 ps |
| hand-off views | `make handoff-920` and `make handoff-960` built in signoff_run15; signoff_run22 built the 920 MHz views from a top that is not signed off |
| 960 MHz ECO | slice: SIGNOFF PASS; top: SIGNOFF PASS (31 checks) (signoff_run15), `signoff run --release` passes at both; flat timing flat setup -8.74 ps (1 endpoint), hold +7.35 ps. signoff_run22: slice SIGNOFF PASS (63 swaps); top SIGNOFF FAIL (6 nets of the round's repeaters open and shorted on M1, setup -13.9 ps on them, clock slew at TT 98.0 ps). signoff_run23: slice SIGNOFF PASS; top SIGNOFF FAIL on slack (-49.1 ps at u_dispatch.ready_q) and record, with routing, LVS and clocks passing |

## RTL freeze

RTL freeze is declared at commit c4bce68, which registers m_axis_result_tready on its own in the dispatcher (result_ready_q beside the admission register admit_q), with signoff_run23's sign-off report as its reason: setup -17.5 ps at u_dispatch.ready_q from m_axis_result_tready (runs/rtl_ready_retime.rst). Its outputs equal those of f26c849 at every edge after the first reset (tests/formal/ready_retime.sh). f26c849 stops the simulation assertions in scan shift (runs/rtl_scan_assertions.rst), and ba5bf7b mends the admission after a stalled result stream and the control crossing under hresetn (runs/rtl_result_stall_crossing.rst). Release 1.0 was built from the RTL of the earlier freeze, commit 2521604. The die's measured outline is 446.688 x 235.170 um, with each slice 86.400 x 104.760 um, and did not change. After freeze, an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

The figures are from run signoff_run15 at commit 0535cd6 (its sign-off stages slice_signoff, eco_slice_signoff, top_signoff and eco_top_signoff, and its own-check stages), unless a row names another run. Timing is at SS (0.63 V, 100 C) with 5% OCV, 10% on the macros and 30 ps of setup uncertainty, and hold at FF.

| target | limit | 920 MHz | 960 MHz | run |
|---|---|---|---|---|
| spread hits a cycle | at least 4.0 | 4.0 | 4.0 | bench test=workload |
| misses a cycle, block-wide | at least 1.0 | 1.0 | 1.0 | bench test=workload |
| hit latency | at most 10 cycles | 10, for every hit whose m_axis_result_tready was high at every edge from its beat's acceptance through its transfer, in every run (RTL of ba5bf7b; the RTL of release 1.0 leaves hits two cycles late after a stall) | 10 | bench, every run; the figure from test=workload |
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

- The top of the mended RTL is not signed off. In signoff_run23 the clock slew at TT is met (53.5 ps, from the leaf split of 738ed53), but setup fails at one endpoint, u_dispatch.ready_q from m_axis_result_tready: -17.5 ps at 920 MHz and -49.1 ps at 960 MHz at sign-off. m_axis_result_tready enters from the east port and passes an inverter and five OR5 stages before the register at the dispatcher's west end, with two buffer stages of 83 ps of wire each after the second OR5 (sign-off's path at SS). The useful-skew cell that met it in signoff_run22 was refused for hold (43.8 ps against 45 ps), and the repair after routing read it met only through a pin swap timed on an estimate. Mending it at its cause means putting the late input at the end of its cone (synthesis or the RTL's expression, after freeze only with this report as the reason) or moving the register next to the port; neither is done. The record check also fails on the moved wire length and cell area; runs/signoff.csv is written again with `--record` only from a top that passes every other check.
- The ECO round's timing of a net that it routes again rests on an estimate until routed: in signoff_run23 it read +13.4 ps (920 MHz repair) and +12.4 ps (960 MHz round) where sign-off then read -17.5 ps and -49.1 ps. The top's round swaps no pins since 9c9e420; its repeaters and resized cells are still timed on estimates (+13.4 ps by the round, -45.2 ps at sign-off for two repeaters on the ready_q path, one of them on a wire already repeated). The slice's round still lets repair_timing swap pins (their nets are now rerouted). signoff_run22's opens and shorts came from such pin swaps, which the round did not reroute and its check did not count (runs/eco_pin_swap.rst); both are mended since 0c7a716, and the 960 MHz top of signoff_run23 passes sign-off's routing and LVS.
- Skew over every level: 114.8 ps against 100 ps in signoff_run22 (insertion 458.1 ps, met), 118.4 ps in signoff_run20, 173.7 ps in signoff_run18 and 150.5 ps in release 1.0 (signoff_run15). Six attempts are recorded (top_eco_trial, clock_trees_second to clock_trees_sixth). On signoff_run20's top (runs/clock_trees_sixth.rst) the leaf nets are short and add under a picosecond; the late groups hang on four upper BUFx12 nets of 160 to 232 um whose far-end edges reach 90 to 158 ps routed against 72 to 87 ps on the tree's estimate, partly on M4 and M5 below the clock layers. In signoff_run22 the earliest sinks are the crossing's holding register (343.4 ps early) and the latest the lookup unit's place counters (458.1 ps late), and sign-off's TT session reads up to 209 ps of edge at the inputs of the tree's own buffers (clknet_3_1_0_clk). Not met. Next: split or repeat the upper nets whose far-end edge is slow at the tree stage, and let the trim after routing slow the earliest groups. Pending row clock_insertion_skew.
- Useful skew (flow/scripts/useful_skew.tcl, since f9f73fb) delays only a register whose clock is before the tree's 98th percentile, so it cannot widen skew beyond that percentile, but it moves that register's own arrival (u_dispatch.ready_q from 420.5 to 436.0 ps at global route in signoff_run22). The step's limits (hold room, launch slack, ceiling) are checked on the global route's estimate, not on the routed extraction.
- The slice rebuilt on a new machine routed differently from signoff_run18, and signoff_run20 (59f652d) differs from signoff_run21 and signoff_run22 (setup +24.5 ps against +20.7 ps at sign-off), so a slice build is not shown to repeat across machines of one kind. signoff_run21 and signoff_run22, on two machines from the same slice inputs, gave the same 960 MHz sign-off figures (setup +11.1 ps, hold +5.5 ps, 18.17 mW, 153,870 um of wire) and the same final report (setup +20.7 ps); their databases were not compared. With one gate size step for every four flops the slice passed the clock slew at TT at 44.1 ps in signoff_run20 and 44.0 ps in signoff_run22 (61.3 ps in signoff_run19 with six).
- The hand-made mutants of the new admission are settled (runs/rtl_result_stall_crossing.rst). Dropping issue_allow changes no port, as the formal jobs cdc_first_cycle and merge_issue_allow prove under the assumption that result beats reach the merge only as its issue history allows, which result_landing proves on the top; these jobs run by tests/formal/run.sh, not in CI. Dropping the queue bound, which outside a hold is one lane more conservative than a new beat's latency needs, is killed by test=admission, whose queue check rebuilds each slice queue from the ports and finds s_axis_probe_tready high with two lanes still queued after a one-cycle stop of the queues. With the assertions compiled out, the bench cannot tell the old crossing's lost write from a lawful loss; the assertion send_stable catches it.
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
| `make ci` | the landing checks (about 20 minutes): the bench, mutants and coverage at the top, the bench and coverage at the slice, the bench's scan_shift run at 100 MHz and at speed (scripts/bench_more.sh, beyond sign-off's twelve runs, on an unoptimized build of its own), the reference model's self-test, the reset simulation, the slice through global placement with its floorplan and scan checks, the top's synthesis and floorplan with its outline and channel check, and sign-off's early runs of both levels |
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
