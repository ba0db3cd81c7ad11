slice_route_second: the slice rebuilt from the frozen RTL, to GDS and sign-off
=============================================================================

The slice was rebuilt from synthesis with `make -f flow/flow.mk slice-synth slice-floorplan slice-place
slice-layout` at 8 threads, after three changes. The RTL's simulation checks now wait for a full reset of eight
cycles and stand outside synthesis, because gate simulation from a random start (test=reset_clk) tripped them
after a reset of one or two cycles. Although the change adds no logic, it moved ABC's mapping: the synthesized
slice has 15,924 cells, against 16,863 before. The tree stage now repairs slew with a 20% margin ahead of timing
repair, because 53 scan enable pins broke their 320 ps limit after routing in slice_route_final. Setup is
repaired with 20 ps of margin in place of 10, because slice_route_final lost 16 ps between the tree and sign-off.

.. code-block:: text

   slice_cts: round 2, late arrivals 291.0 to 334.0 ps, target 301.6 ps, 1 groups delayed
   slice_cts: reordered 4 scan segments of 4449 flops, links between clock nets 3796 before and 697 after
   [INFO RSZ-0032] Inserted 1190 hold buffers.
   worst slack max 28.7
   worst slack min 11.1

Detailed routing took 53 minutes and ended with no violation. The whole `signoff run signoff/dje_slice.toml
--record` then passed every check but gate simulation, which failed on the same reset hazard in the top's
dispatcher, lookup unit and merge, whose RTL the slice's bench simulates around the slice's netlist. Those three
were changed in the same way (their synthesized netlist is unchanged but for source line attributes), gate
simulation then passed 24 of 24 on its own, and the whole run was repeated: SIGNOFF PASS. It was repeated once
more on the frozen RTL, after the dispatcher's and lookup unit's check enables were moved into their assertion
blocks for sign-off's design check (the slice's synthesized netlist is byte for byte the one that was routed).
The figures below are from these runs, which agree.

.. list-table::
   :header-rows: 1

   * - figure
     - slice_route_final
     - this run
   * - synthesized cells, placed cells
     - 16,863, 19,918
     - 15,924, 18,920
   * - setup at SS, func (ps)
     - -6.1
     - +31.4 (u_miss.return_entry to u_miss.second_bucket)
   * - hold at FF, func (ps)
     - +7.2
     - +7.5
   * - slew over the limit
     - 53 pins
     - 0 (worst 310.3 ps at a clock gate's output)
   * - clk latency, skew of the slice (sign-off, SS)
     - 
     - 268.1 ps mean arrival, 29.6 ps
   * - insertion, skew with derates (flow report, SS)
     - 314.1 ps, 71.0 ps
     - 311.5 ps, 78.4 ps
   * - hold cells
     - 1,252
     - 1,303
   * - IR drop, VDD and VSS
     - 0.445%
     - 0.442%, 0.424%
   * - power, test=workload at TT
     - 15.6 mW
     - 15.5 mW
   * - mutants, all and control
     - 80%, 95%
     - 90%, 95%
   * - DRC (36 of 99 windows), LVS
     - 0, pass
     - 0, pass

The SLVT share of the routed slice is 1.0% of its cells (0.56% of their area), the scan shift simulation passes
through all four chains of the routed netlist, and the four-state reset simulation passes. The deck ran on 36 of
the die's 99 windows, as sign-off draws them; the other windows were not checked.
