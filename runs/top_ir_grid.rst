top_ir_grid: the top's power grid against sign-off's drop limit
================================================================

The top's grid (flow/scripts/top_pdn.tcl) was rebuilt on copies of the routed top of top_route_second
(build/topflow/malaga_dje/results/asap7/malaga_dje/base/6_final.odb), and each candidate was measured with
analyze_power_grid at sign-off's power and sources. The chosen grid was then judged by sign-off itself:
`signoff run signoff/malaga_dje.toml --only ir -j 3 -D top_work=build/h_ir/topwork --out build/h_ir/so_new`, where
build/h_ir/topwork holds the rebuilt database as 6_final.odb. The run before the change is the same command on the
unchanged database (`--out build/h_ir/so_base`). Both runs drew 99.1 mW: 22.0 mW of the top's own instances, 3 mW
added to each lookup macro and 15.5 mW for each slice from the slice's own run.

Cause
-----

Sign-off feeds each net over its M9 pin shapes and puts a slice's whole current in at the centre of each of the
slice's M6 supply pins. At slice 3 the old VDD straps on M7 (10.8 um pitch) passed 2.9 um and 7.9 um from that
centre, so about half of the slice's 22 mA ran along 3 um of its 0.288 um pins and then up one M7 strap to M8 straps
21.6 um apart.
The slices were the worst places on VDD (6.4 to 6.95 mV). With the M6 resistance set a thousand times lower, the
slices fell to 1.1 mV, so the drop was in the pins and in the single loaded strap, not in the slice's vias.

The second cause was in the rows. The rows stop 1 um from each lookup macro, and at 5.4 um pitch the last M5 strap
often stood up to 5 um before a row's end: at the bucket table the next pair lay 0.13 um past the rails' end. The
hold bands in front of the macro pins hold the clock roots and repair buffers, so the end of the rails carried the
largest cells (clkbuf_0_clk_regs, wire10080) from one side only. With M1 to M4 and V1 to V4 set a thousand times
lower, these spots fell from 5.9 to 1.2 mV and from 6.1 to 2.1 mV. The flow's own estimate (slow corner, 0.63 V,
default activity, 33.8 mW) finds its worst drop, 2.89%, in the rows just below the two middle slices, and that spot
too follows the rails: the new upper grid alone took it to 2.65%, and M5 at 2.7 um to 1.30%.

Fix
---

M7, M8 and M9 are placed from the slices. The M7 pitch is a ninth of the slices' stride (96.768 um), so one VSS and
VDD pair, 0.096 um apart, stands on the pin centre of every slice. M8 runs per net at 10.8 um, each strap midway
between two pin rows of its net, so that no pin row is more than 2.7 um of M7 from M8. M9 has a pair at a quarter of
the stride, centred on each slice. The script computes the offsets from the slices' placement and pins and stops
(FLW-0942) if the stride is not nine M7 and four M9 pitches. M5 is strapped at 2.7 um, half the M6 pitch.

.. list-table:: Grid before and after
   :header-rows: 1

   * - layer
     - before
     - after
   * - M1, M2
     - followpins 0.018 um
     - unchanged
   * - M5
     - pair of 0.12 um, spacing 0.072, pitch 5.4 um
     - pitch 2.7 um
   * - M6
     - pair of 0.288 um, spacing 0.096, pitch 5.4 um
     - unchanged
   * - M7
     - pair of 0.544 um, spacing 0.544, pitch 10.8 um
     - pair of 0.544 um, spacing 0.096, pitch 10.752 um, centred on each slice
   * - M8
     - pair of 1.6 um, spacing 1.6, pitch 21.6 um
     - 1.6 um each net, pitch 10.8 um, midway between slice pin rows
   * - M9 (pins)
     - pair of 1.6 um, spacing 1.6, pitch 21.6 um, 21 pins a net
     - pair of 1.6 um, spacing 1.2, pitch 24.192 um, centred on each slice, 19 pins a net
   * - cuts
     - V6 at 0.078 um, V8 at 0.114 um
     - unchanged

Results
-------

.. list-table:: Static drop, before and after
   :header-rows: 1

   * - measure
     - before VDD
     - before VSS
     - after VDD
     - after VSS
   * - sign-off, % of 0.7 V (limit 2%)
     - 0.992
     - 0.889
     - 0.358
     - 0.383
   * - sign-off, worst place
     - u_slice3, 6.95 mV
     - clkbuf_0_clk_regs, 6.22 mV
     - clkbuf_2_3__f_clk_regs, 2.50 mV
     - clkbuf_0_clk_regs, 2.68 mV
   * - the slices, mV
     - 6.36 to 6.95
     - 4.30 to 5.70
     - 1.92 to 1.93
     - 2.02
   * - flow's estimate, % of 0.63 V
     - 2.89
     - 2.92
     - 1.30
     - 1.19
   * - bumps on a 50 um lattice, %
     - 2.49
     - not run
     - 0.93
     - not run

The flow's estimate was repeated on each rebuilt copy with the flow's libraries, SDC and SPEF, and gives the final
report's figures on the old grid. The bump row feeds VDD only at 45 squares of 1.6 um on the M9 strap nearest to each
point of a 50 um lattice, to see how much of the gain rests on sign-off's feed over whole straps. The upper grid
without the M5 change gave 0.74% (VDD) and 0.75% (VSS) in the same analysis.

.. list-table:: Share of routing track length taken by the grid
   :header-rows: 1

   * - layer
     - before
     - after
   * - M5, outside the slices
     - 9.8%
     - 16.5%
   * - M6, outside the slices
     - 15.2%
     - 15.5%
   * - M7, outside the slices
     - 12.5%
     - 12.8%
   * - M7, over the slices
     - 13.0%
     - 13.4%

A track counts as taken where a signal wire of the layer's width would break the 0.072 um spacing to a strap. M8 and
M9 carry no signals (MAX_ROUTING_LAYER is M7). Global routing of the old top used 9.1% of M5 and 2.5% of M7, but
the channel between value bank 1 and the bucket table has 47.9% of its M5 track length in signal wire, and there the
M5 grid goes from 6.5% to 16.7% of the tracks.

VDD before and after, from sign-off's voltage files (flow/scripts/ir_map.py, 2.7 um tiles, full red at 7 mV):

.. image:: top_ir_grid_before.png

.. image:: top_ir_grid_after.png

Checks
------

- check_power_grid finds both nets connected, with no unconnected instance, on the grid rebuilt on copies of
  2_floorplan.odb, 3_place.odb and 6_final.odb, and `signoff run ... --only grid` on the rebuilt copy passed 7 of 7.
  Each slice keeps 160 V6 arrays (4,480 cuts) on each net.
- From the rebuilt database, the closest V6 cuts are 46 nm apart (deck 45 nm), V7 46 nm (45 nm) and V8 74 nm
  (57 nm). Every M7 strap edge is on the 32 nm grid of the deck's M7 rules, where none of the old straps' edges was.
- The M7 pair must stay in one add_pdn_stripe: as two commands with -nets, pdngen left out one net's M7, M8 and M9
  without a warning, and only check_power_grid showed it.

Not checked
-----------

The flow was not run again from the floorplan, so routing, timing, the kit's DRC deck and LVS have not seen the new
grid. The rebuilt copies keep the old signal routing, which now crosses the new straps. The M5 channel beside the
bucket table is the place to watch at the next global route. The bump row covers VDD only, and the project has no
bump plan: sign-off's power.sources is not set, so its check feeds every M9 pin shape as an ideal source. Current
density was not judged. The grid's sizes now stand in the [grid] table of flow/malaga_dje/floorplan.toml, and the
floorplan stage builds it without error from the synthesized top. The top routed in top_route_third was built on the
old grid, which sign-off already passes at 0.992%, so the new grid first meets routing in the next whole run.
