top_floorplan_ratio: a band that routes, with the die lengthened to keep its ratio
==================================================================================

The first routing attempt (top_route_first) overflowed because every bus that runs along the die has only the
band between the lookup macros and the slices, and M6 over the macros, for its horizontal runs. A 26 um band
routed nearly (top_floorplan_band) but took the outline to 1.71:1. The floorplan generator now lengthens the die
to a given ratio and centres the slice row, so the band can grow without losing the outline. The slice channels
stay at 10.4 um, and the spine's ends gain room beside the end slices for the dispatcher and the merge.

Each variant was synthesized, floorplanned and placed in a work area of its own with a copy of the floorplan
settings, and then taken straight to global routing with 30 congestion iterations (no clock tree), against the
views of the first routed slice.

.. list-table::
   :header-rows: 1

   * - variant
     - band (um)
     - die (um)
     - ratio
     - overflow after 30 iterations
     - worst setup slack at placement, SS (ps)
   * - fp1
     - 26
     - 423.4 x 223.0
     - 1.90
     - 188
     - +87.7
   * - fp2
     - 26
     - 445.8 x 223.0
     - 2.00
     - 175
     - +63.3
   * - fp3
     - 32
     - 434.6 x 229.0
     - 1.90
     - 50
     - +82.5
   * - fp4
     - 38
     - 446.7 x 235.2
     - 1.90
     - 0
     - +64.7
   * - fp5
     - 32, and at most 40% cell density over the band's central 120 um
     - 434.6 x 229.0
     - 1.90
     - not reached: detailed placement failed (DPL-0036)
     -

.. code-block:: text

   fp4, global routing at placement
   M4             1449675        276776           19.09%             0 /  0 /  0
   M6             1116225        219350           19.65%             0 /  0 /  0
   Total          8582717       1128359           13.15%             0 /  0 /  0

In fp3 all 47 congested tiles lay within 10 um of the die's centre line, between y = 100 and 123 um, where the
lookup unit's logic sits in the band and every bus along the die crosses it. Lengthening the die alone (fp2
against fp1) hardly helped, because the extra room is at the ends, not at the centre. A partial blockage over the
centre of the band (fp5) pushed more cells into the rows beside the macros than legalization could place.

The band of 38 um (fp4) was taken into the committed floorplan: spine 126 um, die 446.7 x 235.2 um (1.90:1).
The top's own cells take 7.9% of the rows left by the slices and macros, so the die is set by routing, not by
cell area. The clock tree and routing of this floorplan are in top_route_second.
