slice_place_e8: first slice placement, MISS_ENTRIES = 8
=====================================================

The first full-size slice went through synthesis, the scan swap, the generated floorplan, the grid and placement with `make -f flow/flow.mk slice-place` at 8 threads, from commit 5d223aa's RTL.

.. code-block:: text

   outline             80.784 x 98.010 um
   worst setup slack   63.2 ps
   total setup slack   0.0 ps
   worst hold slack    10.1 ps (ideal clocks)
   standard cell area  2311.5 um2
   logic cells         13113, and 1111 tap cells
   scan flops          3518, and 0 flops off the chains

The ten worst paths all run from the return entry register of dje_miss (u_miss.return_entry) to the ask-again slot and second-bucket registers, 934 to 966 ps, mostly the fanout buffering of the entry decode and the scan flop's clock-to-output of about 83 ps. They meet the period with room, so no RTL change followed. The translation read into the build table address (the one-cycle decision path) has +139 ps.

The slice came out at 13,113 logic cells against the 21,000 of the estimate, so MISS_ENTRIES was raised (slice_place_e12). Nothing was left unchecked beyond what this stage cannot judge: hold with a real clock tree, routing and IR drop.
