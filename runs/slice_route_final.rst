slice_route_final: the slice to GDS in the committed flow, and its sign-off run
================================================================================

The slice was built from RTL to GDS with the committed stages (`make -f flow/flow.mk slice-place slice-layout`,
8 threads) after the scan outputs were buffered and the chains restrung along the tree (slice_cts_scan_reorder).
Global routing ended with no overflow, and detailed routing reached no violations after 72 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1309.
   [INFO DRT-0199]   Number of violations = 999.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.

`signoff run signoff/dje_slice.toml` then ran every check on that database (SIGNOFF FAIL). Most failures were
rows of signoff/pending under which nothing failed any more, which were removed. What remains:

.. code-block:: text

   OPEN  slack        fail setup/func/SS: -0.006119 ns, u_miss.return_entry[0]$_DFF_P_/QN to
                      u_miss.second_bucket[7]$_SDFFE_PP0P_/D; 6 of 9409 endpoints miss, by 0.01967 ns in all
   OPEN  electrical   fail slew/func/SS: 53 pins over; worst u_replay.g_place[4].row_bank[14]$_DFF_P_/SE 0.3722 ns
   FAIL  mutants      fail all: 80 % (at least 85), 24 of 30 caught
   OPEN  structure    fail unread_input: 28 unread inputs
   OPEN  gatesim      22 of 24 items passed (test=reset_clk from a random start)

.. list-table::
   :header-rows: 1

   * - figure
     - slice_route_first (trial)
     - this run
   * - worst setup slack at SS, func (ps)
     - +13.5
     - -6.1
   * - worst hold slack at FF (ps)
     - +2.8
     - +7.2
   * - insertion delay, skew at SS (ps, flow stage report)
     - 323.1, 71.7
     - 314.1, 71.0
   * - hold buffers
     - 3,419
     - 1,252
   * - placed cells, standard cell area (um2)
     - 21,357, 3,432.3
     - 19,918, 3,274.0
   * - global route overflow, router violations
     - 0, 0
     - 0, 0
   * - DRC (36 of 99 windows), LVS, antennas
     - not run
     - 0, pass, pass
   * - static IR drop (share of the supply)
     - not run
     - 0.445% (limit 1%)
   * - power at the workload (mW)
     - not run
     - 15.6, of which 13.0 in the macros

The setup miss is on the path that limited the trial too: the return entry register fans out through three
placement buffers to the twelve entries' bucket selection, and routing added some 20 ps to it. A timing repair on
the routed database was written as a stage of its own (flow/scripts/eco_timing.tcl, `slice-repair`): it repairs
setup and hold with the extracted parasitics, legalizes only the new and resized cells, takes the wires off their
nets and routes them again. Five cells were resized and sixteen hold buffers added (20 cells touched, 39 nets).
Its detailed routing first stopped on a scan enable pin of an untouched flop (DRT-1231), which the stage now
handles by routing that pin's net again; ripping up every net within 2 um of a touched cell (2,422 nets) did not
converge in reasonable time, and the run with only the touched nets was stopped at 1,548 violations for lack of
time. The signed-off slice is therefore the unrepaired database.

The slew misses are on the scan enable tree to the replay places, whose last buffers drive too many SE pins at
the functional period's slew limit. The mutant survivors and the unread inputs are listed in signoff/pending.
