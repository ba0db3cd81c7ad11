Malaga-DJE specification
========================

Malaga-DJE is the dictionary-translated join engine of a columnar analytics accelerator. It translates probe-side dictionary codes into build-side payload indices for a hash join. Probe beats of four codes enter on the west edge, a dispatcher sends each code to one of four identical translation slices by its low two bits, and the results leave on the east edge. A slice answers a code from its translation table when the code has been translated before. Otherwise it hashes the code's 16-byte value and asks the shared lookup unit at the top for the matching build value, then fills its table. The block is closed in ASAP7 at 920 MHz (1086.9 ps) and then raised to 960 MHz (1041.7 ps) by timing ECO on the routed database.

What is seen at the ports and registers is given in *Malaga-DJE interface*. This document gives the structure, the sizes, the floorplan, the clocking and the power grid, and derives the main figures.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
   * - top
     - malaga_dje
     - 1
   * - partition
     - dje_slice
     - u_slice0 to u_slice3

The slice is hardened once and placed four times in the same orientation, so its pins sit at the same offsets in every copy and the top decodes everything addressed to one slice.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - function
   * - top
     - dje_probe_in, dje_dispatch
     - registered probe port; four slice queues of eight lanes that take up to four lanes a cycle and give one code a cycle to each slice; the admission rule
   * - top
     - dje_lookup
     - two request places a slice, round-robin grant, bucket read, eight-way tag compare, value bank read, return register broadcast to every slice
   * - top
     - dje_merge
     - result lanes of the four slices into one output beat a cycle, eight-beat output FIFO with credits
   * - top
     - dje_dict_load
     - dictionary beats into the five lookup macros and, over the shared 128-bit load bus, into the slices' tables
   * - top
     - dje_regs, dje_cdc
     - AHB-Lite slave and registers in hclk; control to clk and snapshots to hclk over one request and acknowledge crossing
   * - slice
     - dje_issue
     - one operation a cycle, a new probe or a replay; translation read; the issue decision
   * - slice
     - dje_hit
     - entry select, build table read, result register
   * - slice
     - dje_miss, dje_hash
     - miss entries: value store read, CRC-32C, lookup requests, full compare on return, fill
   * - slice
     - dje_replay
     - 16 replay places with their tags and ready bits, round-robin replay issue, credits
   * - both
     - dje_clock_gate, dje_sync, dje_reset_sync
     - ICG with test enable, two-flop synchronizer, reset synchronizer

Memories
--------

Every macro sits behind a wrapper (dje_sram_64x64_2p, dje_sram_256x128, dje_sram_256x256). The kit ships no usable simulation model of the register file, so the project has its own models of all three macros in models/, with the pins of the kit's LEF. Their timing comes from typical-only Liberty, so every figure that depends on it is an estimate.

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - size (um)
   * - translation table
     - fakeregfile_64x64
     - 1 a slice
     - 8.36 x 28.0
   * - build table
     - fakeram_256x128
     - 1 a slice
     - 16.72 x 84.0
   * - value store
     - fakeram_256x128
     - 1 a slice
     - 16.72 x 84.0
   * - bucket table
     - fakeram7_256x256
     - 1
     - 33.25 x 84.0
   * - candidate values
     - fakeram7_256x256
     - 4
     - 33.25 x 84.0

That is 12 macros in the slices and 5 at the top. The macros of one slice take 3,043 um2 and the top's five take 13,965 um2.

Hit pipeline and latency
------------------------

A hit takes seven edges from its beat's acceptance to its transfer, as the table of *Malaga-DJE interface*, "Slice pipeline", shows. The lanes of one beat that go to one slice issue one a cycle, so the j-th of them leaves at edge 7 + j - 1, which is edge 10 for the fourth. The registered s_axis_probe_tready holds for k - 1 cycles after a beat with k lanes for one slice, and it opens only when no slice queue holds more than one lane (two in the first cycle after a hold), so a new beat's lanes never queue behind earlier ones. It also opens only when, in the cycle before, m_axis_result_tready was high, the output FIFO was empty and the queues were free to send, so no earlier result stands in the output path. A new probe always issues ahead of a replay and fills use the register file's own write port, so nothing inside the slice delays a hit. The largest hit latency is therefore 10 cycles when m_axis_result_tready is high at every edge from the beat's acceptance through the transfer. The registered admission sees m_axis_result_tready only up to the edge before the acceptance, so the condition starts at the acceptance edge.

The path from the translation read to the build table address (edge 3 to edge 4) is one cycle on purpose. At SS it holds the register file's clock-to-output of 218 ps (240 ps with the 10% derate on typical-only views), the 4:1 entry select, the fill forward, the compare against the pending miss entries and 55 ps of address setup, in 1041.7 ps less 30 ps of uncertainty. The top's two long hops, edges 1 to 2 and 5 to 6, cross up to 350 um of the spine.

Miss path and throughput
------------------------

A miss opens an entry at edge 4, reads the value store in the same cycle as a hit would read the build table, registers the value, hashes it and sends its request when the slice holds one of its two request credits. The lookup unit takes one request a cycle over the four slices, reads the bucket, compares the tags, reads the value bank and returns the result to every slice. The slice compares the value and writes the fill. With the lookup unit free, the request leaves the slice at edge 7, its return reaches the slice's return register at edge 16 and the fill is written at edge 18, 14 cycles after the opening decision. A second lookup of the same miss is sent two edges after the return, so every lookup after the first adds 11 cycles. The waiting probe is ready at the fill edge and, with the slice's input register empty, is transferred five edges later, at edge 12 + 11n for n lookups.

An entry freed by its fill can be opened again at the next edge, so one miss entry resolves one miss in 15 cycles, and with MISS_ENTRIES = 12 one slice could resolve 0.8 misses a cycle. Each of a slice's two request credits can be used at most once every four cycles, which holds a slice to 0.5 lookups a cycle. Four slices therefore ask for up to 2 lookups a cycle, more than the one that the lookup unit takes, so the lookup unit stays busy and the block resolves one miss a cycle as long as misses keep coming. That needs the miss entries to be opened again soon after their fills. Each slice has 16 replay places, so after its 12 entries are busy it still has room for four probes that wait for the next fill (rule 5), and those issue as soon as a fill frees an entry. The admission rule holds new beats back for a ready replay only after the replay has waited eight cycles, because stopping for every ready replay would leave the lookup unit idle while the queues drain.

Protocol models
---------------

The miss, replay and lookup rules of *Malaga-DJE interface* ("Translation of a probe" to "Dispatcher admission") are model-checked with Rumur, a Murphi model checker, in two models under model/murphi/. The slice pipeline model follows one slice edge by edge, with its tables and only the stalls and forwards that the interface states. The slice and lookup message model follows the miss entries, the request places at the top, the lookup pipeline and the returns, with every step taken in any order. You run both with `make model`, which needs the Debian package rumur and takes about two and a half minutes with four threads. It builds every model at each of its sizes and every faulty variant, and it fails when a correct model finds an error or a faulty variant does not stop on the property that it is meant to break. The verifiers, their outputs and the error traces are left in build/murphi/.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 54 15 15

   * - group
     - property
     - pipeline
     - message
   * - ownership
     - A code has at most one pending miss entry in its slice.
     - yes
     - yes
   * - ownership
     - A waiting place that is not ready is tagged with a pending entry that holds its code, or with "any" while some entry of its slice is pending.
     - yes
     - yes
   * - ownership
     - A miss entry has one lookup outstanding while it waits for a return, and none otherwise. A return for an entry that is not waiting is an error.
     -
     - yes
   * - data
     - Every result equals the translation of its code, and the translation table always holds exactly the translations made so far, so no fill writes a neighbour's entry back.
     - yes
     - yes
   * - data
     - A miss entry opens with a copy of its word that equals the table, and a second fill of a code is an error.
     - yes
     - yes
   * - data
     - A forwarded word equals the table after the fill, and no decision uses the register file's output for a word written at its read edge.
     - yes
     -
   * - order
     - Replay credits plus the probes that a slice holds equal its replay places, so no result is lost or given twice. Request credits plus queued requests equal the request places. A credit underflow is an error.
     - yes
     - yes
   * - progress
     - Every accepted probe gets its result.
     - counter
     - liveness

The pipeline model checks progress with a counter. One accepted probe, chosen freely by the checker, is watched, and it must get its result within 16 edges of entering the slice's input register. The longest wait that the model reaches is 12 edges with one miss entry and two replay places, and 14 with three places. These are edges of the model, whose fills come much sooner than the slice's, so they give no latency of the slice. The message model uses Rumur's liveness check, which requires that from every reachable state all waiting probes can still get their results, together with its deadlock check. Under fair scheduling of the lookup returns and of the arrivals, this gives that every waiting probe gets its result.

Sizes
~~~~~

The smallest size at which requests collide is two codes in one translation word with one or two miss entries. Both models are run at that size and a little above it.

.. list-table::
   :header-rows: 1
   :widths: 18 52 15 15

   * - model
     - size
     - states
     - time
   * - pipeline
     - 2 codes, 1 miss entry, 2 replay places
     - 6,193
     - under 1 s
   * - pipeline
     - 2 codes, 1 miss entry, 3 replay places
     - 37,350
     - under 1 s
   * - pipeline
     - 2 codes, 2 miss entries, 2 replay places
     - 5,303
     - under 1 s
   * - pipeline
     - 2 codes, 2 miss entries, 3 replay places
     - 26,512
     - under 1 s
   * - pipeline
     - 3 codes, 2 miss entries, 3 replay places
     - 565,099
     - 5 s
   * - message
     - 1 slice, 1 or 2 miss entries, 2 or 3 replay places, 2 request places
     - up to 11,826
     - under 1 s
   * - message
     - 1 slice, 2 miss entries, 2 replay places, 1 request place
     - 1,643
     - under 1 s
   * - message
     - 2 slices, 1 miss entry, 2 replay places, 2 request places
     - 4,411,951
     - 88 s

With two codes and two miss entries rule 5 cannot be reached, because every code that misses has its own entry. The run with three codes covers rule 5 at two entries. The single request place of one run makes a miss entry wait for a place, which two places never do with two entries. Two slices with two miss entries took 550 s, past the five-minute limit, so that size is not run.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline model has one slice and one translation word. It leaves out the value store read, the hash, the requests and the lookup unit. A pending entry instead fills at any edge from the one after its opening decision to three edges later, with at most one fill an edge, so the fill can meet every stage of a probe of either code. The dispatcher and the slice queue are replaced by at most one new probe an edge at the input register, taken only with a free replay credit. The model has as many credits as replay places, because the four-lane margin of the admission rule has no meaning with one probe an edge. New probes also stop while a ready replay has gone two edges without issuing, which stands for the admission rule's eight cycles. The build table read, the result register, the output FIFO and replay_enable are left out, so a result is checked at its decision.

The message model has no clock. The read of the translation word and the decision are separate steps, and fills that land between them are forwarded into the decision, which stands for the fills of edges 3 and 4. The rules that depend on two events at one edge ("enters as ready" and the reuse of an entry from the edge after its fill) are therefore checked only in the pipeline model. Buckets, tags and values are not modelled. A lookup instead finds one of a match (with one of two build codes), a tag collision with the same tag above, a mismatch or no matching tag, with or without the first bucket's overflow mark. At most one tag collision is found in each bucket, which reaches every return path. The two slices of the larger run start from the same translation entries.

Neither model carries row IDs. Results are counted through the replay credits, and the order of results is free as the interface states.

Rules decided in the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface leaves these points open. The models take them as follows, and the slice must do the same.

- A probe that waits on "any" (rule 5) and decides at an edge at which a fill of its slice is written enters the replay queue as ready. With every entry busy, the entry freed at that edge cannot be opened until the next one, so a probe that entered not ready would wait for a fill that may never come. The pipeline model hangs in that case when the rule is removed.
- The word copy of a miss entry opened at edge N holds the decision's word (from the table, or from the fill's word when a fill met the read at edge 3) with the fill written at edge N merged in. Without that merge the entry's own fill later writes the neighbour's entry back to unknown.
- A replay keeps its place from its issue to its decision, and that place cannot issue again in between. Its ready bit is cleared at issue, and a fill during that time does not set it, because the decision reads the fill itself.
- The round-robin pointer of the replay queue moves to the place after the one that issued, and the search starts there.
- A request place at the top is freed when the lookup unit takes the request, not when its lookup returns.

The models also showed two facts that the rules imply. With the fills of edges 3 and 4 forwarded, rule 3 never meets the fill of its own entry at its decision edge, so "enters as ready" matters only for rule 5. Opening an entry at the edge at which its fill frees it breaks no property of the models, so the rule that an entry is reusable from the next edge protects the entry's registers rather than the protocol.

Faulty variants
~~~~~~~~~~~~~~~

Each model has constants that put back one faulty rule, and `make model` counts such a run as passed only when it stops on the property given. R1 to R3 are the faults of the design review, and the directed tests tests/cases/proto_r1.txt to proto_r3.txt are written from their traces.

.. list-table::
   :header-rows: 1
   :widths: 10 44 46

   * - fault
     - rule put back
     - property that fails
   * - R1
     - A probe whose code matches a probe in flight waits without looking at its own entry.
     - Tag check in both models. With the tag check off, the message model deadlocks, and with three places and no deadlock check its liveness fails.
   * - R2
     - The fill written at the decision edge is not forwarded, and its probe does not enter as ready.
     - Tag check in the pipeline model, or the progress counter with the tag check off. The message model opens a second miss of the code and stops on its second fill.
   * - R3
     - There is no rule 5.
     - "probe with every miss entry busy has no rule" in both models, with one entry and with two entries and three codes.

Every other property also has a variant that breaks it, among them the edge-3 forward left out, the new entry's copy without the fill of its edge, tracked words not updated, the code compare made on the word alone, the entry opened at edge 3 missed by rule 3, an entry that is asking again missed by rule 3, a replay that keeps its place after its result, and credits taken or returned at the wrong time. In all, `make model` makes 42 runs.

Figures measured by the testbench
---------------------------------

The workload run of the testbench prints three figures that the specification's goals read.

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - figure
     - goal
     - how it is measured
   * - spread_hits_per_cycle
     - at least 4.0
     - result lanes transferred a cycle over 256 consecutive cycles of a steady stream of beats with four valid lanes, one for each slice, every code valid, s_axis_probe_tvalid and m_axis_result_tready held high, starting 32 cycles after the first result
   * - misses_per_cycle
     - at least 1.0
     - the FILL_COUNT difference over the CYCLE_COUNT difference of two snapshots read over AHB, while beats of four distinct unknown codes (one a slice) whose values lie in their first bucket with no tag collision keep the lookup unit busy, from after the first 128 fills to before the last 128
   * - hit_latency_cycles
     - at most 10
     - the largest count of clk edges from the edge that accepts a beat to the edge that transfers a result of one of its lanes, over every probe whose code was valid or absent when loaded, with m_axis_result_tready high, over beats of four lanes for one slice back to back, two-lane beats, spread beats and a fill landing in a full-rate hit stream

Floorplan
---------

The die is a rectangle of about 2:1 with its long side east-west. The four slices stand in a row along the north half, u_slice0 to u_slice3 from west to east, with channels of 10 um (12 um at most). The top's spine runs along the south half under the slices. The lookup unit and its five macros are at the spine's centre, the dispatcher at its west end beside the probe pins, and the merge and output FIFO at its east end beside the result pins. The dictionary loader and the AHB-Lite registers sit by the south edge.

Slice outline
~~~~~~~~~~~~~

The slice outline is computed from its synthesized netlist, so that standard cells take 52% of the area that the macros and their halos leave free. The plan's first estimate was 96 x 116 um for 21,000 cells of about 0.13 um2. The slice synthesizes smaller than that estimate even with MISS_ENTRIES at 12, the top of its range (run slice_place_e12), and its outline is 86.4 x 104.8 um. Of its 9,051 um2, the three macros take 3,043 um2 and the placed cells 2,899 um2 with taps and repair buffers. That is 49.2% of the core less the macros, as the placement report counts it, or 51.3% of the core less the macros and their 1 um halos, as the floorplan figures script counts it.

The two 256x128 macros stand against the slice's west and east edges with their pins facing the centre (the build table mirrored, MY, on the west, the value store in R0 on the east), and the register file stands at the north edge left of the centre, above the issue logic and facing the build table. A band of low placement density in front of each macro's pins keeps room for the hold buffers of the macro inputs. Every slice pin is on the south edge, facing the spine, on M3 and M5, grouped by interface from west to east: probe and credits, result, request, return, load bus, status, scan.

Die
~~~

The die follows from the slice and from the routing of the spine. Four slices of 86.4 um with three channels of 10.4 um take 370.1 um, and the slice height of 104.8 um with a spine of 126 um gives a die height of 235.2 um. The spine holds the five 84 um tall macros 38 um below the slices. That band carries every bus that runs along the die (the return bus to four slices, the dictionary write data and the result paths), because a slice closes M1 to M6 and a macro M1 to M4, and the top's only other layer, M7, runs north-south. Bands of 26 and 32 um left global routing overflowed at the centre of the die, and 38 um routed (run top_floorplan_ratio). The die is lengthened to 446.7 um, a ratio of 1.90, with the slice row centred, so that the spine's west and east ends have room beside the end slices for the dispatcher and the merge. The value banks are placed in facing pairs (N and FN), so that each pair shares one logic channel, with the bucket macro between the pairs. The clk pin sits on the south edge beside the macro row, not under it.

Every macro input that a flop drives needs about 50 ps of hold at FF, so the macro channels keep rows for about one delay cell a flop-fed macro input, some 3,000 in the block.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - interface
     - signal pins
   * - west
     - probe
     - 290
   * - east
     - results
     - 290
   * - south
     - dictionary load
     - 275
   * - south
     - AHB-Lite, with hclk and hresetn
     - 88
   * - south
     - clk, rst_n, scan_en, test_mode, scan_in, scan_out
     - 20
   * - slice south
     - probe 41, result 49, credits and status 5, request 35, credit 1, return 393, load bus 139, scan 10, clock and reset 2
     - 675

Routing layers
~~~~~~~~~~~~~~

Slices route to M6 and the top to M7. The top crosses the slices only on M7. M8 and M9 carry power.

Clocks
------

clk is the memory fabric clock, a tenth of the HBM3E pin rate: 920 MHz for the 9.2 Gb/s bin and 960 MHz for the 9.6 Gb/s bin. hclk is the 400 MHz control clock, asynchronous to clk. In scan shift every clock runs at 100 MHz.

The clk pin sits in the macro channel east of value bank 1, 22 um west of the die's middle on the south edge. A top-level trunk runs from it up the channel and along the band over the lookup macros to each slice's clock pin, and the top's register tree starts beside it. Macros are clocked with their flops, with no advance.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Insertion delay is the late arrival at SS, from the clk pin to every flop and macro clock pin, and must be at most 595 ps. Skew, over every flop and macro of every level, is the latest late arrival less the earliest early arrival, and must be at most 100 ps. The routed top measured an early arrival of about 0.87 of the late one, so skew is about 0.13 of the latest insertion plus 0.87 of the nominal spread of late arrivals. At a latest insertion L the spread must therefore stay under (100 - 0.13 L) / 0.87 ps: 42 ps at 450 ps, 38 ps at 515 ps and 26 ps at 595 ps.

The split below follows from measured stage delays at SS (run clock_trees_second). A BUFx16f that drives one trunk leg of 100 um takes 40 to 50 ps, the clk pin's own stage 32 ps, and a BUFx16f that drives a slice's pin alone 30 ps. The farthest slice pin is 295 um of trunk from the clk pin, so the trunk is planned at 210 ps with the four slice pins within 1 ps. Inside the slice, the tree builder's own trees below each of the 93 clock gates, and the delay buffers that it then put on the ungated branch, gave nine or ten levels of BUFx12 and clock gates at 25 to 46 ps each and about 285 ps of mean late latency at the pin slew that the trunk delivers (25 ps); the slice's routed spread measured 35 to 36.5 ps, so that tree was the binding part of the plan. The slice's tree now has the clock gates at its leaves (run clock_trees_fourth): clk in, four levels of BUFx12 and a gate or a leaf buffer, about 235 ps of mean late latency and 28.5 ps of routed spread (19.3 ps from 2% to 98% of the sinks) at the slice's own pin slew. That puts the latest sink of every level near 460 ps and leaves about 45 ps for the nominal spread: about 20 ps inside a slice with its macros, 5 ps between the slice pins, and the top's own sinks within the slices' spread.

Inside the slice every clock gate is copied, one copy for each part of at most 16 flops within 12 um, and each copy is sized for its flops (ICGx1 to ICGx5), so that a gate drives its flops without a tree below it. Only clk gets a tree, with the gates' clock pins among its sinks; the builder clusters them by eight within 20 um. The slice's clock is routed on M4 to M6, and the tree is estimated by direction on M5 and M6's resistance and capacitance, so that the routed arrivals follow the estimate group by group (2.7 ps of standard deviation over 748 groups, against 5.5 ps over 485 in the earlier tree). The macros' clock pins are taken off the tree before it is built and hung on the register tree afterwards, each behind its own buffer fed from the nearest leaf buffer's input, because the tree builder otherwise puts every macro on a tree of its own that arrives well before the flops. Groups of flops that arrive early (a leaf buffer's, a clock gate's or a macro buffer's) are then delayed by BUFx2 cells in front of their driver toward the 90th percentile of all sinks, and the scan chains are restrung so that neighbours share a clock net (run slice_cts_scan_reorder).

The slice's views are written with its clock pin at the trunk's slew, and its mean late latency is written beside them. The top builds its tree the same way, with three additions. Its clock gates are copied into parts of at most 16 flops within 15 um, each sized for its flops (in release 1.0, one copy for each part of at most 50 um, because one deep gate branch otherwise set the latency of the whole tree, run top_cts_trial). Every clock net of the top is estimated with the resistance and capacitance of M6 and M7, by direction. The router holds the clock nets that drive clock buffers, the trunk and the branches, to M6 and M7, and routes the nets from the last clock cells to the registers, clock gates and macro clock pins like signal nets, mostly on M2 and M3 (run signoff_run18). The four slice pins are driven by the trunk described above. The register tree's first stage is lengthened until the top's mean late arrival matches that of the slices' flops, which is the slice pin's arrival plus the slice's mean late latency. The early groups of the top are delayed toward the 98th percentile by BUFx6f cells, next to their sinks for a leaf buffer's group and in front of the gate's clock pin for a clock gate's, so that a gate's enable keeps the time that its flops wait.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - 920 MHz
     - 960 MHz
   * - period
     - 1086.9 ps
     - 1041.7 ps
   * - setup and hold uncertainty
     - 30 ps, 8 ps
     - 30 ps, 8 ps
   * - probe input delay, 40%
     - 434.8 ps
     - 416.7 ps
   * - result output delay, 45%
     - 489.1 ps
     - 468.8 ps
   * - dictionary input delay, 55%
     - 597.8 ps
     - 572.9 ps
   * - AHB-Lite input and output delay, 50% of hclk
     - 1250 ps
     - 1250 ps

Derates are 5% early and late on cells and nets, and 10% on the macros, whose views are typical only. Port budgets count from the mean clock arrival at the port registers.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The top registers every slice interface at its spine. A slice input is launched by a top flop and crosses up to 350 um of spine, and a slice output is captured by a top flop after the same distance. At SS the top's side is about 60 ps of clock-to-output and about 200 ps of repeated M5 and M6 wire for 350 um. Each crossing therefore gives 40% of the period (434.8 ps at 920 MHz) to the top and leaves the slice 60% less the setup uncertainty. The slice registers its inputs and drives its outputs from flops beside its south edge, so it needs well under 200 ps of that. The early budget of an input is 1% of the period. The shares stay fixed when the period changes.

Power grid
----------

The slice has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6 and M5 straps over its macros. The top has M1 and M2 rails with M5 and M6 straps in its own rows, M7 straps that join the slices' M6 pins, and an M8 and M9 mesh with its supply pins on M9.

The static drop limit of 3% a rail is shared as 1% inside a slice and 2% at the top, because the drops of the levels add. Sign-off computes the drop from the workload's power, with each macro's figure added to what its Liberty gives: 3 mW a 256x256, 2 mW a 256x128 and 1 mW a 64x64 at full access. The Liberty part is about 2.5 mW a clock pin at 920 MHz, so the drop is computed on the high side. The register file's write clock is gated by fills and loads.

.. list-table::
   :header-rows: 1

   * - level
     - macro power added
     - drop limit
   * - dje_slice
     - 2 x 2 mW + 1 mW = 5 mW
     - 1%
   * - malaga_dje
     - 5 x 3 mW = 15 mW, with the four slices
     - 2%

Test
----

The modes are func and shift. In shift, scan_en and test_mode are high and every clock runs at 100 MHz. Every flop except the four of the two reset synchronizers is a scan flop, and register banks with an enable use dje_clock_gate, an ICG whose test enable comes from scan_en. The slice has four chains and the top eight, strung as *Malaga-DJE interface*, "Clocks and resets", gives. Chains stay within one clock domain and never end on a synchronizer's first stage.

Size
----

The estimates were about 21,000 cells a slice and about 15,000 of the top's own, about 36,000 unique and about 99,000 placed. MISS_ENTRIES moves the slice's size most, and it is set to 12, the value in the accepted range of 4 to 12 that comes nearest the estimate.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - placed logic cells
     - tap cells
   * - dje_slice, MISS_ENTRIES = 12
     - 21,000
     - 16,399
     - 1,359
   * - malaga_dje, own logic
     - 15,000
     - 26,534
     - 7,468
   * - all levels
     - 99,000
     - 92,130
     - 12,904

No logic was added or removed to reach a size.

Cells by unit
~~~~~~~~~~~~~

The tables below give the standard cells, flops and cell area of every unit of each level, made by scripts/unit_cells.py on the frozen RTL. You run it with `python3 scripts/unit_cells.py`, which takes about a minute and a half. It runs the flow's own synthesis of each level with every module kept, counts each unit with everything below it, and counts every plain flop at the area of the scan flop that replaces it after synthesis. Macros and the slices are listed but not counted. These are synthesized counts, before placement adds taps and repair buffers.

Because each unit is mapped alone, bits that only another unit leaves unread are kept, so the totals come out above the flow's flat netlists. The script fails when the total cell or flop count of a level differs from the flat netlist by more than 5%.

.. list-table::
   :header-rows: 1

   * - dje_slice unit
     - holds
     - cells
     - flops
     - area (um2)
   * - dje_miss
     - 12 miss entries of 232 bits (code, translation word, 128-bit value, CRC-32C hash), the staged value and hash, the return register with the 128-bit value and eight slot tags, the CRC-32C logic (994 cells) and the full value compare
     - 12,342
     - 3,439
     - 2,207.1
   * - dje_replay
     - 16 replay places of 50 bits (code, row, entry tag, age, state), round-robin replay issue
     - 2,467
     - 805
     - 460.3
   * - dje_hit
     - entry select from the translation word, build entry select, decision and result registers
     - 676
     - 86
     - 87.5
   * - dje_issue
     - probe input register, read register, compare of the issued code with the 12 entry codes
     - 480
     - 101
     - 78.1
   * - dje_slice own logic
     - load bus register of 139 bits, translation table write data and mask
     - 463
     - 139
     - 77.6
   * - macro wrappers, u_load_gate
     - three macros and two clock gates
     - 2
     - 0
     - 0.6
   * - total
     -
     - 16,430
     - 4,570
     - 2,911.2
   * - flat netlist of the flow
     -
     - 15,924
     - 4,449
     - 2,818.8

.. list-table::
   :header-rows: 1

   * - malaga_dje unit
     - holds
     - cells
     - flops
     - area (um2)
   * - dje_dispatch
     - four slice queues, each of eight 40-bit slots and a 40-bit head register, with four-lane steering, head select and replay credits
     - 8,885
     - 1,523
     - 1,264.0
   * - dje_lookup
     - two 34-bit request places a slice, the 256-bit bucket word in five pipeline registers, eight-way tag compare, two 128-bit value registers
     - 6,878
     - 1,986
     - 1,085.7
   * - dje_merge
     - eight-beat output FIFO of 196 bits (four lanes of 49), 192-bit output register, output credits
     - 5,942
     - 1,785
     - 990.0
   * - dje_cdc
     - six 32-bit event counters, a 196-bit holding register in clk and a 196-bit snapshot in hclk, synchronizers
     - 2,113
     - 614
     - 341.5
   * - dje_dict_load
     - 256-bit dictionary beat register, 128-bit load bus register
     - 1,601
     - 421
     - 248.7
   * - dje_regs
     - AHB-Lite slave, register decode, 32-bit read data register
     - 412
     - 33
     - 48.0
   * - dje_probe_in
     - registered probe beat, four lanes of 42 bits with valids and count
     - 366
     - 175
     - 73.5
   * - malaga_dje own logic, two dje_reset_sync
     - slice reset and idle registers, reset synchronizers
     - 42
     - 12
     - 6.7
   * - dje_sram_256x256, dje_slice
     - five macros and the four slices
     - 0
     - 0
     - 0.0
   * - total
     -
     - 26,239
     - 6,549
     - 4,058.2
   * - flat netlist of the flow
     -
     - 25,130
     - 6,548
     - 3,980.7

In the slice, the kept hierarchy holds bits 11 to 13 of the 48 translation word fields in the miss entries (144 flops), which no unit reads and the flat synthesis removes. The flat synthesis in turn carries two 4-bit place numbers (read_place in dje_issue, pointer in dje_replay) in 16 and 15 flops, so the difference is 121 flops. At the top the flops agree to one, and the 4.4% more cells come from mapping each unit alone.

The top's own logic is above the estimate of 15,000 cells mainly in three units with wide registers. The dispatcher, the lookup unit and the merge hold 5,294 of the top's 6,549 flops and 83% of its cells. The dispatcher is the largest, because its four queues are written up to four lanes a cycle, and the lane steering and head select take 7,362 cells besides its 1,523 flops.
