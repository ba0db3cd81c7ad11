top_slew_repair: why the flow left the top's slews, and the repair after global routing
=======================================================================================

The routed top of top_route_third failed sign-off's electrical check at 90 pins at SS, 19 at TT and 16 at FF.
The worst were a slice input and the scan enable pins of the clock gates:

::

   slew/func/SS  fail  90 pins over; worst u_slice0/replay_enable 0.2329 ns (at most 0.06),
                       u_dict_load.u_beat_gate.u_icg/SE 0.4531 ns (at most 0.32)
   slew/func/FF  fail  16 pins over; worst u_slice0/replay_enable 0.2255 ns (at most 0.06)

Cause
-----

The database of that run's global route (5_1_grt.odb) was read again with the same libraries and the global
route's parasitics. It already showed the misses that sign-off found, so they were not made by detailed routing:
u_slice0/replay_enable at 257.7 ps and u_dict_load.u_beat_gate.u_icg/SE at 462.0 ps. Two causes were found.

- replay_enable is one net from a BUFx12f at x = 197.7 um to the pins of u_slice0 and u_slice1, about 150 um
  away. The flow's repair after global routing had buffered it, and the timing repair that follows removed the
  buffer again (RSZ-0059, "Removed 3 buffers"), which left the long wire. A second repair_design on the same
  database brought the pin to 41.0 ps, the rtn_bucket pins of u_slice1 under 60 ps, and found 61 nets in all.
- The scan enable net stayed at 462 ps after that second repair_design, which reported no violation left. The
  flow's constraints in func hold scan_en at 0 by case analysis, and repair_design leaves a net that case analysis
  holds constant. Sign-off reports slew on such nets in both modes. With the case analysis on scan_en, test_mode
  and rst_n lifted for the repair alone, the worst SE pin came to 142.7 ps.

Fix
---

flow/scripts/grt_repair.tcl runs after the flow's own repair at global routing, at both levels. It repairs slew
and capacitance with the case analysis lifted, routes the changed nets incrementally, repairs setup and hold in
the sign-off modes with buffer removal held off, and repeats both once, because the nets that the first pass
buffers are routed after it and about 30 of them break their limit again on the global route. Trials on the
database of top_route_third, global-route parasitics at SS:

.. list-table::
   :header-rows: 1

   * - step
     - replay_enable (ps)
     - worst SE pin (ps)
     - setup (ps)
   * - flow's global route as built
     - 257.7
     - 462.0
     - +12.0 (flow's report)
   * - slew repair, case analysis lifted
     - 43.4
     - 155.4
     - -24.5
   * - timing repair, buffer removal held off
     - 43.4
     - 155.4
     - +10.1
   * - second slew repair (29 nets)
     - 43.4
     - 155.4
     - -15.3

The last row is why the hook ends on a second timing pass. The trials did not route the database in detail;
the figures of the rebuilt top are in the record of the whole sign-off run that follows this one.
