top_floorplan_band: a wider band between the macros and the slices
===================================================================

top_route_first stopped in global routing with 16,154 units of overflow, because the nets that run along the die
have only the 7.8 um band between the lookup macros and the slices, and M6 over the macros, for their horizontal
runs. To judge the fix, the top was floorplanned and placed with the spine 20 um taller and the macros kept 26 um
(in place of 6 um) under the slices, in a side work area with a copy of the floorplan settings, and then taken
straight from placement to global routing with five congestion iterations (no clock tree).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              925658        236689           25.57%             4 /  0 / 152
   M4              916562        241346           26.33%             6 /  0 / 220
   M6              791768        225558           28.49%             4 /  0 / 92
   Total          5638408       1075520           19.07%            14 /  5 / 487

.. list-table::
   :header-rows: 1

   * - figure
     - committed floorplan (top_route_first, after the tree, 60 iterations)
     - band of 26 um (placement, 5 iterations)
   * - die (um)
     - 381.0 x 203.0 (1.88:1)
     - 381.0 x 223.0 (1.71:1)
   * - global route overflow
     - 16,154
     - 487
   * - worst setup slack at placement, SS (ps)
     - +105.7
     - +86.4

The remaining overflow lies over the bucket table and in the band above it, where the return buses leave the
lookup unit for the four slices. The wider band routes, but it takes the outline to 1.71:1, outside the band of
1.8 to 2.2 that the project's floorplan check holds for the specification's "about 2:1", so the committed
floorplan was left as it is. The next floorplan must give the spine's horizontal nets room without losing the
outline's ratio, for example with the macro row lowered and split so that the band widens at the centre only, or
with the return buses registered per slice pair. Neither was tried.
