# Malaga-DJE

Malaga-DJE is the dictionary-translated join engine of a columnar analytics accelerator. It takes probe beats of four dictionary codes on a 256-bit AXI4-Stream, steers each code to one of four identical translation slices, and returns each code's build-side payload index and match bit on a second 256-bit stream. A slice answers from its translation table, or resolves a new code by hashing its 16-byte value and asking the shared lookup unit (a bucket table and four candidate value banks) for the matching build value. The block is built in ASAP7 with OpenROAD-flow-scripts at 920 MHz, with 17 SRAM macros, and is to be raised to 960 MHz by timing ECO on the routed database.

![The routed top](runs/malaga_dje_route.png)

![The routed slice](runs/dje_slice_route.png)

The top and the slice are those of run signoff_run26 (commit 4338699, the RTL of the freeze at c4bce68). Both are drawn by flow/scripts/layout_figure.py: cells grey, hold buffers blue, clock buffers and gates red with a line from each clock driver to each clock cell and macro that it drives, macros green, and each slice outlined with its own contents. The four slices (top row, hardened once as dje_slice and placed four times) stand over the spine, which holds the lookup unit's five 256x256 macros at its centre, the dispatcher at its west end and the result merge at its east end. The long red lines over the spine are the top's clock nets, some of which reach clock gates and registers far from their driver.

## Status

**The top of the mended RTL is laid out and signed off at both revisions in signoff_run26, and the design is still not signed off, because clk skew over every level misses its target (123.2 ps against 100 ps).** signoff_run26 (runs/signoff_run26.rst) is one `make signoff` from an empty build folder at commit 4338699, whose RTL, constraints and flow are those of the RTL freeze, c4bce68. The figures in this README come from it unless a row names another run. In the stages of `make signoff` both slice configurations gave SIGNOFF PASS, and the top at both revisions failed only sign-off's record check, because runs/signoff.csv still held release 1.0's figures (wire length 4.0% less). Each top was then signed off again on the same databases with `--record`, which gave SIGNOFF PASS (record not applicable) and renewed their rows of runs/signoff.csv. `signoff run --release` then passed on all four configurations, with the record check passing.

Release 1.0 (commit 0535cd6, run signoff_run15) is still the latest release. signoff_run15 gave SIGNOFF PASS on all four configurations and `signoff run --release` passed on each (runs/signoff_run15.rst). It ships with two misses, clk skew over every level (150.5 ps against 100 ps) and flat timing at 960 MHz (-8.74 ps on one endpoint), and with the two RTL faults below, the first of them serious. Release 1.0 rebuilds from its commit: check out 0535cd6, make build/ a link to an empty folder outside the checkout, and run `make signoff` (about 5.5 hours on 15 cores). No script or patch of an ECO or a metal change has been taken out of the tree since release 1.0: the scripts in eco/ and flow/scripts/ that built release 1.0's databases at 0535cd6 are still those that `make signoff` runs, and the steps that signoff_run26 did not need (the useful-skew cell at global route, the repair after routing, the repeaters of the 960 MHz round) stay in the flow, where they act only on a miss.

### RTL mends after release 1.0 (commits ba5bf7b, f26c849 and c4bce68)

Two faults of the top's own logic are mended at their cause (runs/rtl_result_stall_crossing.rst), the simulation assertions are off in scan shift (runs/rtl_scan_assertions.rst), and m_axis_result_tready is registered on its own (runs/rtl_ready_retime.rst). The slice's synthesized logic is unchanged; only its simulation assertions changed.

- After any stall of m_axis_result_tready, full-rate hits left two cycles late for as long as the stream lasted, because results held in the merge's output FIFO were never worked off. s_axis_probe_tready now also needs, in the cycle before, m_axis_result_tready high, an empty output FIFO, the queues free to send, and at most one lane in each slice queue (two in the hold's last cycle). A hit of a beat accepted at edge A is transferred at edge A + 7 + j - 1 (within 10 cycles) whenever m_axis_result_tready is high at every edge from A through the transfer (*Malaga-DJE interface*, "Dispatcher admission"). With m_axis_result_tready held high none of the new conditions closes tready, so the workload figures are unchanged.
- hresetn in the hclk cycle after a CONTROL write's launch could tear the write in the clk domain, because it cleared the crossing's data while clk could still see the request. The data registers are now out of hresetn. Simulation assertions check each side's crossing data while the other side sees its request or acknowledge.
- A scan shift in the RTL simulation stopped on the crossing's assertion holding_stable, because every clock gate opens in the shift and the assertions did not allow for it. Since f26c849 holding_stable is off while scan_en is high and at the first hclk edge after it, and the checks of seven modules stop at scan_en and start again after the next reset. The assertions are not synthesized, so the netlist is that of ba5bf7b. The bench's run test=scan_shift (at 100 MHz, and at the functional rates with +scan_at_speed) fails on the RTL before the mend and passes on f26c849; scripts/bench_more.sh runs it in CI, since sign-off's bench takes twelve runs and design.json holds twelve.
- m_axis_result_tready passed an inverter and five OR5 stages before the admission register at the dispatcher's west end, and that path failed setup in signoff_run23 (-17.5 ps at 920 MHz, -49.1 ps at 960 MHz at sign-off). Since c4bce68, the RTL freeze, s_axis_probe_tready is the AND of two registers loaded at the same edge: admit_q takes the admission expression without m_axis_result_tready, and result_ready_q takes m_axis_result_tready alone. Every output is the same at every edge after the first reset (tests/formal/ready_retime.sh proves the dispatcher equal to that of f26c849, and fails on a mutant of the new register), and the path from the east port ends at one register with nothing in front of it.

The bench times every hit (and every miss of the sparse-miss phase) whose result stream stayed ready from acceptance to transfer, runs stalls of 1 to 30 edges in one-slice and spread streams (test=backpressure), holds the results of a full-rate stream (test=admission), rebuilds each slice queue from the ports to hold s_axis_probe_tready to the queue bound after every hit stream of test=admission and test=backpressure, and applies hresetn at every hclk edge from 1 to 12 after a CONTROL write, at four phases of clk against hclk (test=reset_hclk). On the RTL before the mends these runs fail; on the RTL of ba5bf7b all twelve runs of the bench pass, with 4.0 spread hits a cycle, 1.0 misses a cycle and a largest hit latency of 10 cycles. The interface and the specification now also give the miss latency by the number of lookups, the crossing's timing, the resets' effect on STATUS and CONTROL, and the 12 miss entries of the delivered slice.

### Dictionary port pacing bench

tests/bench/dict_pace_tb.sv is a second bench of malaga_dje, written from *Malaga-DJE interface* ("Dictionary load stream", "Load and run") and reading only the block's ports. At every clk edge it checks s_axis_dict_tready: in load with no change requested, low for exactly the three cycles after a translation beat and the one cycle after a build or value store beat, and high in every other cycle, whether or not a beat is offered; after a change to run written within a packet, as in load until the beat with tlast is accepted and low after it; after one written between packets, low once the write has been applied. Each run offers beats of all sixteen tables in random packets, back to back and with gaps, and fails if it saw fewer than 20 beats of each hold length, 20 beats taken in the first cycle after a hold, 20 idle cycles after a one-cycle beat or 50 cycles of the low check. scripts/bench_more.sh runs it in CI at 920 MHz (seeds 1 and 2) and at 960 MHz (seed 3), beside the main bench's scan_shift runs.

tests/hand_mutants.txt lists one-line RTL faults that the benches must catch, and scripts/hand_mutants.sh, in CI, puts each into a copy of the RTL and requires scripts/bench_more.sh to fail on it; it also fails on a fault whose line it cannot find. Its one fault is the dictionary loader's `ready_if_held` with `beat_done && beat_step + 2'd1 == beat_last_step` in place of `beat_done || beat_step + 2'd1 == beat_last_step`, which brings s_axis_dict_tready back two cycles late after every translation, build or value store beat and drops it for a cycle after a one-cycle beat with nothing offered next. All three pacing runs fail on it in their first load phase; the main bench's twelve runs (tb/run.sh on the faulty copy) and its two scan_shift runs pass on it, because they check what is loaded and not when s_axis_dict_tready rises. The RTL is unchanged, so the layout figures below still stand.

### signoff_run26: the layout of the RTL freeze

- The slice: SIGNOFF PASS at 920 MHz (setup +24.5 ps, hold +5.9 ps) and at 960 MHz after 13 Vt swaps (+10.2 ps, +5.5 ps). These equal signoff_run20's figures, while signoff_run21 to signoff_run25 gave +20.7 ps and +11.1 ps from the same inputs on other machines (Open items).
- The top through routing: 0 overflow at global route, where the repair left setup at +30.4 ps and put in no useful-skew cell, and 0 violations after detailed routing. Sign-off's timing of the routed top read +8.6 ps, so the repair after routing did not run; the clock trim after routing gave 177 tree drivers SLVT.
- The top at 920 MHz: setup +8.6 ps at SS, hold +17.2 ps at FF, 35,045 endpoints. u_dispatch.result_ready_q, the one register that m_axis_result_tready now meets, has +142.2 ps, where u_dispatch.ready_q had -17.5 ps in signoff_run23. Clock slew at TT 44.6 ps, port skew 34.7 ps, IR 0.432%, 111.08 mW, DRC, LVS, routing, equiv, rtl, bench, gatesim (24 of 24), coverage and mutants pass (29 checks, and record in the run with `--record`).
- The top at 960 MHz: the round's Vt swaps (9 cells) and one buffer that takes the dictionary loader's beat gate enable off its hold buffers took its own timing from -36.6 ps to +10.3 ps; it routed 3 nets clean in its first run. Sign-off: setup +10.3 ps, hold +17.2 ps, IR 0.450%, 114.20 mW, frozen and every other check passed (30 checks, and record in the run with `--record`). result_ready_q has +117.4 ps.
- The project's checks at both revisions: flat timing passes (setup +12.71 ps and +12.56 ps at SS, hold +9.42 ps at FF), the scan shift passes through every chain of both levels, SLVT 1.15% and 1.17% at the top, the floorplan check passes, and the touched count is 10 cells at the top (0.02%) and 13 in the slice (0.07%). Insertion is 443.5 ps (met) and skew over every level 123.2 ps (not met) at both revisions, since the round leaves the tree as it is.
- The hand-off views of both revisions were built from these databases (stages handoff_920 and handoff_960).

### Earlier runs

signoff_run25 (runs/signoff_run25.rst) built the layout of c4bce68 on another machine. Its slice gave SIGNOFF PASS at both revisions, and its top at 920 MHz failed only sign-off's record check (wire length 4.8% under release 1.0's figure), with setup +7.2 ps and u_dispatch.result_ready_q at +125.8 ps; it ended with its working session in the top's 960 MHz round, and its build folder was lost with the machine.
signoff_run23 (runs/signoff_run23.rst; the top's stages through routing at cfb0e26, its repair after routing and its 960 MHz round at df76796, the slice from e0e5561) was the last finished layout of the RTL of f26c849. It split the leaf buffers whose registers spread over 40 um (738ed53), which met the clock slew at TT (53.5 ps), but both revisions of its top were SIGNOFF FAIL on slack and record, at one endpoint, u_dispatch.ready_q from m_axis_result_tready (-17.5 ps at 920 MHz and -49.1 ps at 960 MHz at sign-off, flat timing -27.19 ps and -59.10 ps); the repair after routing and the 960 MHz round read that path met (+13.4 ps, +12.4 ps) on estimates of the nets that they rerouted, and routed they gained nothing. That report is the reason for the RTL change of c4bce68.
signoff_run22 (runs/signoff_run22.rst, e0e5561 and f9f73fb) laid out the mended RTL first in full: slice SIGNOFF PASS at both revisions; top SIGNOFF FAIL at 920 MHz on the clock slew at TT (99.7 ps on one balancing cell's net of four registers over 77 um) and record, and at 960 MHz also on 6 nets of the round's repeaters open and shorted on M1, from repair_timing's pin swaps (runs/eco_pin_swap.rst, mended in 0c7a716).
signoff_run21 (runs/signoff_run21.rst, a6d5cab) signed off the slice at both revisions and was cut off by a machine shutdown in the top's detailed routing; its first invocation stopped on a dummy load of the top's tree that detailed placement could not place (DPL-0036, mended in d302893). signoff_run20 (runs/signoff_run20.rst, 59f652d and 8cdc9db) signed off the slice at both revisions; its top failed setup (-10.4 ps) and the clock slew at TT (60.7 ps) at sign-off, and its repair's incremental routing did not converge.
signoff_run18 (runs/signoff_run18.rst, commit 1ffa5ec) was the first whole run with both levels' new clock trees (clock gates at the leaves, runs/clock_trees_fourth.rst and runs/clock_trees_fifth.rst). It passed flat timing at both revisions (+22.08 ps at 920 MHz, +10.99 ps at 960 MHz), and failed sign-off's record check at all four configurations, because the new trees moved power, timed endpoints and the top's area, and the top's clocks and electrical checks on hclk, which had no tree (fixed in 8006fc5). Its figures were recorded into runs/signoff.csv by hand with `--record`. Its skew over every level was 173.7 ps, from the top's late tail: the router held to M6 and M7 only the clock nets that drive buffers, while the nets to registers, gates and macro pins went 88% on M2 and M3. signoff_run16 and signoff_run17 (runs/) are the runs between release 1.0 and it. signoff_run19 (runs/signoff_run19.rst, ba5bf7b) laid out the mended RTL first: its slice failed the clock slew at TT by 1.3 ps, and its top stopped in global routing (GRT-0116 on M6 and M7, mended in 7a1126d).

| item | state |
|---|---|
| specification, interface, design review | written (doc/), review rows R1 to R12, S1 to S4, P1 and P2, with a table of cells by unit at each level (scripts/unit_cells.py) |
| protocol models (Murphi) | pass, and fail on each review fault put back (`make model`) |
| RTL, reference model, testbench | complete, RTL freeze at c4bce68; the bench's twelve runs pass on it under sign-off's bench check at the top, with all three figures met (runs/rtl_ready_retime.rst), and test=scan_shift and the dictionary port pacing bench (tests/bench/dict_pace_tb.sv, three runs) pass in CI (scripts/bench_more.sh) |
| coverage | 100% of lines and branches at both levels, in CI |
| mutants | top 29 of 30 over all modules and 20 of 20 in control logic on c4bce68 (runs/rtl_ready_retime.rst); slice 29 of 30 and 20 of 20 in signoff_run15; the survivors are proved to change no port (tests/formal, passed again on c4bce68; runs/tests_mutants.rst), and sign-off still lists them. The hand-made mutants of the new admission are killed by the bench or proved to change no port (Open items) |
| gate-level simulation | 24 of 24 at both levels and both revisions (sign-off, signoff_run26) |
| scan | four chains in the slice and eight at the top; the shift simulation passes through every chain of both routed levels and both 960 MHz levels of signoff_run26 (and of signoff_run15) |
| slice | SIGNOFF PASS at 920 MHz and at 960 MHz, and `signoff run --release` passes at both (signoff_run26, as in signoff_run15) |
| top floorplan | 446.7 x 235.2 um (1.90:1); clk pin in the channel east of value bank 1 |
| top clock tree | BUFx16f trunk with a driver on every leg and at each slice pin; the register tree balanced to the slices' mean latency; early groups delayed by BUFx6f cells; a trim on the routed extraction gives the latest groups SLVT drivers (runs/clock_trees_third.rst). Since 4352edf the clock gates drive their flops directly at both levels (runs/clock_trees_fourth.rst); in signoff_run18 the top's own sinks 408.6 to 525.7 ps and the slices' 419.0 to 453.6 ps late, skew 173.7 ps; hclk's tree is built again since 8006fc5. In signoff_run20 (before the repair after routing) the top's own sinks 379.7 to 445.7 ps and the slices' 405.7 to 439.1 ps late, skew 118.4 ps. Since 54b1c92 the top's gates take one size step for every four flops, and since d302893 the tree has no dummy loads; in signoff_run22 the top's own sinks 395.6 to 458.1 ps late at SS, skew over every level 114.8 ps; since 738ed53 each leaf buffer whose registers spread over 40 um is split (5 copies in signoff_run23: clock slew at TT 53.5 ps, insertion 461.6 ps, skew 116.8 ps over every level); in signoff_run26 the trim after routing gave 177 drivers SLVT, clock slew at TT 44.6 ps, insertion 443.5 ps and skew 123.2 ps over every level (earliest early arrival 320.3 ps at the crossing's counter registers, latest late 443.5 ps in u_slice1's miss entries) |
| top routing, GDS, sign-off | signoff_run26 (RTL freeze c4bce68): 0 overflow, 0 router violations, GDS; no useful-skew cell and no repair after routing needed; sign-off of the routed top gives every check but record in the stage, and SIGNOFF PASS (29 checks) in the run with `--record` on the same database; `signoff run --release` passes (30 checks). Earlier: SIGNOFF PASS (30 checks) in signoff_run15 (release 1.0); signoff_run22 failed clocks and record, signoff_run23 slack (-17.5 ps at u_dispatch.ready_q) and record |
| power grid | the grid of runs/top_ir_grid.rst (M7 and M9 pairs over each slice, M8 between the pin rows): IR 0.37% (VDD) and 0.43% (VSS) at sign-off at 920 MHz (signoff_run26) |
| flat timing, insertion and skew over every level | signoff_run26: flat setup +12.71 ps at 920 MHz and +12.56 ps at 960 MHz, hold +9.42 ps at both (pass); insertion 443.5 ps (met), skew 123.2 ps (not met). Release 1.0 (signoff_run15): flat setup -8.74 ps at 960 MHz (1 endpoint), skew 150.5 ps; the views and flat timing are compared at every slice pin group in each run's flat_timing log |
| make signoff | signoff_run26 at 4338699, from an empty build folder, every stage of both revisions once, 232 minutes on 13 cores, no resumption; the stages top_signoff and eco_top_signoff fail only record, against release 1.0's figures. signoff_run15 at 0535cd6: 323 minutes. The runs between them are in runs/runs.rst and under Earlier runs |
| release 1.0 | commit 0535cd6, from signoff_run15: SIGNOFF PASS and `signoff run --release` passes on all four configurations; misses: skew over every level, flat timing at 960 MHz |
| after release 1.0 | signoff_run16 at a6b169e (resumed in signoff_run15's build folder): SIGNOFF PASS on all four configurations; flat timing at 960 MHz -1.33 ps (1 endpoint), skew 171.2 ps. signoff_run17 at a77a8ca from an empty build folder on a new machine: both slice configurations SIGNOFF PASS as in signoff_run15, stopped in the top's routing. The fourth clock attempt (clock_trees_fourth): slice in the flow, top experiment at skew 154.0 ps |
| hand-off views | `make handoff-920` and `make handoff-960` built from signoff_run26's databases (stages handoff_920 and handoff_960); release 1.0's from signoff_run15 |
| 960 MHz ECO | signoff_run26: slice SIGNOFF PASS (13 swaps), `signoff run --release` passes; top: every check but record in the stage (9 swaps, 1 buffer added), SIGNOFF PASS (30 checks) with `--record` on the same database, `signoff run --release` passes (31 checks); flat timing +12.56 ps, +9.42 ps. Release 1.0 (signoff_run15): SIGNOFF PASS at both levels, flat setup -8.74 ps on 1 endpoint |

## RTL freeze

RTL freeze is declared at commit c4bce68, which registers m_axis_result_tready on its own in the dispatcher (result_ready_q beside the admission register admit_q), with signoff_run23's sign-off report as its reason: setup -17.5 ps at u_dispatch.ready_q from m_axis_result_tready (runs/rtl_ready_retime.rst). Its outputs equal those of f26c849 at every edge after the first reset (tests/formal/ready_retime.sh). Its layout is signoff_run26, in which the path from m_axis_result_tready meets with +142.2 ps at 920 MHz and +117.4 ps at 960 MHz. f26c849 stops the simulation assertions in scan shift (runs/rtl_scan_assertions.rst), and ba5bf7b mends the admission after a stalled result stream and the control crossing under hresetn (runs/rtl_result_stall_crossing.rst). Release 1.0 was built from the RTL of the earlier freeze, commit 2521604. The die's measured outline is 446.688 x 235.170 um, with each slice 86.400 x 104.760 um, and did not change. After freeze, an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

The figures are from run signoff_run26 at commit 4338699 (RTL, constraints and flow of the RTL freeze, c4bce68): its sign-off stages slice_signoff, eco_slice_signoff, top_signoff and eco_top_signoff, the runs with `--record` on the same top databases, and its own-check stages. Timing is at SS (0.63 V, 100 C) with 5% OCV, 10% on the macros and 30 ps of setup uncertainty, and hold at FF.

| target | limit | 920 MHz | 960 MHz | source |
|---|---|---|---|---|
| spread hits a cycle | at least 4.0 | 4.0 | 4.0 | bench test=workload |
| misses a cycle, block-wide | at least 1.0 | 1.0 | 1.0 | bench test=workload |
| hit latency | at most 10 cycles | 10, for every hit whose m_axis_result_tready was high at every edge from its beat's acceptance through its transfer, in every run (the RTL of release 1.0 leaves hits two cycles late after a stall) | 10 | bench, every run; the figure from test=workload |
| slice setup and hold, routed | at least 0 ps | +24.5 ps setup, +5.9 ps hold | +10.2 ps setup, +5.5 ps hold | sign-off slack |
| top setup and hold, routed (sign-off, with the slice views) | at least 0 ps | +8.6 ps setup, +17.2 ps hold | +10.3 ps setup, +17.2 ps hold | sign-off slack |
| top setup and hold, flat over every level | at least 0 ps | +12.71 ps setup, +9.42 ps hold | +12.56 ps setup, +9.42 ps hold | scripts/flat_timing.py |
| port skew of clk (sign-off clocks) | at most 54.3 ps (52.1 ps at 960 MHz) | 34.7 ps | 34.7 ps | sign-off clocks |
| clock slew at TT | at most 60 ps | slice 44.1 ps, top 44.6 ps | the same | sign-off clocks |
| slice cells | about 21,000 (42,000 limit) | 15,924 synthesized, 18,771 cells routed | 18,771, 13 swapped | sign-off, eco/touched_count.py |
| top's own cells | about 15,000 (30,000 limit) | 25,062 synthesized (doc/spec.rst, "Cells by unit"), 43,744 cells routed | 9 swapped, 1 added | sign-off, eco/touched_count.py |
| outline, die area | about 2:1; slice at most 9,052 um2, top at most 105,050 um2 | 446.7 x 235.2 um (1.90:1), top 105,048 um2; slice 9,051.3 um2 | the same | scripts/floorplan_figures.py |
| channels between slices | at most 12 um | 10.4 um | the same | scripts/floorplan_figures.py |
| SLVT share | at most 25% (the script holds 20% at 920 MHz) | slice 0.88%, top 1.15% | slice 0.95%, top 1.17% | scripts/slvt_share.py |
| clk insertion delay | at most 595 ps | 443.5 ps over every level | 443.5 ps (the same tree) | scripts/clock_tree_figures.py |
| clk skew | at most 100 ps | 123.2 ps over every level, not met (best 114.8 ps in signoff_run22) | 123.2 ps, not met | scripts/clock_tree_figures.py |
| static IR drop | 1% slice, 2% top | slice 0.44% (VDD), 0.41% (VSS); top 0.37% (VDD), 0.43% (VSS) | slice 0.46%, 0.43%; top 0.39%, 0.45% | sign-off ir |
| slew and capacitance | the views' and Liberty's limits | met at both levels | met at both levels | sign-off electrical |
| power | | slice 17.64 mW, top 111.08 mW | slice 18.16 mW, top 114.20 mW | sign-off power |
| touched cells in the ECO | at most 4% | | slice 13 swapped, 0.07% of 18,771; top 9 swapped and 1 added, 0.02% of 43,744 | eco/touched_count.py |

## 960 MHz revision

The ECO (eco/, eco/README.md) works on a copy of each level's routed 920 MHz database: threshold swaps first, then resizing, then buffers only where a path still fails, hold repair at FF, and incremental routing of the nets whose pins changed, with every other net held fixed and keep-outs at the markers that the router missed in an earlier run. Each revision has its own sign-off configuration (signoff/dje_slice_eco.toml, signoff/malaga_dje_eco.toml) with a [frozen] table that starts from the 920 MHz database, clk at 1.0417 ns and a goal on period_ns.

- Slice (signoff_run26): 13 LVT to SLVT swaps took the round's own timing from -20.7 ps on 14 endpoints to +10.2 ps, with no net routed. Sign-off: SIGNOFF PASS with 30 checks (setup +10.2 ps, hold +5.5 ps; frozen 6 of 6), and `signoff run --release` passes. Sign-off's equiv proves the ECO netlist equal to the synthesized netlist (with scan_en and test_mode at 0, the scan outputs left out). Its rtl check compares it with the RTL at the freeze and passes, but 384 of 13,744 compare points (u_miss.entry_hash and others) rest on 20,000 random cycles, so that is not a full proof.
- Top (signoff_run26): the round on the routed 920 MHz top took setup from -36.6 ps on 17 endpoints to +10.3 ps by its own timing, with 9 threshold swaps and one buffer (hold_split0) that drives the dictionary loader's beat gate enable ahead of the hold buffers of s_axis_dict_tvalid, where flat timing's budgets read -6.0 ps. It routed 3 nets in its first run, and its check found no new marker. Sign-off: 30 checks passed (setup +10.3 ps, hold +17.2 ps; frozen with 0 changes to logic, ports, pins, pin order, outline and clock tree; equiv, and rtl against the RTL at the freeze, whose notes name no compare point left to random cycles; clocks, IR, DRC, LVS), and record failed against release 1.0's figures in the stage; the run with `--record` on the same database gave SIGNOFF PASS. Flat timing over every level passes at 1041.7 ps (+12.56 ps, +9.42 ps).
- The touched count is checked by eco/touched_count.py, whose self-test fails a copy with 5% of its cells swapped (`make eco-touched-selftest`, passed in signoff_run26).

## Open items

- u_dispatch.ready_q from m_axis_result_tready, the top's one failing path in signoff_run23 (-17.5 ps at 920 MHz, -49.1 ps at 960 MHz at sign-off), is mended at its cause by c4bce68: the east port now ends at result_ready_q with no logic in front of it, which meets with +142.2 ps at 920 MHz and +117.4 ps at 960 MHz in signoff_run26. The register still sits in the dispatcher at the west end, so the path is a long wire with slack to spare; moving it next to the port was not needed and is not done.
- The ECO round's timing of a net that it routes again rests on an estimate until routed: in signoff_run23 it read +13.4 ps (920 MHz repair) and +12.4 ps (960 MHz round) where sign-off then read -17.5 ps and -49.1 ps. The top's round swaps no pins since 9c9e420, but its repeaters and resized cells are still timed on estimates. In signoff_run26 the round routed 3 nets and its own +10.3 ps equalled sign-off's +10.3 ps, so the case did not arise. The slice's round still lets repair_timing swap pins (their nets are rerouted since 0c7a716).
- Skew over every level: 123.2 ps against 100 ps in signoff_run26 (insertion 443.5 ps, met), 128.4 ps in signoff_run25, 116.8 ps in signoff_run23, 114.8 ps in signoff_run22, 118.4 ps in signoff_run20, 173.7 ps in signoff_run18 and 150.5 ps in release 1.0 (signoff_run15). Six attempts are recorded (top_eco_trial, clock_trees_second to clock_trees_sixth). On signoff_run20's top (runs/clock_trees_sixth.rst) the leaf nets are short and add under a picosecond; the late groups hang on four upper BUFx12 nets of 160 to 232 um whose far-end edges reach 90 to 158 ps routed against 72 to 87 ps on the tree's estimate, partly on M4 and M5 below the clock layers. In signoff_run26 the earliest sinks are the crossing's counter registers (320.3 ps early) and the latest u_slice1's miss entries (443.5 ps late). Not met. Next: split or repeat the upper nets whose far-end edge is slow at the tree stage, and let the trim after routing slow the earliest groups. Pending row clock_insertion_skew.
- Useful skew (flow/scripts/useful_skew.tcl, since f9f73fb) delays only a register whose clock is before the tree's 98th percentile, so it cannot widen skew beyond that percentile, but it moves that register's own arrival (u_dispatch.ready_q from 420.5 to 436.0 ps at global route in signoff_run22). The step's limits (hold room, launch slack, ceiling) are checked on the global route's estimate, not on the routed extraction.
- The slice's build does not repeat across machines of one kind. From the same inputs, signoff_run20 and signoff_run26 gave setup +24.5 ps at 920 MHz and +10.2 ps at 960 MHz at sign-off (153,797 um of wire in signoff_run26), while signoff_run21, signoff_run22, signoff_run23 and signoff_run25 gave +20.7 ps and +11.1 ps (153,870 um); signoff_run18 differed again. The top of c4bce68 likewise gave +7.2 ps and hold +21.8 ps at 920 MHz in signoff_run25 and +8.6 ps and +17.2 ps in signoff_run26. Each of these passes; their databases were not compared, and the cause is not found.
- The hand-made mutants of the new admission are settled (runs/rtl_result_stall_crossing.rst). Dropping issue_allow changes no port, as the formal jobs cdc_first_cycle and merge_issue_allow prove under the assumption that result beats reach the merge only as its issue history allows, which result_landing proves on the top; these jobs run by tests/formal/run.sh, not in CI. Dropping the queue bound, which outside a hold is one lane more conservative than a new beat's latency needs, is killed by test=admission, whose queue check rebuilds each slice queue from the ports and finds s_axis_probe_tready high with two lanes still queued after a one-cycle stop of the queues. With the assertions compiled out, the bench cannot tell the old crossing's lost write from a lawful loss; the assertion send_stable catches it.
- The new trees cost power: each slice 17.79 mW against 15.54 mW, the top 112.4 mW against 101.0 mW (signoff_run18), because the clock buffers above the gates, 753 of them BUFx2 balancing cells in each slice, now toggle every cycle. No limit binds power, but fewer balancing cells (one shared by the gates of a leaf where they are all early) would cut most of it; not tried.
- Flat timing across the hierarchy at 960 MHz: -8.74 ps on 1 endpoint in release 1.0 (signoff_run15), -1.33 ps in signoff_run16 on s_axis_dict_tdata[71], whose budget the round counted from the top's latest register. The round now counts the budgets of clk from flat timing's reference arrival (commit 37a826a); in signoff_run18 it took offsets of -2.5 ps (max) and -3.3 ps (min) from it, and flat timing at 960 MHz passed there (setup +10.99 ps, hold +7.34 ps), as at 920 MHz (+22.08 ps, +7.34 ps). So the pending row flat_timing is closed. In signoff_run26 flat timing passes at 960 MHz (+12.56 ps, offsets -2.5 ps and -6.3 ps) on a top that sign-off passes; release 1.0 still ships with its -8.74 ps.
- The hold margin of the top (45 ps at every endpoint) is unchanged and has not been set from the new tree's measured loss: signoff_run18's top has 9,788 hold buffers routed (8,672 at its tree stage) and hold +22.2 ps at sign-off, and each slice 1,071.
- The top's tree stage now repeats (runs/clock_trees_fifth.rst: two builds from one placed database wrote the same database once its last mirroring was taken out, commit 1ffa5ec), and the slice rebuilt with the same figures on one machine (signoff_run13 to signoff_run15), though not across machines (above). Two builds of the top from the same placed inputs through routing have not been made, so the routed top's repeatability is not shown; signoff_run15's global placement differed from signoff_run14's in a part that the comparisons do not read (runs/signoff_run15.rst, "Repeatability").
- The views against flat timing, by slice pin group: in signoff_run26 the views read from 24.3 ps less to 11.4 ps more setup slack than flat timing (the most at the scan inputs, whose checks the 960 MHz round raises to flat timing's), and from 24.3 ps less to 3.9 ps more hold slack (the most at u_slice2's replay_starved, which has 205 ps of hold slack); in signoff_run18, setup 0.6 to 11.8 ps pessimistic at every group and hold up to 3.25 ps optimistic at the outputs. The optimism left is small but not zero. Flat timing's worst hold (+9.42 ps at FF) lies inside a slice, where the top's sign-off with the views does not look, so it reads +17.2 ps. The FF views' output arcs carry the earliest paths, so setup at FF through a block's outputs reads too much slack by up to the spread of its paths (90 ps at the slice's idle); setup is judged at SS. The top's hand-off views have not been compared with flat timing.
- The long-wire repeater (6427b87, limited in a6b169e) ran in signoff_run16's round but found no wire to repeat there; where it did repeat, by hand, the rule of a6b169e was needed to keep it from costing more than it gained (runs/eco_view_corrections.rst).
- Before signoff_run18 the views were optimistic by 7 to 40 ps on slice inputs and pessimistic by 25 to 62 ps on outputs in setup against flat timing (signoff_run15, signoff_run16; runs/view_flat_difference.rst, runs/eco_view_corrections.rst), and read 15 to 30 ps more hold slack at the outputs; the input checks now carry the derates (154ea04, 4935522) and the output arcs the block's own latest or earliest paths (c6a6280). Sign-off of the top rests on the views, and flat timing counts the port budgets from a later register than sign-off (runs/eco_top_fourth.rst).
- The dictionary loader's beat gate enable, from s_axis_dict_tvalid, was the top's worst path from signoff_run14 to release 1.0. With each gate's balancing delay in front of its clock pin, signoff_run18's top met sign-off setup at +19.0 ps with no repair after routing, and flat timing at 920 MHz at +22.08 ps.
- The dictionary port pacing bench is not in design.json, whose bench is the main bench with its twelve runs, so sign-off's bench, gate-level simulation, coverage and mutant checks do not run it: it runs only on the RTL, in CI. Its check that s_axis_dict_tready drops after a change to run between packets starts 40 clk cycles after the write's data phase, and does not time how soon it drops.
- The bench's two mutants that no port can see are proved only by the project's own formal runs (tests/formal), which are not in CI.
- Verilator 5.046 truncates the negative start index of a part-select that Yosys writes (runs/mutants_part_select.rst); netlists for gate-level simulation need the same care.

## Using the repository

The tools are the installed OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, OpenROAD, Verilator, Python 3, and the `signoff` command, which is the project's sign-off. `make model` also needs the Debian package rumur.

| command | what it does |
|---|---|
| `make ci` | the landing checks (about 20 minutes): the bench, mutants and coverage at the top, the bench and coverage at the slice, the bench's scan_shift run at 100 MHz and at speed and the dictionary port pacing bench's three runs (scripts/bench_more.sh, beyond sign-off's twelve runs, on unoptimized builds of their own), the one-line faults of tests/hand_mutants.txt, each of which must make those runs fail (scripts/hand_mutants.sh), the reference model's self-test, the reset simulation, the slice through global placement with its floorplan and scan checks, the top's synthesis and floorplan with its outline and channel check, and sign-off's early runs of both levels |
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
