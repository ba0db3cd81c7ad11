clock_trees_fifth: the top's clock layers at global route, the views' output arcs, a repeatable tree stage
==========================================================================================================

Three questions, each settled before the whole run signoff_run18 that took the answers (commit 1ffa5ec):
which clock layers make the top's routed clock follow the tree's estimate, why the slice views read up to 30 ps
more hold slack than flat timing at the slice's outputs, and where two builds of the top's tree from the same
placed database part.

Every experiment here starts from the placement of experiment t1c (runs/clock_trees_fourth.rst): the top's own
synthesis, floorplan and placement, built with the views of the routed slice s_cts3, the slice whose tree is now in
the flow. Its floorplan stores M4 to M7 as the clock's routing layers.

The top's clock layers at global route
---------------------------------------

The committed top configuration before this record (commit cb45415) estimated the tree on M4 to M7 and left the
router that range. It had not been built. Experiment t2 built its tree on t1c's placement
(``make -f flow/top.mk top-cts`` with TOP_WORK under build/exp, 4 threads): worst setup +6.8 ps at SS and hold
+29.6 ps at FF on the estimate, sinks from 382.0 to 425.5 ps late at SS, 1,596 clock cells, 8,783 hold buffers,
5,819.4 um2 of cells. t1c's own tree had +11.3 ps and +33.5 ps, sinks from 374.2 to 410.1 ps, 1,511 clock cells.

Both trees were then routed globally by an experiment script (not committed; it loads the tree stage's database,
estimates the clock groups on the tree's layers, runs the platform's global route settings with the clock layer
range of the trial, and times the groups again with ``estimate_parasitics -global_routing``). A group is the set
of sinks of one driver, as flow/scripts/clock_groups.tcl counts them; arrivals are late, at SS.

.. list-table:: Global route against the tree's estimate
   :header-rows: 1

   * - tree and clock layers
     - groups
     - global route less estimate: mean, standard deviation, range
     - groups within 5 ps of the mean
     - slice clock pins, estimate
     - slice clock pins, global route
     - sinks, global route
   * - t2: estimated on M4 to M7, routed on M4 to M7
     - 652
     - +37.4 ps, 16.5 ps, +18.4 to +81.0 ps
     - 36
     - 199.1 to 199.9 ps
     - 224.3 to 245.7 ps
     - 419.2 to 493.5 ps
   * - t1c: estimated on M6 and M7, routed on M6 and M7
     - 650
     - +39.2 ps, 5.7 ps, +28.7 to +59.3 ps
     - 372
     - 185.9 to 186.6 ps
     - 201.2 to 205.8 ps
     - 416.3 to 454.7 ps

With M4 to M7 open, the router puts some trunk legs and leaf nets on M4 and M5, whose resistance is higher: the
west slices' pins (u_slice0 and u_slice1, 244.8 and 245.7 ps) came 21 ps after the east ones, as in t1c's
detailed route (runs/clock_trees_fourth.rst). Held to M6 and M7, the four pins lie within 4.6 ps and the groups
follow their estimate with a third of the scatter. The global route had no overflow on either (M6 19.6% and M7
3.2% used with the clock held to them). Every group comes about 39 ps later than its estimate on both; the
estimate leaves out the vias down to the sinks' pins, and that offset moves the top's own sinks against the
slice pins (about +17 ps), which the tree balances on the estimate. No offset is set for it yet.

So the top's tree is now estimated on M6 and M7 and its floorplan holds the clock to them
(flow/malaga_dje/config.mk, DJE_CLOCK_LAYERS and MIN_CLK_ROUTING_LAYER). That is t1c's tree as built, with the
router held to its layers. Detailed routing of that combination was not tried before signoff_run18: two top
routes do not fit in memory beside a whole run.

The views' output arcs
----------------------

flow/scripts/views.tcl writes each corner's Liberty model with write_timing_model. The delay tables of the
slice's outputs were compared with the slice's own paths at FF, in the same session, with s_cts3's database and
parasitics (res_valid, at the table's smallest load of 1.44 fF, rise):

.. list-table::
   :header-rows: 1

   * - source
     - res_valid at FF
   * - model as the flow wrote it (after reading the clock arrivals at every register, early side too)
     - 225.86 ps
   * - model written before any arrival is read
     - 212.85 ps
   * - slice's latest path without the derates (2 fF)
     - 214.04 ps
   * - slice's earliest path without the derates (2 fF)
     - 207.49 ps

Models written with and without the derates came out the same, as recorded before; models written after reading
late arrivals alone, or after a minimum worst slack, also gave 212.85 ps. Only the early arrivals read by the
latency summary changed the model, by 10 to 13 ps at the slice's outputs, while the input checks stayed the same.
The model is now written first. The top then applies its own derates to the model's arcs, so at FF an output
arc taken from the latest path reads the spread between the latest and earliest paths as extra hold slack. Each
model's clock-to-output tables are now moved, at the table's smallest load, to the block's own latest paths (SS,
TT) or earliest paths (FF) from the registers of the arc's clock, for each edge, without the derates
(DJE_VIEW_OUTPUT_ARCS in flow/top.mk and flow/handoff.mk). On the slice the moves were -89.7 to -4.3 ps at FF
(idle, fed by many paths, moved most) and -0.3 to +3.7 ps at SS.

On t1c's routed top, scripts/flat_timing.py with ``--table-only`` compared the top timed with those views against
flat timing of the top with the four slices' netlists and s_cts3's sign-off parasitics, by slice pin group
(setup at SS, hold at FF, mode func; view less flat, so a positive figure is optimistic):

.. list-table:: Views against flat timing on t1c, every slice placement
   :header-rows: 1

   * - pin groups
     - views as the flow wrote them
     - views of commit c6a6280
   * - outputs but scan_out, setup
     - -20.5 to -33.8 ps
     - -6.6 to +1.1 ps
   * - outputs but scan_out, hold
     - +15.5 to +78.5 ps
     - -2.6 to +3.1 ps
   * - scan_out, setup and hold in func
     - -53.5 to -53.7 ps and +15.5 to +21.2 ps
     - -23.7 to -24.0 ps and -4.9 to +1.9 ps
   * - functional inputs, setup and hold
     - -1.5 to -11.1 ps and -2.3 to -5.8 ps
     - unchanged
   * - scan inputs in func, setup and hold
     - +10.5 to +12.2 ps and -19.1 to +15.7 ps
     - unchanged setup, -19.1 to -4.7 ps hold

So the views stay optimistic by at most 3.1 ps of hold and 1.1 ps of setup at the slice's outputs, and by up to
12.2 ps of setup at the scan inputs in the functional mode; these are listed in the README. At the top's own views (hand-off) the same
step moved the SS arcs by -8.6 to +26.0 ps: write_timing_model leaves out the wire from an output's driver to
its pin (m_axis_result_tdata[138]: model 501.6 ps at 1.44 fF, path 522.7 ps, 11.6 ps of it on that wire), so the
top's hand-off models were optimistic for setup by up to 26 ps until this commit. No hand-off built so has been
compared with flat timing yet; signoff_run18 builds the first.

The top's tree stage repeats without its last mirroring
--------------------------------------------------------

Experiment t3 built t2's tree again, from the same placed database, with the same scripts and settings at the
same thread count (4). Its log matched t2's line for line up to the tree stage's last step, the detailed placer's
optimize_mirroring, which mirrored 16,230 cells in t2 and 16,231 in t3. The two databases had the same cells,
places, nets and net and cell ids, but five balancing cells (clkbuf_balance_*, chains of BUFx6f in front of the
clock gates) had the other orientation, and the macros' clock arrivals differed by 0.1 ps. The same command run
three times on a freshly read placed database mirrored the same cells each time, so the difference comes from
the state that the session's repairs leave behind. This is one step at which two builds of the top from the same
inputs part; whether it is the step that made signoff_run15's and signoff_run16's tops differ was not shown.

flow/scripts/top_cts_repair.tcl no longer runs optimize_mirroring after its last legalisation (commit 1ffa5ec).
Experiments t4 and t5 then built the tree from the same placed database at 3 threads and wrote the same
4_cts.odb byte for byte. The mirroring had also moved the sinks' clock pins after the tree was balanced:

.. list-table:: The top's tree stage with and without the last mirroring (estimate on M4 to M7, at SS unless said)
   :header-rows: 1

   * - figure
     - t2 (mirrored)
     - t4 and t5 (not mirrored)
   * - late arrivals of clk
     - 382.0 to 425.5 ps (spread 43.5 ps)
     - 398.7 to 425.8 ps (spread 27.2 ps)
   * - skew (latest late less earliest early)
     - 95.9 ps
     - 81.4 ps
   * - worst setup, worst hold at FF
     - +6.8 ps, +29.6 ps
     - +11.8 ps, +38.8 ps
   * - HPWL
     - 579,389 um (the mirroring took 0.9% off)
     - 584,616 um

The slice keeps its mirroring. The same change on the slice's tree stage (experiments s_m0 and s_m1, from
s_cts3's placed slice at 6 threads) moved its late spread from 26.5 to 26.0 ps and its setup from +36.0 to
+32.6 ps, and the slice has rebuilt with the same sign-off figures in every whole run since signoff_run13.

Two builds of the top from the same placed inputs through routing have still not been made, so the routed top's
repeatability is not shown.
