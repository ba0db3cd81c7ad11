signoff_run25: the top laid out again with m_axis_result_tready registered on its own
=====================================================================================

``make signoff`` (SIGNOFF_CORES=13, SIGNOFF_MEMORY_GB=42) started at 02:57 at commit c4bce68, from an empty build
folder on a new machine of the same kind (15 cores, 47 GB). Every stage ran once. c4bce68 registers
m_axis_result_tready on its own in the dispatcher (runs/rtl_ready_retime.rst), the RTL freeze; the slice's RTL,
its flow and every constraint and flow file are as at signoff_run23's df76796 and 9c9e420.

The slice
---------

SIGNOFF PASS at 920 MHz (setup +20.7 ps, hold +6.0 ps at FF, clock slew at TT 44.0 ps, 17.65 mW, IR 0.437%,
153,870 um of wire) and at 960 MHz (setup +11.1 ps, hold +5.5 ps, 18.17 mW, IR 0.455%), record passed at both.
These are the figures of signoff_run21, signoff_run22 and signoff_run23 on other machines of this kind.
slice_route took 22 minutes at 8 threads.

The top through routing
-----------------------

top_place took 11 minutes, top_cts 6 (setup +27.2 ps, hold +39.8 ps after its repair, flow's measure). At global
route (top_route's first part) the repair left setup at +31.7 ps and hold at +45.0 ps, so the useful-skew step
put no cell in (late arrivals 394.6 to 455.6 ps, ceiling 451.2 ps). Detailed routing ended with 0 violations
(16,935 after its first pass); top_route took 82 minutes. The u_dispatch registers no longer lead the repair's
list: at global route they met with +15 to +21 ps in its first iterations.

The repair after routing
------------------------

top_final's clock trim put 194 tree drivers in SLVT (latest arrival 460.6 to 455.7 ps, setup +7.2 ps, hold +24.6
ps on the routed extraction). Sign-off's timing of the routed top read setup +7.2 ps at SS (also with flat
timing's budgets) and hold +21.8 ps at FF, so the repair after routing did not run: the routed database is the
top's 6_final. top_final took 13 minutes.

Sign-off of the top at 920 MHz
------------------------------

**SIGNOFF FAIL**, 29 checks passed, record failed (wire length 692,070 um against 727,320 um recorded from release
1.0, 4.8% less; the bound is 2%).

- slack: setup +7.2 ps at SS, hold +21.8 ps at FF, 35,063 timed endpoints. u_dispatch.result_ready_q from
  m_axis_result_tready meets with +125.8 ps, u_dispatch.admit_q with +24.7 ps (from u_slice0's replay_starved).
- clocks: clock slew at TT 45.4 ps (signoff_run23: 53.5 ps), port skew 21.3 ps.
- Passed: routing (0 opens, 0 shorts), DRC, LVS, parasitics, electrical, IR 0.392%, power 111.44 mW, crossings,
  equiv, rtl, bench, gatesim (24 of 24), mutants and the rest. Cell area 6,043.0 um2, 43,499 placed cells.

The project's checks at 920 MHz: flat timing passes (func setup +10.43 ps at SS, hold +9.39 ps at FF); insertion
455.7 ps (met) and skew 128.4 ps over every level (not met: earliest early arrival 327.4 ps at the dispatcher's
queue slots of slice 2, latest late 455.7 ps at the loader's bus_data); the scan shift passes through every
chain (33 minutes); SLVT 1.14%; the floorplan check passes; the 920 MHz hand-off views were built.

What did not finish
-------------------

The 960 MHz part of the run did not finish. eco_slice passed (Vt swaps; the slice's own timing +11.1 ps at
1041.7 ps). eco_top started from the routed top at -38.0 ps on 16 endpoints of its own timing at 1041.7 ps; its
Vt swaps took that to +12.1 ps, and its hold step put one buffer in (BUFx6f in SLVT, hold_split0). The round's
second routing run (of up to four) had started when the working session ended, and every run stopped with it.
A whole ``signoff run signoff/malaga_dje.toml --record`` on the 920 MHz top, started beside the round, had not
finished either, so runs/signoff.csv was not renewed. The build folder was lost with the machine: nothing of
this run is kept but the figures above, which were read from its logs and reports while it ran.

What it shows
-------------

- The mend of c4bce68 works in the layout: the path from m_axis_result_tready, which failed by 17.5 ps in
  signoff_run23, met with +125.8 ps, and the top's setup slack at sign-off rose from -17.5 ps to +7.2 ps with no
  repair after routing and no useful-skew cell.
- The only failing check of the top at 920 MHz was record, against figures from release 1.0 (wire length 4.8%
  less). That needs a run with ``--record`` that passes every other check; it is not a fault of the layout.
- The skew of clk over every level (128.4 ps) is still over the 100 ps target.

The layout was built again from an empty build folder in signoff_run26 (runs/signoff_run26.rst).
