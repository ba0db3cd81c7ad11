top_cts_trial: the top's clock tree, four trials
=================================================

The top was synthesized, placed and given its tree against views of the slice written from the slice's tree
stage (4_cts.odb, placement parasitics), in a side work area (`make -f flow/top.mk top-cts` with TOP_WORK and
SLICE_ABSTRACT under build/toptrial, 4 threads). The tree stage takes the five lookup macros and the four slice
clock pins off clk, lets the tree builder clock the top's registers and clock gates, hangs each macro on the
register tree behind a BUFx12, and drives the slice pins from a trunk of five BUFx12 (port, turn, centre, west
and east). The register tree's first stage is then lengthened until the mean late arrival at the top's sinks
matches that at the slices' flops, taken as the slice pin's arrival plus the midpoint of the view's clock tree
path (194.8 to 239.1 ps). Figures are late arrivals at SS with the 5% derate, from the flow's stage report,
top sinks only.

The tree builder's own tree spread the top's sinks from 336.5 to 535.0 ps. Its insertion-delay balancing put up
to five delay buffers in front of the clock gates, and the gates whose flops lie across the spine (the lookup
unit's value, word, compare, result and spine gates and the dictionary loader's beat gate, 264 to 284 flops each
over up to 155 um) end deepest:

.. code-block:: text

   GATE  557.4  513.4   269 u_lookup.u_value_gate.u_icg        x 133-257 y 39-92
   GATE  546.2  506.5   284 u_lookup.u_word_gate.u_icg         x 165-236 y 6-90
   GATE  541.6  515.1   266 u_dict_load.u_beat_gate.u_icg      x 114-269 y 1-49
   GATE  418.2  417.4    40 u_dispatch.g_slice\[0\].u_head_gate.u_icg  x 4-19 y 91-94
   GATE  353.5  276.3   382 port (ungated flops)               x 11-353 y 1-94

(latest and earliest late arrival, flops, gate, box in um; tree builder with -no_insertion_delay.)

Four trials followed, each changing one thing for a cause read from the one before:

1. Delay every early group (a leaf buffer's, a gate's or a macro buffer's sinks) by one BUFx2 a round for three
   rounds toward the 90th percentile, as in the slice. The deep gates kept the latest tenth far behind, and the
   register-to-slice balancing swung by one BUFx4 each round without stopping, so it was given a stop on a change
   of sign.
2. Up to twelve BUFx2 a group a round, six rounds. The spread fell to 45 ps, but the latency stayed at 533 ps.
3. Clock gates whose flops span more than 50 um are copied before the tree (flow/scripts/top_cts.tcl): the flops
   are halved along the longer side of their box until each part spans 50 um or holds 24 flops, and each part
   gets a copy of the gate with the same clock, enable and test enable. 19 gates gave 41 copies, and the tree
   builder's spread became 296.9 to 494.2 ps. Balanced to the 90th percentile, the latest 10% stayed up to 50 ps
   behind the rest.
4. Copies, and the target raised to the 98th percentile, since skew and not insertion delay is the binding limit.

.. list-table::
   :header-rows: 1

   * - figure, after the tree and its repair
     - 1
     - 2
     - 3
     - 4
   * - late arrivals at SS (ps)
     - 391.3 to 530.9
     - 488.2 to 533.2
     - 458.3 to 515.1
     - 463.8 to 502.6
   * - insertion delay at SS (ps)
     - 530.9
     - 533.2
     - 515.1
     - 502.6
   * - skew at SS, top's sinks (ps)
     - 185.4
     - 106.8
     - 116.3
     - 96.3
   * - worst setup slack at SS (ps)
     - +10.9
     - +12.8
     - +15.1
     - +16.7
   * - worst hold slack at FF (ps)
     - +7.8
     - +7.9
     - +8.0
     - +6.0
   * - hold buffers
     - 1,585
     - 468
     - 1,529
     - 1,704
   * - standard cell area (um2)
     - 4,614.8
     - not kept
     - not kept
     - 4,733.7

Trial 4 is the stage that the top's run to GDS uses. Its cost is 2,210 balancing BUFx2 cells and 41 gate
copies, and its latency is about 500 ps, so the 5% derates alone take some 48 ps of the 100 ps skew limit. The
skew over every level is left to the flat measurement on the routed layout (scripts/clock_tree_figures.py),
because the slice's flops arrive some 20 ps either side of their mean. A shallower top tree, with the gates
placed at the centre of their flops and a hand-built trunk to the gate groups, would cut both the buffers and the
derate share, and was not tried.
