# Timing ECO to 960 MHz

The ECO raises clk from 1086.9 ps to 1041.7 ps on the routed 920 MHz database of each level, by Vt swaps, resizing and buffers alone. You run it from the repository's root, the slice first:

    make -f eco/eco.mk eco-slice eco-slice-parasitics eco-slice-views
    make -f eco/eco.mk eco-top-start-parasitics eco-top-start-flat eco-top
    make -f eco/eco.mk eco-touched eco-touched-selftest
    make -f eco/eco.mk eco-check-slvt eco-check-scan
    signoff run signoff/dje_slice_eco.toml
    signoff run signoff/malaga_dje_eco.toml
    make -f eco/eco.mk eco-check-flat-timing eco-check-clock-tree

Every input is a variable of eco/eco.mk with a default (ECO_SLICE_START, ECO_TOP_START, ECO_START_VIEWS, the start parasitics and ECO_OUT). The slice's start parasitics are those of the stage slice_parasitics of `make signoff`.

| target | writes |
|---|---|
| eco-slice | build/eco/dje_slice/6_final.odb, .gds, .v, .sdc, .spef, .def and eco_round.txt |
| eco-slice-parasitics | sign-off's parasitics of the ECO slice, in build/eco/signoff/dje_slice_parasitics |
| eco-slice-views | build/eco/abstract: dje_slice.lef (which must equal the 920 MHz one), dje_slice_SS/TT/FF.lib, dje_slice_clock_*.txt |
| eco-top-start-parasitics | sign-off's parasitics of the 920 MHz top, in build/eco/signoff/malaga_dje_start |
| eco-top-start-flat | flat timing of the 920 MHz top with the ECO slice at 1041.7 ps, with its table of slack by slice pin group (build/eco/work/start_flat), and build/eco/work/view_corrections.tcl from it (eco/view_corrections.py) |
| eco-top | build/eco/malaga_dje/6_final.* and eco_round.txt |
| eco-touched | the touched count of each level, which fails over 4% |
| eco-touched-selftest | the count on a copy of the slice with 5% of its cells swapped, which must fail |
| eco-check-flat-timing | flat timing over every level of the two ECO sign-off runs at 1041.7 ps, in build/checks/eco/flat_timing |
| eco-check-clock-tree | insertion and skew of clk over every level of the two ECO sign-off runs, in build/checks/eco/clock_tree |
| eco-check-slvt | the SLVT share of each ECO level against 25% |
| eco-check-scan | the scan shift through every chain of the ECO slice and the ECO top, in build/checks/eco/scan |

The reset simulation runs on the RTL, which the ECO does not change, so `make check-reset` serves both revisions. `make signoff` runs these checks as stages of their own (eco_flat_timing, eco_clock_tree, eco_slvt_share, eco_scan_shift).

## A round

A round (eco/slice_round.tcl, eco/top_round.tcl, with the steps in eco/eco_steps.tcl) times func at SS and FF on sign-off's parasitics, with both corners loaded and the period from DJE_CLK_PERIOD. It swaps LVT to SLVT on the failing paths first, then resizes, and buffers only what still fails. The top repairs slew before the setup edits, where there is a violation, with margins of its own (ECO_SLEW_MARGIN 15%, ECO_CAP_MARGIN 10%), not the flow's, which cover a whole estimate. At the top, the swaps run a second time with the budgets of clk counted from the top's register nearest the mean arrival over every level (eco_flat_reference_pin): sign-off's SDC counts them from the register nearest the mean of the registers it sees, and with the slices as views their 17,808 registers, which sit about 30 ps later than the top's own at SS, are not among them, so flat timing gives the inputs of clk that much less of their budget (runs/eco_top_fourth.rst). All the top's registers may sit before that mean, and flat timing then counts the budgets from a slice register that the views hide (signoff_run16: 546.8 ps against the top's latest register at 531.8 ps). So the pass also adds to each budget of clk the difference between flat timing's own reference arrival and that register's (eco_flat_reference_offset): the late and early arrival of flat timing's reference register at SS and at FF come from the references.txt that scripts/flat_timing.py writes in stage eco_top_start_flat, and the top's port constraints add the offsets only where the round sets them. Where swaps do not reach the margin there, that pass resizes too; every later step, hold above all, times with sign-off's budgets.

The top's round also raises the slice views' input checks to flat timing's before its first edit (eco_view_corrections). The views come from OpenSTA's write_timing_model, which leaves out the timing derates: a view of the slice written with the 5% OCV derates and one written without them came out the same, so a view's setup and hold values are those of the slice's paths without OCV, while sign-off and flat timing derate every cell and wire inside the slice. eco-top-start-flat times the start database flat with the ECO slice's netlist and parasitics and, for each slice placement and pin group, with the views; where the views read more slack, eco/view_corrections.py writes a set_assigned_check for each pin of that group with the view's value plus the difference, setup at the slow corner and hold at the fast corner. Where the views read less slack, and at output pins, whose arcs are delays, the views stay as written. On signoff_run15's top the setup differences were 7 to 40 ps, the largest at the scan inputs and at replay_enable (26.5 to 28.1 ps), and the hold differences 3 to 30 ps (runs/eco_view_corrections.rst). Sign-off itself reads the views as written; the corrections only tighten the round's own targets. Hold is repaired at FF in func, and shift hold is read afterwards. Only the cells with new pins are legalized, and the nets of touched cells and the nets whose M1 or M2 wires cross them lose their wires. repair_timing also swaps the inputs of commutative gates (RSZ-0043), even with -sequence vt_swap, which keeps the cell where it is but moves its pins to other nets; the round compares each cell's pin-to-net list with the one before the edits (eco_rewired), and the nets that a moved pin left or joined lose their wires too. The top's round calls every repair_timing with -skip_pin_swap since 9c9e420, because it times a rerouted net on an estimate, which read a pin swap's gain where sign-off found none; a round of Vt swaps alone (the top's repair after routing) routes nothing and fails if any pin moved (runs/eco_pin_swap.rst). The slice's round still lets repair_timing swap pins, and reroutes their nets.

The router rips up every regular net of a loaded database, so a plain detailed_route on a routed level takes as long as its first routing. The round therefore routes only the nets that lost their wires: every other net is made special for the router's run, with its wire detached, its cell pins disconnected and its guides kept aside, and its shapes within 2 um of the guides to route (the wire's own segments and patches, read with dbWirePathItr, and its vias) are copied into special wires, which the router holds fixed. Everything is put back after the router.

The router runs once, for ECO_ROUTE_ITERATIONS (12) iterations. It does not hold its new wires to the end-of-line and corner rules of a line end that belongs to a held shape (runs/route_repair_second.rst), so the round then checks the whole block with the router's own checker (drt::check_drc), all nets regular again, and keeps each new marker between two nets of which one was routed here, and every new short whichever nets it joins. Each such marker becomes a keep-out, a routing obstruction of the layer's minimum width at the marker, which the next run puts in for its router run and takes out after. If the router's own report has violations, the nets at them, the nets with a pin within 1 um of them and the nets with a wire there on the same or a neighbouring layer are listed instead. eco/eco.mk then runs the whole round again from the start database (ECO_RUNS, four runs). Where a marker lies at a keep-out that an earlier run already put in, the check lists its held nets instead, so that the next run routes them too (an M1 short at a cell whose other input net was held, runs/eco_top_fourth.rst). The nets at a violation and those with pins near it get their guides widened by 0.6 um. A second router run in one session is not used: it stopped on DRT-0218 for nets that the first run had held.

On signoff_run10's top, a round whose router reported 0 violations had 70 at sign-off's routing check before the keep-outs (runs/route_repair_first.rst); on its slice, the keep-outs took the 22 markers of the first run to none in the second, and sign-off's routing check passed (runs/route_repair_second.rst). ECO_ROUTE_ALL=1 passes every net to the router with its wires and guides instead, which holds all of them to every rule but routes the whole level again, at the pace of its first routing.

The same round, at 1086.9 ps, is the 920 MHz flow's repair after detailed routing (slice-repair in flow/flow.mk, top-repair in flow/top.mk), where it also frees the nets that the router's own report names (ECO_SLICE_REROUTE_REPORT, ECO_TOP_REROUTE_REPORT). slice-final and top-final run it when their final report shows a timing miss or a router violation (flow/scripts/repair_if_needed.sh).

eco_round.txt in each output folder holds the round's own lines and the router's violation count by iteration. The touched count leaves out fillers, taps and decaps, because every round removes and refills them.

## Records

runs/route_repair_first.rst develops the routing step on the databases of signoff_run10; runs/eco_top_first.rst and runs/eco_top_second.rst are the top's earlier rounds, which stopped on DRT-0218. runs/eco_top_third.rst is the round on signoff_run12's top, and runs/eco_top_fourth.rst the pass against the mean over every level.
