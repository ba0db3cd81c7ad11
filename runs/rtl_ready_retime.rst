rtl_ready_retime: m_axis_result_tready registered on its own in the dispatcher
==============================================================================

Reason
------

signoff_run23's sign-off report of the top: setup -17.5 ps at 920 MHz and -49.1 ps at 960 MHz at
u_dispatch.ready_q, from m_axis_result_tready (runs/signoff_run23.rst). m_axis_result_tready enters at the east
port; the register is at the dispatcher's west end; the admission put an inverter and five OR5 stages between
them, and the wire needed two buffer stages of 83 ps each. The useful-skew cell that met the path in
signoff_run22 was refused for hold in signoff_run23, and the repairs after routing read it met only on
estimates of rerouted nets. The cause is in the RTL: the late input sat at the front of the admission's cone.

Mend (commit c4bce68)
---------------------

ready_q was one register loaded with ready_next = ready_base && slice_replay_starved == 0 && result_ready &&
(!port_accept || port_fits). It is now the AND of two registers loaded at the same edge and reset to 0 by the same
reset: admit_q takes the same expression without result_ready, and result_ready_q takes result_ready
(m_axis_result_tready) alone. Since reg(a && r) equals reg(a) && reg(r) at every edge, s_axis_probe_tready and
every other output are unchanged at every edge. The path from the east port now ends at one register with no
logic in front of it; result_ready_q's output reaches the dispatcher's logic as a register-to-register path.
The interface (*Malaga-DJE interface*, "Result stream" and "Dispatcher admission") and the integration guide say
where s_axis_probe_tready comes from; the admission conditions are unchanged.

Checks on c4bce68
-----------------

- Equivalence with the dispatcher before the mend (bff61e5): tests/formal/ready_retime.sh reads both, models the
  clock gates' latches and gated clocks on one global clock (clk2fflogic), matches them by signal name and proves
  all 4,831 matched signals, the outputs among them, by equiv_simple and equiv_induct (14 s): PASS. With
  result_ready_q loaded with 1 instead of m_axis_result_tready the same script fails (1 unproven, ready_q).
- ``signoff run signoff/malaga_dje.toml --only lock,design,bench,mutants,coverage -j 2``: lock, design (14),
  bench (16 items, the twelve runs with spread hits 4.0 a cycle, misses 1.0 a cycle and hit latency 10 cycles),
  coverage and mutants pass (29 of 30 caught over all modules with 3 others proved equivalent, 20 of 20 in
  control logic). The one survivor over all modules is the one of release 1.0 in the
  dispatcher's lane_store (rtl/dje_dispatch.sv line 139), which tests/formal's dispatch_stale_slot proves to
  change no port. tests/formal/run.sh on c4bce68: all 10 jobs (five proofs and their covers) pass.
- The layout of the top with this RTL is signoff_run26 (runs/signoff_run26.rst), built from an empty build
  folder at 4338699, whose RTL, constraints and flow are those of c4bce68. signoff_run25 (runs/signoff_run25.rst)
  built the same layout on another machine and ended with its working session in the 960 MHz round.
