Malaga-DJE integration
======================

Malaga-DJE is delivered as one hard block, malaga_dje, which holds four placements of the hardened slice dje_slice beside the top's own logic and its five lookup macros. It comes in two revisions with the same RTL, outline, pins and power grid. The base revision runs clk at 920 MHz and is built from the RTL by the flow. The second revision runs clk at 960 MHz and is made by timing ECO rounds on the routed databases of the base. This guide tells you what your chip must provide around either revision. The ports, registers and transfer rules are in *Malaga-DJE interface*, and the floorplan, clocking and budgets in *Malaga-DJE specification*.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - revision
     - clk period
     - hand-off folder
     - sign-off configurations
   * - 920 MHz
     - 1086.9 ps
     - build/handoff/920mhz
     - signoff/dje_slice.toml, signoff/malaga_dje.toml
   * - 960 MHz
     - 1041.7 ps
     - build/handoff/960mhz
     - signoff/dje_slice_eco.toml, signoff/malaga_dje_eco.toml

The figures in this guide come from the sign-off run signoff_run26 (commit 4338699, one `make signoff` from an empty build folder), unless a row names another run. Its RTL, constraints and flow are those of the RTL freeze at commit c4bce68. Release 1.0 (commit 0535cd6, signoff_run15) is still the latest release of both revisions, and it carries two RTL faults that have been fixed since (see the README).

In signoff_run26 the slice gave SIGNOFF PASS at 920 MHz and at 960 MHz, and `signoff run --release` passed on both. The top's sign-off failed only the record check at both revisions, because the recorded figures date from release 1.0 (698,236 um of wire at 920 MHz against 727,320 um recorded). Every other check that applies passed, and at 960 MHz the frozen check found no change to the logic, ports, pins, pin order, outline or clock tree. A separate run with --record was started on the same databases of each revision. At 920 MHz it gave SIGNOFF PASS, with the record check writing its figures instead of comparing them, and `signoff run --release` then passed on the top with the record check against those figures. At 960 MHz the run with --record also gave SIGNOFF PASS; and `signoff run --release` then passed on the top at that revision too. Flat timing over every level passes at both revisions in both modes at SS and FF (stages flat_timing and eco_flat_timing). In mode func it reads setup +12.7 ps at SS and hold +9.4 ps at FF at 920 MHz, and +12.6 ps and +9.4 ps at 960 MHz. The design is not signed off, because the skew over every level misses its 100 ps target (123.2 ps at both revisions, see the README).

The clock figures come from scripts/clock_tree_figures.py on the parasitics of both levels of that run (stages clock_tree and eco_clock_tree) and from the top's clocks check. The hand-off folders build/handoff/920mhz and build/handoff/960mhz are that run's stages handoff_920 and handoff_960. The scan chain lengths below are those read in the same run.

The 960 MHz revision comes from the ECO round of the same run on both levels, on the routed 920 MHz databases, with the clock tree, the grid, the pins and the outline unchanged. In the slice the round made 13 threshold swaps and routed no net. At the top it made 9 threshold swaps and added one buffer (hold_split0), which feeds one load of s_axis_dict_tvalid ahead of its hold buffers on the path to the dictionary loader's beat gate. That is 10 cells touched at the top, with 3 nets routed again.

.. list-table::
   :header-rows: 1

   * - clock
     - 920 MHz revision
     - 960 MHz revision
     - notes
   * - clk
     - 920 MHz
     - 960 MHz
     - memory fabric clock, with its pin on M3 on the south edge, 200.8 um from the west edge in the channel east of value bank 1
   * - hclk
     - 400 MHz
     - 400 MHz
     - AHB-Lite clock, asynchronous to clk

Your clock tree must deliver clk to the block's pin early enough that the block's port registers see the edge together with the flops that talk to them. The external delays of the ports count from the mean arrival at those port registers, which the table below gives. Every clock pin inside the block lies within the insertion window, from the earliest early arrival to the latest late arrival. Sign-off times the block on its built tree, so the block's own skew is already inside its slack figures. All arrivals are from the clk or hclk pin at SS in mode func unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - 920 MHz (run signoff_run26)
     - 960 MHz (run signoff_run26)
   * - insertion window of clk over every level, earliest early to latest late arrival
     -
     - 320.3 to 443.5 ps
     - 320.3 to 443.5 ps
   * - late arrivals at the top's own flops and macros
     -
     - 368.9 to 436.7 ps, mean 390.9 ps
     - 368.9 to 436.7 ps, mean 390.9 ps
   * - late arrivals in the slices
     -
     - 392.7 to 443.5 ps, means 406.3 to 428.8 ps
     - 392.7 to 443.5 ps, means 406.3 to 428.8 ps
   * - insertion delay, latest late arrival
     - at most 595 ps
     - 443.5 ps
     - 443.5 ps
   * - skew, latest late less earliest early arrival
     - at most 100 ps
     - 123.2 ps, not met
     - 123.2 ps, not met
   * - mean arrival at the clk port registers, SS, TT and FF
     -
     - 364.2, 276.3 and 226.6 ps
     - 364.2, 276.3 and 226.6 ps
   * - largest distance of a clk port register from their mean, SS
     - sign-off's 54.3 ps (52.1 ps at 960 MHz)
     - 34.3 ps (u_dict_load.beat_value_bank), met
     - 34.3 ps, met
   * - mean arrival at the hclk port registers, SS, TT and FF
     -
     - 141.3, 101.8 and 80.6 ps
     - 141.3, 101.8 and 80.6 ps

The mean arrivals and the spread of the port registers are sign-off's own (clocks check of the top's run). The ECO round leaves the clock tree as it is, so both revisions read the same arrivals. The skew is an open item of the block. It does not change what you must provide at the pin, because the slack of the block's own paths is measured on the same tree.

Port timing
-----------

External delays are shares of the period of each interface's clock, counted from the mean clock arrival at the block's port registers. The hand-off SDCs refer each delay to the one port register whose arrival lies nearest that mean (set_input_delay and set_output_delay with -reference_pin). The shares are the same in both revisions, so the budgets follow the period. The early budget of every port is 0, so data from your side must not change before the edge reaches the block's port registers. Inputs are modelled as driven by BUFx4_ASAP7_75t_R and outputs as loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - budget outside the block
     - 920 MHz
     - 960 MHz
   * - s_axis_probe_*
     - west
     - 40% of the clk period
     - 434.8 ps
     - 416.7 ps
   * - m_axis_result_*
     - east
     - 45% of the clk period
     - 489.1 ps
     - 468.8 ps
   * - s_axis_dict_*
     - south
     - 55% of the clk period
     - 597.8 ps
     - 572.9 ps
   * - ahb_*, hresetn
     - south
     - 50% of the hclk period
     - 1250 ps
     - 1250 ps
   * - scan_in[6:0], scan_out[6:0]
     - south
     - 20% of the clk period, and of 10 ns in shift
     - 217.4 ps, 2000 ps in shift
     - 208.3 ps, 2000 ps in shift
   * - scan_in[7], scan_out[7]
     - south
     - 20% of the hclk period, and of 10 ns in shift
     - 500 ps, 2000 ps in shift
     - 500 ps, 2000 ps in shift

scan_en and test_mode stay constant within a mode and have no external delay. s_axis_probe_tready, s_axis_dict_tready and m_axis_result_tvalid come from registers, gated by the clk domain's synchronized reset, and m_axis_result_tready feeds the output register's load enable, the output FIFO's read side and one register of its own, whose output and the dispatcher's admission register together give s_axis_probe_tready.

.. list-table:: Sign-off slack of the top in mode func
   :header-rows: 1

   * - figure
     - 920 MHz (run signoff_run26)
     - 960 MHz (run signoff_run26)
   * - setup at SS, every path
     - +8.6 ps
     - +10.3 ps
   * - setup at SS, paths to output ports
     - +184.0 ps
     - +156.9 ps
   * - hold at FF, every path
     - +17.2 ps
     - +17.2 ps
   * - hold at FF, paths to output ports
     - +44.4 ps
     - +44.4 ps

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - 920 MHz
     - 960 MHz
     - assertion and release
   * - rst_n
     - 8 clk cycles
     - 8.7 ns
     - 8.3 ns
     - asserted asynchronously, released through the block's synchronizer to clk
   * - hresetn
     - 2 hclk cycles
     - 5.0 ns
     - 5.0 ns
     - synchronous to hclk, with the AHB-Lite budget

Either reset can be applied alone, and both together return the block to its state after power-up. No port takes a transfer while the logic behind it is in reset.

When rst_n is asserted alone, every clk-domain register returns to its reset state. The block goes to load mode, and so does the requested mode, the counters clear, the queues, miss entries, replay places, lookup pipeline and FIFOs empty, and a dictionary packet in progress is forgotten. Every probe, miss and result in flight is lost and the table contents become undefined, so you must load the tables again before the next run. s_axis_probe_tready, s_axis_dict_tready and m_axis_result_tvalid drop at once. The hclk domain keeps working. Reads return the last snapshot with CLK_RESET set, and a CONTROL write is taken and held, then applied once the clk domain leaves reset. Reads can still show the snapshot from before the reset for up to two hclk cycles after a read returns CLK_RESET 0 (*Malaga-DJE interface*, "Clocks and resets"). After rst_n rises, s_axis_dict_tready rises at the fourth clk edge, counting the first edge after the release as edge 1, so the first dictionary beat can be accepted at the fifth edge.

When hresetn is asserted alone, every hclk-domain register except the crossing's data returns to its reset state. A CONTROL write not yet sent is lost, and one that was sent is applied whole, or lost whole if hresetn clears its request before clk sees it. The clk domain keeps working and keeps its mode. The slave takes a transfer in the first cycle after hresetn rises. Until the first snapshot arrives, PENDING reads 1, and CONTROL.RUN, the counters and the other STATUS fields read zero.

Power
-----

The supply pins VDD and VSS are on M9, 19 straps of 1.6 um for each net that run the full height of the block at a pitch of 24.192 um. M8 and M9 carry the block's own mesh, and your bumps or straps must feed every M9 pin. The static drop limit of 3% a rail is split into 1% inside a slice and 2% at the top, and the drops of the two levels add. Sign-off computes each level's drop with ideal supplies at that level's own pins, so any drop in your grid up to the block's M9 pins comes on top of the figures below. The drop is computed with 3 mW for each 256x256 macro, 2 mW for each 256x128 and 1 mW for each 64x64 at full access, added to the macros' Liberty power.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - 920 MHz
     - 960 MHz
   * - power on the workload at TT, whole block
     -
     - 111.08 mW (run signoff_run26)
     - 114.20 mW (run signoff_run26)
   * - top's drop from the M9 pins, VDD and VSS
     - 2%
     - 0.373% (2.61 mV) and 0.432% (3.02 mV) (run signoff_run26)
     - 0.388% (2.72 mV) and 0.450% (3.15 mV) (run signoff_run26)
   * - slice's drop from its M6 pins, VDD and VSS
     - 1%
     - 0.437% (3.06 mV) and 0.411% (2.88 mV) (run signoff_run26)
     - 0.455% (3.19 mV) and 0.428% (3.00 mV) (run signoff_run26)
   * - both levels added, at the block's M9 pins
     - 3%
     - 0.81% VDD and 0.84% VSS (run signoff_run26)
     - 0.84% VDD and 0.88% VSS (run signoff_run26)

The two levels' worst points lie in different places, so their sum is an upper bound on the drop inside the block. The 960 MHz revision is made on the routed 920 MHz databases and keeps their grid (run top_ir_grid, routed in signoff_run12 and since).

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - level
     - signal routing
     - power
     - pins
   * - dje_slice
     - M2 to M6
     - M1 and M2 rails, M5 and M6 straps, supply pins on M6
     - south edge, on M3 and M5
   * - malaga_dje
     - M2 to M7, with M7 running north to south and crossing the slices
     - M8 and M9 mesh, supply pins on M9
     - west and east edges on M4 and M6 (145 pins a layer), south edge on M3 (193) and M5 (190)

The 920 MHz sign-off runs found no signal net above M6 in the slice and none above M7 at the top, and no signal wire on M8 or M9. The top's LEF blocks M1 to M9 over the whole outline, so your chip cannot route across the block and reaches it only at the edge pins and at the M9 supply pins.

Test
----

In scan shift, drive scan_en and test_mode high, run clk and hclk at 100 MHz and hold rst_n high. The block has eight chains, scan_in[n] to scan_out[n]. Chains 0 to 6 are on clk and chain 7 on hclk. The chains use scan flops with only an inverted output, so a chain may invert its data. The scan shift simulation of the routed databases of both revisions (`make check-scan-top` and `make -f eco/eco.mk eco-check-scan`, run signoff_run26) found chains 0 to 3 with 3,336 flops each and chains 4 to 7 with 4,325, 4,326, 2,100 and 244. Chain 4 inverts at the block's ports, and the other chains do not.

Views
-----

`make handoff` builds both hand-off folders, and `make handoff-920` and `make handoff-960` build one each. The two folders have the same layout.

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - gds/
     - dje_slice.gds, and malaga_dje.gds with the slice's layout merged in
   * - lef/
     - dje_slice.lef and malaga_dje.lef, abstracts with every used layer blocked over the outline
   * - lib/
     - dje_slice and malaga_dje at SS, TT and FF, timing models written from the routed databases with sign-off's parasitics
   * - netlist/
     - dje_slice.v and malaga_dje.v, as sign-off exported them, with malaga_dje instantiating dje_slice four times
   * - spef/
     - each level's sign-off extraction at SS, TT and FF
   * - sdc/
     - each level's constraints in modes func and shift, with the budgets resolved so that no script of the project is needed
   * - reports/
     - sign-off's timing reports of each level by mode and corner (timing/func/SS/setup.rpt and the like), its IR reports and voltage maps (ir/), its summary (report.json), the sessions' logs and the checksums of every input (inputs.sha256)

The macros are the kit's fakeram7_256x256, fakeram_256x128 and fakeregfile_64x64. They have no layout in the kit, so the GDS holds them as empty cells, and their Liberty is typical only, so every figure that depends on them is an estimate. The slice's Liberty and LEF are the views that the top was built with, and you need them only to time the top's netlist with the slice's own netlist and SPEF.

OpenSTA's write_timing_model, which writes the Liberty models, leaves the timing derates out (a slice model written with the 5% derates and one written without them came out the same, runs/eco_view_corrections.rst), so that the setup and hold values at the input pins would be those of the block's own paths without the derate, which your derates on the block's delay arcs do not reach. Against flat timing with the 5% derate, the slice's models written so read 7 to 40 ps more setup slack and 3 to 30 ps more hold slack at its input pins (signoff_run15, 960 MHz, by pin group). The models are now written with each data input's setup and hold values raised by what the derates take from its paths (flow/scripts/views.tcl): the slice's since commit 154ea04 (measured on signoff_run15's 960 MHz slice, the functional inputs then read 2 to 11 ps less setup slack than flat timing, and the scan inputs still 18 to 20 ps more in the functional mode), and the top's, each input on its own clock, clk or hclk, since commit 4935522; inputs that start no clocked path, the reset among them, keep their values as written. The clock-to-output arcs are written without the derates, and your own derates apply to them as to any cell. write_timing_model writes them from the block's latest paths, so at the fast corner, where hold binds, they read 15 to 30 ps more hold slack than flat timing at the slice's outputs (signoff_run15). Since commit c6a6280 each model's clock-to-output tables are moved, at each table's smallest load, to the block's own paths from the registers of the arc's clock without the derates: the latest at SS and TT and the earliest at FF (flow/scripts/views.tcl). The FF model thus serves hold, and setup at FF through a block's outputs reads up to the spread between its earliest and latest paths too much slack (up to 90 ps at the slice's output idle, which has the most paths); setup is judged at SS. On the top of experiment t1c with the slice's views written so, against flat timing, the slice's outputs read from 6.6 ps less to 1.1 ps more setup slack and at most 3.1 ps more hold slack (runs/clock_trees_fifth.rst). The same step showed that write_timing_model leaves out the wire between a top output's driver and its pin: a top output's SS arc lay up to 26 ps under its path, so the top's models were optimistic for setup by that much before this commit. The model is written before the session reads any arrival, since it came out 10 to 13 ps longer at the slice's outputs once the clock's early arrivals had been read. Where your margins do not cover what remains, time the block from its netlists and SPEF, flat.

Rebuilding
----------

The 920 MHz revision is built from the RTL. `make signoff` runs every step below by stage and resumes at the stage where it stopped; with the 960 MHz revision and both hand-offs it took 232 minutes on 13 cores in signoff_run26.

.. list-table::
   :header-rows: 1

   * - step
     - command
   * - slice to GDS
     - `make slice-place`, then `make -f flow/flow.mk slice-layout`
   * - slice's views for the top
     - `signoff run signoff/dje_slice.toml --only parasitics --out build/signoff/dje_slice_parasitics`, then `make -f flow/top.mk SLICE_SPEF_DIR=build/signoff/dje_slice_parasitics/parasitics top-abstract`
   * - top to GDS
     - `make -f flow/top.mk top-synth top-floorplan top-place top-layout`
   * - sign-off
     - `signoff run signoff/dje_slice.toml`, then `signoff run signoff/malaga_dje.toml`
   * - hand-off views
     - `make handoff-920`

The 960 MHz revision is built from the routed 920 MHz databases and the slice's views, by the ECO scripts in eco/.

.. list-table::
   :header-rows: 1

   * - step
     - command
   * - ECO rounds on both levels, with the ECO slice's views
     - `make -f eco/eco.mk eco`, which writes build/eco/dje_slice, build/eco/malaga_dje and build/eco/abstract
   * - sign-off
     - `signoff run signoff/dje_slice_eco.toml`, then `signoff run signoff/malaga_dje_eco.toml`
   * - hand-off views
     - `make handoff-960`

Every input of a revision is checked before its folder is touched, and a missing one stops the target with a message that names it. Until the ECO outputs exist, `make handoff` builds the 920 MHz folder and stops on the first missing input of the 960 MHz one (build/eco/dje_slice/6_final.odb). Each revision is written beside its folder and moved in place only once it is complete. Its SDCs are written with DJE_CLK_PERIOD at the revision's period, which the constraints read, and the target fails when a functional SDC times clk at any other period. You can point a revision at other inputs with the variables below, and at another output folder with HANDOFF (build/handoff).

.. list-table::
   :header-rows: 1

   * - input
     - 920 MHz variable and default
     - 960 MHz variable and default
   * - slice's final database and GDS, without suffix
     - HANDOFF_920_SLICE, build/flow/dje_slice/results/asap7/dje_slice/base/6_final
     - HANDOFF_960_SLICE, build/eco/dje_slice/6_final
   * - top's final database and GDS, without suffix
     - HANDOFF_920_TOP, build/topflow/malaga_dje/results/asap7/malaga_dje/base/6_final
     - HANDOFF_960_TOP, build/eco/malaga_dje/6_final
   * - slice's views
     - HANDOFF_920_VIEWS, build/topflow/abstract
     - HANDOFF_960_VIEWS, build/eco/abstract
   * - slice's sign-off folder
     - HANDOFF_920_SLICE_SIGNOFF, build/signoff/dje_slice
     - HANDOFF_960_SLICE_SIGNOFF, build/signoff/dje_slice_eco
   * - top's sign-off folder
     - HANDOFF_920_TOP_SIGNOFF, build/signoff/malaga_dje
     - HANDOFF_960_TOP_SIGNOFF, build/signoff/malaga_dje_eco
   * - clk period in ps
     - HANDOFF_920_PERIOD, 1086.9
     - HANDOFF_960_PERIOD, 1041.7
