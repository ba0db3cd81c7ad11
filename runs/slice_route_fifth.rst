slice_route_fifth: the router's last violation traced to an unused macro pin, and keep-outs beside such pins
============================================================================================================

The slice's routing had ended on one router violation in slice_route_third, slice_route_fourth and
signoff_run10, always at the same place, and four attempts after routing had not removed it cleanly
(runs/slice_route_fourth.rst, runs/route_repair_first.rst):

::

   routing  rules/Lef58EolKeepOut/M4  fail  1 in .../routing/violations.txt:
            table_read_data[45] and table_read_data[47] at 32.131 80.052 um

This record reads the shapes there, finds the cause in the floorplan's macro pins, and gives the fix that the base
flow now applies before detailed routing.

The shapes
----------

Read from signoff_run10's routed slice (6_final.odb and 6_final.def):

- The translation table (u_translation.u_macro, fakeregfile_64x64, at x = 32.130 um, orientation R0) has its
  output pins on M4 at its left edge, each a square of 24 x 24 nm, 96 nm apart. rdata_out[45] spans y = 80.016 to
  80.040 um, rdata_out[46] 80.112 to 80.136 um.
- rdata_out[45] is one of 12 outputs that nothing reads (bits 11 to 13, 27 to 29, 43 to 45 and 59 to 61, the
  three top bits of each 16-bit entry): its net table_read_data[45] has that one pin and no wire.
- table_read_data[47] leaves its own pin (y = 80.220) on M4, drops on M3 at x = 32.049 to y = 80.076, and climbs to
  M5 at x = 32.076 by a VIA45 whose M4 pad the router extended as a patch to x = 32.131 (RECT 23 -12 55 12). That
  patch, at y = 80.064 to 80.088, stands in the free track between the pins of bits 45 and 46, 1 nm past the
  macro's edge.

The kit's M4 has LEF58_EOLKEEPOUT 0.025 EXTENSION 0.048 0.02425 0.048 CORNERONLY: beside each corner of a line end
no wider than 25 nm, a region 24.25 nm to the side and 48 nm forward must stay empty. A used pin is no line end
at its top and bottom, since its own wire runs into it and makes it part of a longer shape. An unused pin stays a
bare 24 nm square, so all four of its edges are line ends, and the corner regions of its top edge reach from
x = 32.106 to 32.130 um and up to y = 80.088 um, which the patch enters. The router reports the marker but does
not move the patch in 64 iterations.

The fix
-------

flow/scripts/macro_pin_keepout.tcl, sourced before detailed routing (PRE_DETAIL_ROUTE_TCL of the slice), puts a
routing obstruction on the pins' layer just outside the macro's edge beside every run of neighbouring unused pins,
24 nm wide (the layer's minimum width), from 48 nm below the run's first pin to 48 nm above its last, but no
nearer than the layer's spacing to a used neighbour. Other wires keep the layer's spacing from it, which keeps them
out of the corner regions. On the slice it makes four obstructions:

::

   macro_pin_keepout: u_translation.u_macro left edge, 3 unused pins, M4 obstruction 32.106 76.704 32.130 77.016 um
   macro_pin_keepout: u_translation.u_macro left edge, 3 unused pins, M4 obstruction 32.106 78.240 32.130 78.552 um
   macro_pin_keepout: u_translation.u_macro left edge, 3 unused pins, M4 obstruction 32.106 79.776 32.130 80.088 um
   macro_pin_keepout: u_translation.u_macro left edge, 3 unused pins, M4 obstruction 32.106 81.312 32.130 81.624 um

Before the whole run, the obstructions were put on signoff_run10's routed slice and drt::check_drc was run over the
macro's pin column (x 30 to 34 um, y 70 to 106 um). It flags the old patch of table_read_data[47] against the
obstruction (Short and Lef58EolKeepOut, as it must, since that patch is the fault) and nothing else: the wires into
the used neighbours, 24 nm from the obstructions, pass. A 48 nm wide variant was also tried and rejected: it counts
as wide metal, which needs 72 nm on M4, and the checker flagged Metal Spacing against the wires into rdata_out[42]
and [46].

The top has no unused macro pin (its five fakeram7_256x256 and four slices have every pin on a net), so it needs
no keep-out. The GDS does not carry the obstructions (the kit's layer map leaves routing blockages out).

Result
------

The slice of the whole run signoff_run12 (commit dbd4089, 8 threads) was routed with the keep-outs, from the same
global route as signoff_run10's (the same worst setup and hold slack after the repair at global route, +20.2 and +12.0 ps):

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_run10 (slice_route_fourth)
     - signoff_run12
   * - router violations by iteration
     - 9,478, 1,479, 941, 43, 6, 6, 1 ... 1 (64 iterations)
     - 9,359, 1,412, 1,065, 51, 3, 3, 0 (7 iterations)
   * - the stage slice_route (global and detailed routing)
     - 82 minutes
     - 80 minutes, beside other runs
   * - setup at SS, hold at FF (flow's extraction)
     - +23.2 ps, +7.7 ps
     - +28.6 ps, +6.9 ps
   * - repair after routing (flow/scripts/repair_if_needed.sh)
     - not in the flow
     - not needed: "needs_repair: none (setup +28.6 ps, hold +6.9 ps, 0 router violations)"
   * - sign-off
     - SIGNOFF OPEN (routing)
     - SIGNOFF PASS, 29 checks (setup +28.6 ps, hold +6.9 ps, power 15.54 mW)

::

   SIGNOFF PASS dje_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The rest of that run is in runs/signoff_run12.rst.
