top_place_fix: the top's long paths shortened in the RTL
========================================================

top_place_trial met 1086.9 ps by 2.5 ps and missed 1041.7 ps by 24.1 ps, on paths whose causes were in the RTL. The ECO to 960 MHz may touch only 4% of the cells, so the top's own paths were given at least 60 ps at 1041.7 ps in the RTL:

- The port gates of s_axis_dict_tready and m_axis_result_tvalid take their reset from a second synchronizer behind the first, so their net has a fanout of two instead of every clk flop. It asserts with the first and releases two edges after it.
- The dispatcher, lookup unit, merge and loader register their own idle, and the top registers each slice's idle term, so the engine's idle is the old value one cycle later. A mode change waits one more quiet cycle to match.
- The probe port registers its lane count with the lane valids, so the probe counter adds a registered number.
- The dictionary loader computes its next ready for both outcomes of the handshake and selects last.

The top was placed again with the same slice abstract (`make -f flow/top.mk top-synth top-floorplan top-place`). Slack at 1041.7 ps comes from the same placement timed with only the period changed.

.. list-table::
   :header-rows: 1

   * - path (slack in ps, SS func)
     - before at 1086.9
     - after at 1086.9
     - before at 1041.7
     - after at 1041.7
   * - worst of clk
     - +2.5
     - +102.8
     - -24.1
     - +82.4
   * - synchronized reset to s_axis_dict_tready
     - +2.5
     - +253.2
     - -17.8
     - +232.9
   * - engine idle to the crossing's quiet register
     - +21.1
     - +519.2
     - -24.1
     - +474.0
   * - worst counter bit
     - +45.1
     - +159.5
     - -0.1
     - +114.3
   * - s_axis_dict_tvalid to the loader's ready
     - +60.8
     - +153.6
     - +40.5
     - +133.3

.. code-block:: text

   worst setup slack   102.8 ps
   worst hold slack    11.7 ps (ideal clocks)
   logic cells         26417, and 7468 tap cells

The worst paths now run from s_axis_dict_tvalid into the loader's beat registers, through the fanout of the handshake. Visible timing moved by one cycle: a mode change takes effect three edges after its request is applied to an idle engine instead of two, and s_axis_dict_tready opens at the fifth edge after rst_n rises instead of the fourth. Not checked: clock trees, routing, hold at FF and the crossings check on the second synchronizer.
