top_leaf_split: the top's tree stage with wide leaf groups split
=================================================================

signoff_run22's top failed sign-off's clock slew at TT: 99.7 ps against 60 ps at g_slice_reset[1].reset_q, and
over 60 ps at the three other registers of the same net, clknet_balance_98419574. A balancing BUFx6f drove the
four registers over 77 um of the band above the lookup macros (x = 145 to 222 um), with 29.3 fF of routed wire.

What was read
-------------

- In sign-off's TT session of signoff_run22's top (its sta.tcl set-up, sign-off's TT parasitics), the four pins
  read 99.7, 89.6, 80.8 and 78.5 ps. With the driver replaced in place, BUFx12f read 90.0 ps at worst, BUFx16f
  87.8 ps and BUFx24 86.5 ps: the wire binds, not the driver.
- Over all clock nets of that session, this is the only net that drives registers with an edge over 60 ps. The
  slower edges (up to 209 ps) are at the inputs of the tree's own buffers, which sign-off's clock slew check does
  not count.
- On signoff_run22's tree database, four buffers drive registers spread over more than 30 um (half-perimeter):
  35.7, 37.2, 46.5 and 77.9 um.

Change
------

flow/scripts/top_cts_repair.tcl splits, after the balancing cells are sized, each buffer that drives registers
spread over more than DJE_TOP_LEAF_SPAN (40 um, flow/malaga_dje/config.mk) into parts of at most half that span,
each with a copy of the buffer at its centre fed from the buffer's own input net.

Trial
-----

The top's tree stage (make -f flow/top.mk top-cts, 4 threads) on a copy of signoff_run22's placed top, with the
change: two buffers split (9 registers over 46.5 um into 4 parts, the 4 registers over 77.9 um into 3 parts), 5
copies. Against signoff_run22's tree stage: setup +9.0 ps and hold +40.8 ps at FF, both unchanged; clk's late
arrivals 402.9 to 426.7 ps at SS against 402.9 to 423.0 ps (spread 23.8 ps against 20.1 ps); 1,179 clock tree
cells against 1,174; 8,620 hold buffers against 8,622.

Not done
--------

The trial was not routed, so its clock slew at TT is not measured. The change is in the flow from this commit on
and takes effect at the next run of the top's tree stage.
