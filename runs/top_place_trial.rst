top_place_trial: first top placement with the real slice abstract
=================================================================

The top was synthesized with dje_slice as a black box (its LEF and SS, TT and FF Liberty written from the placed slice of slice_place_e12, one corner a session), floorplanned from the slice outline and placed with `make -f flow/top.mk top-abstract top-place` at 8 threads, from the flow of commit 965389f.

.. code-block:: text

   outline             381.024 x 203.040 um
   worst setup slack   2.5 ps
   total setup slack   0.0 ps
   worst hold slack    11.9 ps (ideal clocks)
   worst hclk slack    752.2 ps
   standard cell area  4368.6 um2
   utilization         18.9% of the open rows (23056.7 um2)
   logic cells         26534, and 7468 tap cells
   scan flops          6531, and 2 flops off the chains

Setup is met at SS in func, but by too little for the 960 MHz ECO. The worst paths have causes in the RTL:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - path
     - cause
   * - +2.5
     - u_reset_sync.release_second to s_axis_dict_tready
     - the port gating shares the synchronized reset net that reaches every clk flop
   * - +21.1
     - u_merge.occupancy to u_cdc.quiet_q
     - the engine's idle term is one combinational AND across the die
   * - +45 to +129
     - u_probe_in.lane_valid to the probe counter
     - the lane count and a 32-bit increment in one cycle
   * - +60.8
     - s_axis_dict_tvalid to u_dict_load.ready_q
     - about 20 levels of logic after an input at the 55% budget

These are being shortened in the RTL. The static drop that the flow's own analysis gave (1.50% on VDD and 1.69% on VSS, top cells only at default activity) is an estimate and not sign-off's figure. Not checked here: hold with a clock tree, global routing, and the FF corner.
