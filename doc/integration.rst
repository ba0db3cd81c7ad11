Integration notes
=================

Malaga-DJE is delivered as one hard block, malaga_dje, that holds four placements of the hardened slice dje_slice and the top's own logic and macros. This page tells you what the chip needs to provide around it. The ports, registers and transfer rules are in *Malaga-DJE interface*, and the floorplan and budgets in *Malaga-DJE specification*.

Instantiation
-------------

The block has no parameters. MISS_ENTRIES is fixed at 12 inside the slice and is not visible at the ports. Tie scan_en and test_mode low in functional use. The RTL in rtl/ is the reference for simulation, with the macro models in models/ and the kit's ICG cell, and the file list is design.json's "files".

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - notes
   * - clk
     - 920 MHz (960 MHz in the second revision)
     - memory fabric clock; pin on the south edge beside the macro row
   * - hclk
     - 400 MHz
     - AHB-Lite clock, asynchronous to clk

The chip's tree must balance the engine's clk pin against its neighbours. The block's own insertion from its clk pin to every flop and macro is held to at most 595 ps at SS with the late derate, and its skew to at most 100 ps. rst_n may be asserted asynchronously and must stay low for at least 8 clk cycles. hresetn is synchronous to hclk and must stay low for at least 2 hclk cycles. Either may be applied alone.

Port timing
-----------

External delays are shares of the period of each interface's clock, counted from the mean clock arrival at the block's port registers. Inputs are modelled as driven by BUFx4_ASAP7_75t_R and outputs as loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - budget outside the block
   * - s_axis_probe_*
     - west
     - 40% of the clk period
   * - m_axis_result_*
     - east
     - 45% of the clk period
   * - s_axis_dict_*
     - south
     - 55% of the clk period
   * - ahb_*, hresetn
     - south
     - 50% of the hclk period
   * - scan_*
     - south
     - 20% of the shift period (10 ns)

s_axis_probe_tready, s_axis_dict_tready and m_axis_result_tvalid come from registers, gated by the clk domain's synchronized reset, and m_axis_result_tready feeds only the output register's load enable and the output FIFO's read side.

Power
-----

The block's supply pins VDD and VSS are on M9. M8 and M9 carry the block's own mesh, and the chip's bumps or straps must feed it. The static drop limit of 3% a rail is shared as 1% inside a slice and 2% at the top. The drop is computed with 3 mW for each 256x256 macro, 2 mW for each 256x128 and 1 mW for each 64x64 at full access, added to the macros' Liberty power.

Test
----

In scan shift, drive scan_en and test_mode high and run clk and hclk at 100 MHz. The block has eight chains, scan_in[n] to scan_out[n]. Chains 0 to 6 are on clk and chain 7 on hclk. The chains use scan flops with only an inverted output, so a chain may invert its data. On the placed databases chains 0 to 3 hold 3,336 flops each, chains 4 to 7 hold 4,321, 4,322, 2,096 and 244, and only chain 4 inverts. These figures come from the scan shift simulation of the placed top and will move with the final layout.

Views
-----

The hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC by mode) are not built yet, because the top has not been routed. The SDCs in constraints/ are the ones that the views will be timed with: constraints/malaga_dje.sdc reads the mode from SIGNOFF_MODE (func or shift).
