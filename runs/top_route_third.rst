top_route_third: the top with its new trunk, balancing and repair modes
=======================================================================

The top was built again from synthesis at commit 10d74a7, in a worktree of that commit at 8 threads: `make -f
flow/top.mk top-synth top-floorplan top-place` and then `top-layout`, on the slice of slice_route_third and its
views (flow/top.mk top-abstract, with sign-off's parasitics from `signoff run signoff/dje_slice.toml --only
parasitics`). It used the grid of top_route_second; the grid of top_ir_grid was committed after it. The clk pin,
trunk and balancing are those of clock_trees_second. A first run of this build, with its early groups delayed in
front of their drivers, was stopped in detailed routing after its tree report showed 111 ps of late spread over the
top's own sinks. Detailed routing took 66 minutes and ended with 0 violations. The whole sign-off run is
`signoff run signoff/malaga_dje.toml -j 11 --record` from commit af83625.

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_second and top_signoff_first
     - top_route_third
   * - clk pin
     - x 111.2 um, west of the macro row
     - x 200.8 um, in the channel east of value bank 1
   * - slice clock pins, late at SS
     - 277.1 to 298.1 ps, slew 82 to 111 ps
     - 209.6 ps at the estimate, within 0.4 ps, slew 15.5 ps
   * - insertion over every level (scripts/clock_tree_figures.py)
     - 612.6 ps
     - 533.3 ps (limit 595)
   * - skew over every level
     - 183.4 ps
     - 128.9 ps (limit 100)
   * - top's own sinks, late
     - 
     - 464.0 to 527.9 ps, mean 490.5
   * - slices' flops, late
     - 
     - 493.3 to 533.3 ps, means 509.0 to 512.6
   * - sign-off slack (setup at SS, hold at FF, both modes)
     - hold -13.4 ps on 60 endpoints
     - met at every corner and mode (the pending row is now empty)
   * - sign-off clock slew at TT (limit 60 ps)
     - 109.2 ps at 68 pins
     - 60.285 ps at 4 pins
   * - sign-off slew
     - 446 pins over 320 ps at SS
     - 90 pins at SS, worst u_slice0/replay_enable 232.9 ps against the view's 60 ps, and 453.1 ps at a clock gate's SE
   * - sign-off IR, power
     - stopped on the locked macro list
     - pass
   * - flat timing, func SS setup
     - -20.4 ps on 2 endpoints
     - -7.58 ps on 1 (u_merge.issue_history[1] to u_slice0/u_replay.replay_starved)
   * - flat timing, hold at FF
     - -29.0 ps on 60 endpoints
     - +0.62 ps
   * - shift, unconstrained endpoints
     - 4
     - 0
   * - hold cells at the top
     - 2,019
     - 2,584
   * - routed wire
     - 
     - 705,003 um

Clock
-----

Insertion now meets its limit. Skew misses by 28.9 ps for two reasons that the tree report shows. The top's own
sinks spread over 63.9 ps once routed, against 29.9 ps at the tree's placement estimate, and their earliest early
arrival (404.5 ps, the dictionary loader's table write data) sets the skew's low end. Their mean also came out
20 ps before the slices' flops, which were balanced to within 7.3 ps at the estimate. The slices' own spread of
36.5 ps adds the rest. The next attempt has to balance at the extracted parasitics rather than the placement
estimate (a balancing pass on the routed database, by the ECO stage), and to narrow the slice's tree.

Slew at the slice inputs
------------------------

The views now carry max_transition 60 on every slice input, and sign-off holds the top to it. The flow's repair did
not meet it on 90 pins at SS, worst at u_slice0/replay_enable (232.9 ps), which is the same net behind the flat
setup miss: the slow edge slows the slice's own hold cell. repair_design was run with 20% slew margin, so why it
left these pins is not yet known; the next step is to read that net's driver and route.
