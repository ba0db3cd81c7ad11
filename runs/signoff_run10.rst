signoff_run10: the first whole make signoff
===========================================

`make signoff` (scripts/signoff.sh, which runs scripts/stage.py on scripts/signoff_stages.toml) ran from an empty
build folder in a checkout of its own, with SIGNOFF_CORES=10 and then 12. It did not run at one commit. It was
started at commit b3e0418 at 04:49 and stopped and resumed twice:

- at 06:25, at the same commit, with 12 cores in place of 10, because the top's synthesis (8 threads) waited for
  the slice's sign-off (4 threads) within 10;
- at 06:43, at commit db9837d, because the slice's final stage had written a database after the clock trim's
  extraction, whose wires then failed sign-off's routing, DRC and LVS checks, and the top's placement report had
  sourced the trim and stopped (both mended at db9837d).

The runner kept every stage whose inputs were the same at db9837d as when it ran (the slice from synthesis to
detailed routing, the reset checks and the self-tests), and ran the rest again. The figures below are thus those
of commit db9837d's flow, with the slice's first stages run at b3e0418 on the same inputs.

Stages
------

.. list-table:: Stages, minutes and threads (the last part, from 06:43)
   :header-rows: 1

   * - stage
     - result
     - minutes
     - threads
   * - slice_synth, slice_floorplan, slice_place, slice_cts
     - passed (first part)
     - 0.6, 0.5, 1.9, 2.0
     - 8
   * - slice_route
     - passed (first part)
     - 82
     - 8
   * - slice_final
     - passed
     - 2.3
     - 8
   * - slice_parasitics, slice_views
     - passed
     - 1.8, 0.9
     - 2
   * - slice_signoff
     - SIGNOFF OPEN (routing)
     - 14.5
     - 4
   * - top_synth, top_floorplan, top_place, top_cts
     - passed
     - 0.6, 0.7, 7.1, 5.1
     - 8
   * - top_route
     - passed, 0 router violations
     - 79.4
     - 8
   * - top_final
     - passed
     - 7.0
     - 8
   * - top_signoff
     - SIGNOFF FAIL (slack; clocks on a stale pending row)
     - 22
     - 10
   * - scan_shift, slvt_share, floorplan and the self-tests
     - passed
     - 21 (scan shift)
     - 1
   * - flat_timing
     - FAIL (hold)
     - 2.1
     - 4
   * - clock_tree
     - FAIL (skew)
     - 1.3
     - 1
   * - handoff_920
     - passed
     - 2.6
     - 2

The first part (04:49 to 06:25) took 87 minutes to the slice's views, 82 of them in the slice's routing; the last
part took 130 minutes, 79 of them in the top's routing. From the start to the hand-off views the run took 4 hours
and 4 minutes of wall time, of which about 20 minutes went to the two resumes.

Sign-off
--------

::

   SIGNOFF OPEN dje_slice (not signed off): 28 passed; open: routing; not applicable: frozen, antenna, rebuilt,
                levels, faults
   SIGNOFF FAIL malaga_dje (not signed off): 26 passed; failed: slack, clocks; open: electrical, levels;
                not applicable: frozen, antenna, rebuilt, faults
     fail setup/func/SS: -0.006339 ns (at least 0), u_slice0/res_valid to
          u_merge.g_fifo[3].u_slot_gate.u_icg_copy2/ENA; 7 of 16735 endpoints miss
     fail hold/func/FF: -0.020258 ns (at least 0), u_dict_load.packet_active$_SDFFE_PN0P_/QN to
          u_merge.g_fifo[7].entry[10]$_DFF_P_/SI; 8 of 16538 endpoints miss
     fail pending/*: nothing fails under the pending row malaga_dje:clocks: remove the row

The pending rows are now those of this run: clocks is removed, and slack (which failed without a row), electrical,
routing, skew and flat timing name this run's figures.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - reset simulation and its self-test
     - pass; the self-test fails its damaged input
   * - scan shift (make check-scan-top), every chain of the slice and of the top
     - pass; its self-test fails a broken chain
   * - SLVT share
     - slice 1.38%, top 2.03%, pass; its self-test fails
   * - floorplan figures
     - pass (channels 10.37 um); its self-test fails
   * - flat timing
     - FAIL: hold -20.26 ps at FF on 19 endpoints in func and shift; setup +10.76 ps at SS
   * - clock insertion and skew over every level
     - FAIL: insertion 547.9 ps (met), skew 155.1 ps (runs/clock_trees_third.rst)
   * - flat timing and clock self-tests
     - pass: each fails its damaged copy
