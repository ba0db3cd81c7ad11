slice_place_e12: MISS_ENTRIES = 12
=================================

MISS_ENTRIES is set from the first synthesis to bring the slice nearest the 21,000 cells of the estimate, within the accepted 4 to 12. The generic and ASAP7 counts of the slice at the three sizes were:

.. list-table::
   :header-rows: 1

   * - MISS_ENTRIES
     - generic Yosys cells
     - flops
     - ASAP7 cells after synthesis
     - placed logic cells
   * - 4
     - 9,867
     - 2,587
     - 9,333
     -
   * - 8
     - 13,320
     - 3,518
     - 10,791
     - 13,113
   * - 12
     - 16,916
     - 4,449
     - 14,802
     - 16,399

12 is the top of the range and still short of 21,000, so the slice is set to 12 and the figure is reported as it is. No logic was added to reach a size. The run used the same flow as slice_place_e8:

.. code-block:: text

   outline             86.400 x 104.760 um
   worst setup slack   83.4 ps
   total setup slack   0.0 ps
   worst hold slack    10.2 ps (ideal clocks)
   standard cell area  2898.9 um2
   logic cells         16399, and 1359 tap cells
   scan flops          4449, and 0 flops off the chains
   clock gates         93

.. list-table::
   :header-rows: 1

   * - figure
     - MISS_ENTRIES 8
     - MISS_ENTRIES 12
   * - outline (um)
     - 80.8 x 98.0
     - 86.4 x 104.8
   * - worst setup slack (ps)
     - +63.2
     - +83.4
   * - placed logic cells
     - 13,113
     - 16,399

The worst path is unchanged in kind (u_miss.return_entry to u_miss.second_bucket). The testbench passes at 12 entries with the same figures (4 spread hits a cycle, 1 miss a cycle, 10 cycles of hit latency). The four slices and the top's own logic now come to about 4 x 17,800 + 18,000, about 89,000 placed cells against the 99,000 of the estimate.
