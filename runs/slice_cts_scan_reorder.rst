slice_cts_scan_reorder: scan chains restrung along the slice's tree
====================================================================

The slice was rebuilt from placement with buffered scan outputs, and its clock tree stage was run in the work
area itself (`make -f flow/flow.mk slice-layout`, 8 threads), with the hold margin raised from 8 to 12 ps so that
flat timing in the top keeps 4 to 6 ps.

The first tree stopped in hold repair:

.. code-block:: text

   [INFO RSZ-0046] Found 4071 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 4006 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Nearly every violation was on a scan input. The chains are stitched by location at global placement, before any
clock tree exists, so almost every link joined two flops on different leaf buffers, and at FF the 8 ps of hold
uncertainty and the 5% derates on the two branches exceed the 42 ps clock-to-output of SDFHx1 wherever the
branches differ by some 30 ps. Two flops on one leaf net keep about 31 ps of hold slack on a direct link.

The tree stage now restrings each chain segment after the tree is built (flow/scripts/scan_reorder.tcl): the flops
of a segment are grouped by the net on their clock pin, the groups are strung in the order of their mean place in
the old segment, and the segment's last flop stays last. The chains keep their members and their ends.

.. code-block:: text

   slice_cts: reordered 4 scan segments of 4449 flops, links between clock nets 3825 before and 679 after
   [INFO RSZ-0046] Found 1104 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1197 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure, after the tree and its repair (placement parasitics)
     - slice_cts_balance
     - location order, margin 12 ps
     - clock-net order, margin 12 ps
   * - hold buffers
     - 3,351
     - 4,006, stopped by RSZ-0060
     - 1,197
   * - worst hold slack at FF (ps)
     - +5.0
     - +4.4, repair unfinished
     - +10.7
   * - worst setup slack at SS (ps)
     - +36.0
     - +36.2 before repair
     - +30.3
   * - standard cell area (um2)
     - 3,427.3
     - not written
     - 3,269.5
   * - clk insertion delay, skew at SS (ps)
     - 331.0, 66.9
     - not written
     - 333.7, 77.9

The macros' buffers are now fed from the net that feeds their nearest leaf buffer, one level lower than in
slice_cts_balance. On placement parasitics the macros arrive at 328 to 334 ps against flops at 296 to 310 ps; in
slice_route_first the same estimate made the macros' feed about 20 ps slower than the extracted wires showed.
The routed figures are in slice_route_final.
