top_gate_size: the top's clock gates sized for every four flops
===============================================================

Sign-off of signoff_run20's routed top (by hand, before its repair after routing; runs/signoff_run20.rst)
failed the clock slew at TT on ten flops of one dispatcher slot gate copy:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 651 s
           fail slew/func/TT: 60.678 ps (at most 60), u_dispatch.g_slice[3].g_slot[4].entry[18]$_DFF_P_/CLK; 10 of 6546 pins over

This is the slice's fault of signoff_run19 at the top (runs/slice_gate_size.rst). Each gate copy drives its
flops directly, and cts_size_gates gives it one size step for every DJE_TOP_GATE_SIZE flops, six at the top and,
since 4283093, four in the slice. The top's tree stage was built again from signoff_run20's placed top (3_place.odb
copied to a separate work folder, 4 threads) with DJE_TOP_GATE_SIZE = 4, and both trees were read on the
placement estimate by runs/top_gate_size/clock_pin_slew.tcl (slew_max at every register clock pin, run through
ORFS with RUN_SCRIPT on each 4_cts.odb):

.. list-table::
   :header-rows: 1

   * - tree stage, placement estimate
     - one step for six flops (signoff_run20)
     - one step for four flops
   * - largest clock pin slew over both corners (the slow one)
     - 90.8 ps (u_dispatch.g_slice[3].g_slot[6])
     - 69.3 ps (u_dispatch.g_slice[3].g_slot[5])
   * - clock pins over 55 ps
     - 2,764
     - 37
   * - setup at SS, hold at FF (flow's measure)
     - +11.4 ps, +39.1 ps
     - +8.6 ps, +40.4 ps
   * - clk's late arrivals at SS
     - 389.4 to 409.5 ps
     - 385.4 to 403.0 ps
   * - hold buffers
     - 8,567
     - 8,535

The routed slew at TT of 60.7 ps came with 90.8 ps on this estimate, so the new sizing, 24% lower there, is
expected to leave the routed TT slew near 46 ps, as the same step did in the slice (44.0 ps). The flow now takes
one step for every four flops at the top as well. The top built this way has not been routed, and sign-off's
clocks check has not been run on it.
