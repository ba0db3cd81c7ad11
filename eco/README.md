# Timing ECO to 960 MHz

The ECO raises clk from 1086.9 ps to 1041.7 ps on the routed 920 MHz database of each level, by Vt swaps, resizing and buffers alone. You run it from the repository's root, the slice first:

    make -f eco/eco.mk eco-slice eco-slice-parasitics eco-slice-views
    make -f eco/eco.mk eco-top-start-parasitics eco-top
    make -f eco/eco.mk eco-touched eco-touched-selftest
    signoff run signoff/dje_slice_eco.toml
    signoff run signoff/malaga_dje_eco.toml

Every input is a variable of eco/eco.mk with a default (ECO_SLICE_START, ECO_TOP_START, ECO_START_VIEWS, the start parasitics and ECO_OUT). The slice's start parasitics are those of the stage slice_parasitics of `make signoff`.

| target | writes |
|---|---|
| eco-slice | build/eco/dje_slice/6_final.odb, .gds, .v, .sdc, .spef, .def and eco_round.txt |
| eco-slice-parasitics | sign-off's parasitics of the ECO slice, in build/eco/signoff/dje_slice_parasitics |
| eco-slice-views | build/eco/abstract: dje_slice.lef (which must equal the 920 MHz one), dje_slice_SS/TT/FF.lib, dje_slice_clock_*.txt |
| eco-top-start-parasitics | sign-off's parasitics of the 920 MHz top, in build/eco/signoff/malaga_dje_start |
| eco-top | build/eco/malaga_dje/6_final.* and eco_round.txt |
| eco-touched | the touched count of each level, which fails over 4% |
| eco-touched-selftest | the count on a copy of the slice with 5% of its cells swapped, which must fail |

## A round

A round (eco/slice_round.tcl, eco/top_round.tcl, with the steps in eco/eco_steps.tcl) times func at SS and FF on sign-off's parasitics, with both corners loaded and the period from DJE_CLK_PERIOD. It swaps LVT to SLVT on the failing paths first, then resizes, and buffers only what still fails. The top repairs slew before the setup edits. Hold is repaired at FF in func, and shift hold is read afterwards. Only the cells with new pins are legalized, and the nets of touched cells and the nets whose M1 or M2 wires cross them lose their wires.

The router rips up every regular net of a loaded database, so a plain detailed_route on a routed level takes as long as its first routing. The round therefore routes only the nets that lost their wires: every other net is made special for the router's run, with its wire detached, its cell pins disconnected and its guides kept aside, and its shapes within 2 um of the guides to route are copied into special wires, which the router holds fixed. Everything is put back after the router. The router's patches (RECT) cannot be read from Tcl, so each is held as a square of twice the layer's width. A run of the router stops after ECO_ROUTE_ITERATIONS (24) iterations; the nets that its report still names then lose their wires and are routed again, up to four runs.

eco_round.txt in each output folder holds the round's own lines and the router's violation count by iteration. The touched count leaves out fillers, taps and decaps, because every round removes and refills them.

## Known problem

On the top, the second router run of a round stopped on DRT-0218 (a guide not connected to its net) for nets that the first run had routed and named, so the top's ECO has not yet given a database (run eco_top_first). The round writes its database before it fails, for diagnosis.
