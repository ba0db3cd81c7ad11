Design review
=============

The plan was reviewed from the requirements alone, by working concrete cases through it: ordinary traffic, limits, errors and mode changes, and the area, timing, clock and power budgets. Each row below is a fault that was shown with its failing case. The plan and the specification carry the fix, and the last column names the test or run in this repository that covers it.

Severity is one of: breaks function, breaks a requirement, risks closure, minor.

.. list-table::
   :header-rows: 1
   :widths: 5 37 10 26 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A repeated code that hits was sent to the replay queue. With code X valid in slice 0 and X in lanes 0 and 1 of a beat, the second probe matched the first one in flight and waited for a fill that never came. Its result was lost and the replay place leaked until the slice hung.
     - breaks function
     - The decision is taken once the probe's own entry is known, and only a probe whose entry reads unknown can wait.
     - bench run test=repeat; both Murphi models and their R1 variants (make model)
   * - R2
     - A probe that met its own cycle's fill missed the wake-up. A probe of X read the old word at the edge at which X's fill was written, entered the replay queue on the freed entry and was never made ready.
     - breaks function
     - The fills of edges 3 and 4 are forwarded into the decision, and a probe that enters the queue at the edge of the fill it waits for enters as ready.
     - bench run test=fill_timing; both Murphi models and their R2 variants
   * - R3
     - A miss had nowhere to go with every miss entry busy. After a load, slice-spread new codes fill the eight entries by edge 10, and the probe of edge 11 has neither an entry nor a replay tag.
     - breaks function
     - Such a probe waits in the replay queue for the next fill of its slice.
     - bench run test=miss_flood; both Murphi models at one and two miss entries and their R3 variants
   * - R4
     - The hit latency passed 10 cycles in ordinary traffic. Back-to-back beats that each sent two or more lanes to one slice added a cycle a beat, and replays issued first pushed a queued hit to edge 12 or 13.
     - breaks a requirement
     - The registered tready is held low for k - 1 cycles after a beat with k lanes for one slice, and accepted probes issue ahead of replays.
     - bench figure hit_latency_cycles in test=workload, and test=streams
   * - R5
     - A full bucket gave a false absent. With one bucket of eight slots a value, 2,048 build values leave about 285 without a slot (about 8 at 1,024), and every probe of such a value gets match 0.
     - breaks function
     - Two candidate buckets a value, an overflow mark on the first, and the second asked only when the first is marked. The host must check every placement, and the specification gives the failure rates of random dictionaries from the reference model's placement check.
     - bench run test=big_dictionary; the reference model's placement check (model/check_placement.py)
   * - R6
     - Reset edges took or lost transfers. A two-flop synchronizer on hresetn held the AHB slave in reset for the master's first transfer, so that write was lost. On rst_n assertion a registered tready was still high at the edge that reset the logic, so a beat was taken and dropped.
     - breaks a requirement
     - hresetn is used directly as a synchronous reset. Every clk-domain tready and tvalid is gated by the reset synchronizer's asynchronously asserted output.
     - bench runs test=reset_clk and test=reset_hclk (the four-state reset simulation is not written yet)
   * - R7
     - Load and run could corrupt tables or hang. The idle test ignored the loader, so a change to run in mid-packet dropped tready mid-packet and a beat in the loader was written after the change. A continuous probe stream kept a change to load waiting for ever.
     - breaks function
     - A requested change drops the old mode's tready at once, except within a packet (S1 below). Idle includes the loader and the load bus.
     - bench run test=mode
   * - R8
     - The skew budget left out OCV. Two sinks that share only the root spread by about 50 ps from the 5% derate at 500 ps of insertion, so sinks planned within 40 ps of the mean gave 130 ps.
     - breaks a requirement
     - Skew is the latest late arrival less the earliest early arrival. The nominal spread is planned as 50 ps (25 in a slice, 10 between slice pins, 15 for the top's own sinks), and insertion as 480 ps nominal, 504 ps late.
     - runs slice_route_final (slice alone 314.1 ps and 71.0 ps at SS) and top_route_first (top's own sinks 582.5 ps and 147.0 ps after the tree); over every level of the routed top, scripts/clock_tree_figures.py gave 612.6 ps and 183.4 ps (run top_eco_trial) and gives 533.3 ps and 128.9 ps after the rebuilt trees (runs clock_trees_second and top_route_third), and 549.0 ps and 161.6 ps in the whole run signoff_run12, whose top's sign-off also fails the port skew of clk (64.7 ps against 54.3 ps): skew not met, with a nominal spread of 69.3 ps (top_route_third) against the 38 ps that P2 allows
   * - R9
     - Macro input hold at FF failed even with a 40 ps macro clock advance. A flop's clock-to-output of 42 to 50 ps at FF against 50 ps of hold plus 8 ps of uncertainty, with 24 ps of OCV on split branches, leaves -12 to -20 ps.
     - risks closure
     - Macros are clocked with their flops, with no advance, and the macro channels keep rows for about one delay cell a flop-fed macro input.
     - runs slice_route_final (hold at FF +7.2 ps at sign-off, 1,252 hold cells of which 117 before macro inputs) and top_cts_trial (1,704 hold cells); the routed top has 2,019 hold cells, one before a macro input, and missed hold at FF by up to 13.4 ps on 60 endpoints at sign-off (run top_signoff_first); rebuilt with repair in the sign-off modes it meets hold at every corner with 2,584 hold cells, 3 before macro inputs, and flat timing gives +0.62 ps at FF (run top_route_third); in the whole run signoff_run12, with a 45 ps hold margin at the top, hold at FF is +6.9 ps in the slice and +10.9 ps at the top at sign-off and +7.35 ps in flat timing, with 61 of the top's 10,505 hold cells before macro inputs
   * - R10
     - Sign-off adds the requirements' macro powers to the power that the macros' Liberty gives (about 2.5 mW a clock pin at 920 MHz), so the drop is computed with more macro power than the requirements state.
     - minor
     - The requirements' figures stand and the drop is computed on the high side. The register file's write clock is gated.
     - sign-off's ir check, with the macro power of the table below: the slice drops 0.442% (run slice_route_second) and passes again in slice_route_third; the top, which counts 3 mW for each 256x256 macro and each slice at its own run's power (15.5 mW), drops 0.992% (VDD) and 0.889% (VSS) on the routed top of top_route_third and 0.358% and 0.383% on the grid of top_ir_grid before routing; routed in signoff_run12, that grid drops 0.52% and 0.44%, and the slice 0.437% and 0.41%
   * - R11
     - The die did not fit its own floorplan. Four slices of 96 um with 12 um channels need 420 um of a 415 um die, and the macro row left only 5 um under it.
     - minor
     - The die is planned at about 418 x 214 um with 10 um channels and edge margins, and the clk pin sits beside the macro row.
     - the floorplan check in CI (scripts/floorplan_figures.py on the placed slice and the floorplanned top: outline ratio, channels, utilization)
   * - R12
     - The 7.8 um band between the lookup macros and the slices could not carry the buses that run along the die. A slice closes M1 to M6 and a macro M1 to M4, so the return bus to four slices, the dictionary write data and the result paths had only that band and M6 over the macros, and global routing of the top overflowed by 16,154 units.
     - major
     - The band is 38 um, and the die is lengthened to 446.7 x 235.2 um (1.90:1) with the slice row centred. Found by the first routing of the top, not by the review.
     - runs top_route_first and top_floorplan_ratio (0 overflow at placement), the top's global route in top_route_second, and the outline check in CI
   * - P1
     - The top's limits gave a macro power for the 256x128 and 64x64 macros, which stand only inside the hardened slice, so sign-off's power and IR checks stopped at the top and its drop was never judged.
     - breaks a requirement
     - The top's limits name only the 256x256 macro, and each slice counts at its own run's power, which holds its macros. Found after the first full pass.
     - sign-off's power and ir checks of the top: both pass on the routed top of run top_route_third (IR 0.992% VDD and 0.889% VSS on that grid, 0.358% and 0.383% on the grid of run top_ir_grid)
   * - P2
     - The skew budget took the OCV spread as 50 ps. The routed top measured an early arrival of 0.87 of the late one and 612.6 ps of insertion, so OCV alone spread the sinks by about 77 ps and skew came to 183.4 ps.
     - breaks a requirement
     - Skew is about 0.13 of the latest insertion plus 0.87 of the nominal spread, so the trees are planned from measured stage delays: a 210 ps trunk and 285 ps in the slice, with the spread under 38 ps at a latest sink near 515 ps. Found after the first full pass.
     - scripts/clock_tree_figures.py over every level at SS in func: insertion 533.3 ps and skew 128.9 ps over every level of the routed top, against 612.6 ps and 183.4 ps before; skew not met (runs clock_trees_second and top_route_third)
   * - S1
     - A change from load to run written after three beats of a ten-beat packet dropped s_axis_dict_tready at once, while the change waited for the packet's tlast. That beat could no longer be taken, so both streams stayed blocked.
     - breaks function
     - Within a packet, s_axis_dict_tready stays up until the tlast beat is taken, and only then drops.
     - bench run test=mode
   * - S2
     - A hit read a translation word at the edge at which a fill of a neighbouring code wrote it. Rule 1 replaced the read data only for the same code, so the probe used the register file's output, which is undefined for a word written at the same edge.
     - breaks function
     - When a fill and a read meet on one word at one edge, all four entries are taken from the fill's copy of the word, and every pending miss entry keeps its word up to date. The register file's model returns unknown data for such a read.
     - bench run test=fill_timing; the Murphi pipeline model's forward variants
   * - S3
     - Stopping probes for every ready replay kept the miss rate below one a cycle. With four new missing codes a beat, fills arrive one a cycle from about edge 16, each makes a replay ready, and tready stays low until all 68 are done, which gives about 0.8 misses a cycle.
     - breaks a requirement
     - tready is held low only while replay credits run short or a ready replay has waited eight cycles, and each slice has 16 replay places.
     - bench figure misses_per_cycle in test=workload
   * - S4
     - The run or load mode after a reset of one domain alone was undefined. After hresetn alone the control register read load while the engine ran, and a later write of load sent no request.
     - breaks function
     - The mode is held only in the clk domain and reset to load by rst_n alone. Every CONTROL write is sent, and CONTROL reads return the mode in effect.
     - bench runs test=reset_clk, test=reset_hclk and test=registers

Macro power in the IR check
---------------------------

Sign-off adds each level's limit to the power that the macro's Liberty gives for the workload (R10). A slice is
counted at the top at the power of its own sign-off run, which holds its own macros.

.. list-table::
   :header-rows: 1

   * - level
     - macro
     - count
     - added by the limits
   * - dje_slice
     - fakeram_256x128
     - 2
     - 2 mW each
   * - dje_slice
     - fakeregfile_64x64
     - 1
     - 1 mW
   * - malaga_dje
     - fakeram7_256x256
     - 5
     - 3 mW each
   * - malaga_dje
     - dje_slice
     - 4
     - none; 15.5 mW each from the slice's run (slice_route_third)
