top_drc_via_clash: the M6 bends at the lookup macros
=====================================================

The top's first whole sign-off run (top_signoff_first) reported 40 markers of M6.AUX.3 ("M6 may not bend") at x 219.4
to 222.1 um, y 88.23 um, and the router's own check was clean. The deck's rule is `m6.corners(0..90).sized(1.nm)`,
so any M6 polygon that is not a plain rectangle is flagged.

Cause
-----

Each marker is a 2.5 nm box on an inside corner of the top's VDD M6 strap at y 88.233 to 88.521 um, where an M5
strap of the macro grid ends at the top edge of the lookup macros (y 88.32 um). pdngen joins the two with a via array
named after its cuts alone, VIA56_1_2_66_58, with an M6 pad of +-43 nm that fits the 87 nm overlap with 1 nm to spare.
The slice's grid has a via of the same name with a +-45 nm pad, made for its own 91 nm overlap. The GDS merge
(6_1_merge) keeps the top's via cells and then reads the slice's 6_final.gds, and a cell read under an existing name
adds its shapes to that cell. Every one of the top's 60 such vias (12 straps over each of the five lookup macros)
thus got a 104 x 1 nm pad hanging below the strap's edge, with two inside corners. Sign-off draws a sample of the
windows, so it showed 40 of the 120 corners.

A comparison of the two DEFs' via tables and of the via cells in the merged GDS found this the only clashing name
whose shapes differ. The 13 other shared via cells are identical.

Fix
---

flow/top.mk writes a copy of the slice's GDS with its VIA_* cells renamed dje_slice_VIA_* (flow/scripts/slice_gds_vias.py)
and the top's merge reads that copy. Standard cells keep their names, since sign-off matches them to the kit by name.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - M6.AUX.3 on the whole top, the deck's M4 to M7 bend rules
     - 120
     - 0
   * - the kit's full deck on two 10 um windows at x 214 and 115 um
     - 15 M6.AUX.3
     - 0, and no new marker of any rule
   * - layers changed by the merge with renamed vias
     - 
     - 60 M6 pieces of 0.104 x 0.001 um, nothing else

The fix was tested by merging the signed-off top's DEF again through the changed make target (`top-slice-gds` and the
flow's `do-gds`). The top routed in top_route_third is the first to carry it through sign-off's own DRC check. The
merge still doubles the shapes of standard cells used in both levels; they are identical, so they change no rule
but double the stock marker counts of those cells.
