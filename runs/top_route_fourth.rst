top_route_fourth: the top of the whole sign-off run
===================================================

The top was rebuilt from synthesis by the whole sign-off run signoff_run10 at commit db9837d, against the views of
slice_route_fourth, with the grid of runs/top_ir_grid.rst (M5 at 2.7 um, M7 pairs over the slices, M8 and M9 mesh),
the slew and timing repair after global routing (runs/top_slew_repair.rst), balancing cells upsized where their
sinks' edge was slow, and the clock trim on the routed extraction. Sign-off: `signoff run signoff/malaga_dje.toml
-j 10` (stage top_signoff).

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_third
     - top_route_fourth
   * - router violations by iteration
     - 16,687, 2,569, 2,254, 33 ... 0
     - 19,335, 3,728, 2,820, 124, 5, 0
   * - detailed routing at 8 threads
     - 66 min
     - 79 min (whole route stage, with global routing and its repair)
   * - slew repair after global routing
     - the flow's pass alone (517 nets)
     - the flow's pass (539 nets), then 79 nets with case analysis lifted and a second pass
   * - slew over its limit (sign-off, SS)
     - 90 pins, worst u_slice0/replay_enable 232.9 ps and an SE pin at 453.1 ps
     - 2 pins, u_slice1/rtn_bucket[94] 66.0 ps and [126] 63.3 ps against 60 ps
   * - clock slew (sign-off, TT)
     - 60.285 ps at 4 pins
     - within 60 ps at every clock pin
   * - setup at SS (sign-off, func)
     - +0.7 ps
     - -6.3 ps on 7 endpoints (u_slice0/res_valid to u_merge.g_fifo[3].u_slot_gate.u_icg_copy2/ENA)
   * - hold at FF (sign-off, func and shift)
     - +0.09 ps
     - -20.3 ps on 8 endpoints, -6.9 ps at TT on 1 (u_dict_load.packet_active to u_merge.g_fifo[7].entry[10]/SI)
   * - grid and IR, routing, LVS, power, gate simulation
     - pass
     - pass
   * - clock trim
     - none
     - 229 drivers in SLVT, the top's own latest sink 527.1 to 524.0 ps (flow's extraction)
   * - SLVT share (scripts/slvt_share.py)
     - 1.31%
     - 2.03% (739 of 36,385 cells)

Hold
----

The hold misses are scan paths into the merge's FIFO entries, which sign-off times in both modes:

::

   u_dict_load.packet_active$_SDFFE_PN0P_/CLK   240.01 (fast corner, flow's extraction)
   hold22842, hold22760 (BUFx2)                 308.30  data arrival at u_merge.g_fifo[7].entry[10]/SI
   u_merge.g_fifo[7].u_slot_gate.u_icg/CLK       229.41, through the slot gate's own tree
   u_merge.g_fifo[7].entry[10]$_DFF_P_/CLK      318.79
   slack                                         -17.79 (flow), -20.26 ps (sign-off)

The chain runs from a register of the dictionary loader into a FIFO slot whose clock passes a clock gate and a
subtree of its own and arrives 79 ps after the launch. The repair after global routing had left +15.0 ps of hold in
func and +15.6 ps in shift on the global route's parasitics, so the routed wires of this subtree cost some 35 ps that
the estimate did not show. The 960 MHz ECO round (eco/top_round.tcl) repairs the same 44 endpoints on sign-off's
parasitics with hold buffers, which need routing; a round of that kind at 1086.9 ps is the repair that this
database needs, and it was not run.
