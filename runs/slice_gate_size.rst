slice_gate_size: the slice's clock gates sized for sign-off's clock slew at TT
==============================================================================

The slice of signoff_run19, rebuilt from an empty build folder on a new machine, failed sign-off's clocks check:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 61.257 ps (at most 60), u_miss.g_entry[8].g_field[0].field_bank[1]$_DFF_P_/CLK; 12 of 4449 pins over

The twelve pins are the flops of two clock gate copies, u_miss.g_entry[8].g_field[0] and g_entry[9].g_field[0],
each an ICGx1 that drives six flops over about 10 x 10 um. signoff_run18's slice, from the same scripts and the
same placement, had passed: the two builds have the same cell area and power, and the routing differs (setup
+34.2 ps against +32.4 ps, wire length 154,070 um against 154,054 um), which was enough to move these pins past
60 ps. The flow sizes each gate copy by its flop count alone (cts_size_gates, one size step for every six flops,
ICGx1 to ICGx5), so every copy with six flops is an ICGx1. Sign-off's TT clock slew of the routed slice, by gate
size and flop count (the latest flop of each gate):

.. list-table::
   :header-rows: 1

   * - gate
     - flops
     - gates
     - signoff_run19, one step a six flops: max, mean (ps)
     - experiment, one step a five flops: max, mean (ps)
   * - ICGx1
     - 4
     - 31
     - 42.9, 36.1
     - 42.6, 35.7
   * - ICGx1
     - 5
     - 178
     - 57.4, 40.9
     - 58.8, 40.8
   * - ICGx1, ICGx2
     - 6
     - 14
     - 61.3, 56.4 (ICGx1)
     - 33.2, 29.8 (ICGx2)
   * - ICGx2, ICGx3
     - 11, 12
     - 19, 13
     - 33.5, 35.7 (ICGx2)
     - 24.4, 26.0 (ICGx3)
   * - ICGx2
     - 10
     - 134
     - 48.9, 40.0
     - 48.9, 39.8

The experiment rebuilt the slice's tree, routing and final stage from signoff_run19's placed slice with one size
step for every five flops (238 gates resized, 4 threads), and ran sign-off's clocks and timing checks on it:
clocks passed, with the worst pin at 58.81 ps (u_miss.g_entry[10].value_bank[81], an ICGx1 with five flops), setup
+24.7 ps and hold +8.5 ps (slack passed), insertion 214.5 ps, port skew 9.1 ps.

Five flops on an ICGx1 then came within 1.2 ps of the limit, while the two builds above moved one gate's pins by
1.4 ps, so the flow now gives one size step for every four flops (flow/scripts/slice_cts.tcl): ICGx1 keeps at most
four flops, five to eight go to ICGx2 and nine to twelve to ICGx3. A second experiment built the same placed slice
that way (416 gates resized, 6 threads) and passed the same checks with room to spare:

.. list-table::
   :header-rows: 1

   * - figure (sign-off, clocks and timing checks)
     - signoff_run19, a step a six flops
     - experiment, a step a five flops
     - experiment, a step a four flops
   * - clock slew at TT, worst pin
     - 61.3 ps (12 pins over 60 ps)
     - 58.8 ps
     - 44.0 ps (an ICGx1 with four flops)
   * - setup, hold
     - +34.2 ps, +6.8 ps
     - +24.7 ps, +8.5 ps
     - +20.7 ps, +6.0 ps
   * - mean late latency at SS, port skew
     - 215.3 ps, 9.3 ps
     - 214.5 ps, 9.1 ps
     - 210.5 ps, 11.3 ps
   * - detailed routing violations
     - 0
     - 0
     - 0

With a step for every four flops, ICGx2 with five flops reach 33.4 ps at most and ICGx3 with ten 36.5 ps. The
experiments ran only the clocks and timing checks of sign-off, not the whole sign-off, and the slice's views and
the top were not built from them. The top sizes its own gate copies with DJE_TOP_GATE_SIZE (6), which this record
does not change.
