top_route_fifth: margins from what the routed extraction took from the global route's estimate
===============================================================================================

signoff_run10's routed top missed sign-off by 20.3 ps of hold at FF on 8 scan endpoints, 6.3 ps of setup at SS on 7
endpoints and 2 slice inputs over the views' 60 ps slew limit (runs/top_route_fourth.rst), although the repair
after global routing had met its margins (setup 10 ps, hold 15 ps, slew 20%). This record measures how far the
estimate was off on those paths, sets the margins from it, and gives the result of the whole run signoff_run12,
whose top was built with them.

The estimate against the routed extraction
------------------------------------------

signoff_run10's top after global routing (5_1_grt.odb) was timed again in func with the parasitics that the
repair after global routing uses (estimate_parasitics -global_routing), at FF for the four worst hold endpoints of
sign-off and at SS for setup, and set beside sign-off's timing of the routed top:

.. list-table::
   :header-rows: 1

   * - endpoint
     - global route's estimate
     - sign-off, routed
     - lost
   * - hold, u_merge.g_fifo[7].entry[10]/SI (from u_dict_load.packet_active)
     - +18.7 ps
     - -20.3 ps
     - 39.0 ps
   * - hold, u_merge.g_fifo[3].entry[27]/SI (from u_cdc.holding[49])
     - +22.9 ps
     - -10.5 ps
     - 33.4 ps
   * - hold, u_merge.g_fifo[5].entry[27]/SI
     - +24.5 ps
     - -9.5 ps
     - 34.0 ps
   * - hold, u_merge.g_fifo[6].entry[65]/SI
     - +26.6 ps
     - -8.8 ps
     - 35.4 ps
   * - worst setup at SS
     - +12.6 ps
     - -6.3 ps
     - 18.9 ps

On the first of them the launching clock arrives at 269.6 ps on the estimate and at 245.7 ps routed, 23.9 ps
earlier, while the capturing FIFO slot's clock is the same (328.6 and 329.0 ps), and the data path is 14.9 ps
faster routed. The estimate thus takes the launching branch of the register tree as slower than its routed wires
are; the slots' gated subtree, with three levels of balancing cells, it gets right. The two slice inputs over
their limit, u_slice1/rtn_bucket[94] and [126], are nets 42 and 51 um wide from a BUFx6f at x = 196 and 209 um to
the slice's pin and a BUFx2; repair_design had held them under 48 ps (80% of 60) on the estimate, and they came to
66.0 and 63.3 ps routed, at least 37% over.

The margins
-----------

From the tree on, the top's repair now keeps 45 ps of hold (39.0 ps, the largest loss, and 6 ps more), 30 ps of
setup (18.9 ps and 11 more) and 40% of the slew limit (flow/malaga_dje/config.mk). The slice keeps its own (20 ps
setup, 12 ps hold), since its sign-off met them. A closer cause, the estimate's resistance for the launching
branch, is not corrected here: the platform's layer resistances would need fitting to the extraction rules, which
needs a routed run to fit and another to judge.

Result
------

The top of the whole run signoff_run12 (commit dbd4089) was built with these margins (runs/signoff_run12.rst):

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_run10
     - signoff_run12
   * - worst hold at FF after global routing (flow's estimate)
     - +15.0 ps
     - +15.5 ps (u_dict_load D pins; the FIFO slots' scan inputs at +55 to +78 ps)
   * - worst setup at SS after global routing
     - +12.6 ps
     - +24.4 ps (the margin of 30 ps not reached)
   * - hold buffers (tree stage, and in all)
     - 2,193, 2,418
     - 9,423, 10,505
   * - setup at SS, sign-off
     - -6.3 ps
     - +31.5 ps
   * - hold at FF, sign-off
     - -20.3 ps
     - +10.9 ps
   * - slew, sign-off
     - 2 slice pins over
     - met
   * - standard cell area
     - 5,298.6 um2
     - 6,465.9 um2
   * - late spread of the top's register sinks, after the tree stage and routed
     - 31.2 ps, 72.7 ps
     - 59.2 ps, 99.6 ps

Timing, slew and flat timing now pass at the top, at the cost of 8,100 more hold buffers. The slew margin did
more than it was meant to: SLEW_MARGIN is read by every repair_design of the flow, so the placement's repair also
ran at 40% (1,193 buffers, against 432 at 20%), and on that placement the tree builder's latest branch came out
49 ps above its balancing target. The register tree's wider spread breaks sign-off's port skew of clk (64.7 ps
against 54.3 ps on 20 of 669 port registers, runs/signoff_run12.rst). The next run should keep the 40% to the
repair after global routing. A hold margin aimed at the paths that lose hold (the launching branches that the
estimate makes slow), in place of one margin for every endpoint, would also cost fewer buffers.
