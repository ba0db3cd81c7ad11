rtl_result_stall_crossing: admission after a stalled result stream, and the control crossing under hresetn
===========================================================================================================

Two faults of the top's own logic, both mended in commit ba5bf7b, with the bench runs that show them on the RTL
before it (commit 24e601c, with the new crossing assertions added) and after it. The slice's RTL is unchanged.

Hit latency after a stall of the result stream
----------------------------------------------

With one-slice beats of four lanes offered back to back and m_axis_result_tready held low for two cycles about
150 cycles into the stream, every later beat delivered its fourth lane at edge 12 instead of 10, for the rest of
the stream; with spread beats every later hit left at edge 9 instead of 7. Results that reached the merge during
the stall stayed in its output FIFO, and dje_dispatch's admission (ready_base, ready_next) did not look at the
FIFO, so beats were then taken exactly at the rate at which the output drained and the backlog was never worked
off. The bench did not see it, because it timed a hit only after the result path had drained completely, which
under sustained traffic never happened again after the first stall.

The mend makes s_axis_probe_tready also need, in the cycle before: m_axis_result_tready high, the output FIFO
empty, the queues free to send (the merge's issue_allow), and at most one lane left in each slice queue (two in
the hold's last cycle). The last condition replaces the room checks for four and three lanes, which it implies.
With m_axis_result_tready held high none of them ever closes tready. A beat is therefore never taken at the
edge after an edge at which m_axis_result_tready was low, and a hit of a beat accepted at edge A is transferred
at edge A + 7 + j - 1 whenever m_axis_result_tready is high at every edge from A through the transfer. The
bench now times every hit (and every miss of the sparse-miss phase) under that condition.

Control write torn by hresetn
-----------------------------

dje_cdc reset send_write, send_run and send_clear with hresetn while clk could still see the synchronized
request for two more edges, and the clk side reads them directly behind request_sync. A write launched one
hclk edge before hresetn could then be applied torn (some counter bits cleared, RUN = 1 taken as 0). A zero-delay
simulation shows such a write only as applied or lost, so the fault is caught by an assertion instead:
send_stable checks at clk that the three bits are unchanged at every edge at which request_sync is high, and
holding_stable checks at hclk that the snapshot holding register is unchanged at every edge at which
acknowledge_sync is high. The mend takes the three registers out of hresetn (they are loaded only at a launch).
The snapshot direction needs no change: the holding register has no reset and is loaded only at a capture,
which a reset of rst_n's minimum eight cycles keeps until acknowledge_sync has fallen.

Bench runs
----------

tb/run.sh on each RTL (Verilator 5.046, 1086.9 ps clk, 2.5 ns hclk). The runs workload, streams, repeat,
fill_timing, miss_flood, big_dictionary, registers and reset_clk pass on both.

.. list-table::
   :header-rows: 1

   * - run
     - RTL before the mend
     - RTL of ba5bf7b
   * - backpressure (with new cases: stalls of 1 to 30 edges in one-slice and spread streams)
     - FAIL: hit of code 320, lane 0 of its slice in the beat, left at edge 8, not 7 (the stall cases alone, as a
       run of their own: hit of code 344, lane 0, left at edge 8, not 7)
     - PASS
   * - mode
     - FAIL: hit of code 4, lane 0 of its slice in the beat, left at edge 8, not 7
     - PASS
   * - admission (results held for 64 edges in a full-rate stream)
     - FAIL: a probe beat was taken at the edge after m_axis_result_tready was low
     - PASS
   * - reset_hclk (new: hresetn first seen at each hclk edge from 1 to 12 after a CONTROL write, in four
       rounds with clk moved a quarter period against hclk between them)
     - FAIL: Assertion failed in dje_tb.dut.u_cdc.send_stable (also with the earlier parts of the run left out,
       at hclk edge 5 of the first round)
     - PASS

The bench uses the design's ports only, as sign-off requires, so reset_hclk cannot see a write's launch. It
asserts hresetn at every hclk edge from the write's data phase to edge 12 (30 ns, past the interface's latest
apply of 10 clk and 6 hclk cycles). A scratch copy of the crossing that printed its launches showed hresetn first
seen in every hclk cycle from 1 to 10 after the launch across the four rounds. A write lost to hresetn fails the
run only when the ports showed it applied before the reset.

test=workload still gives 4.000 spread hits a cycle, 1.000 misses a cycle and a largest hit latency of
10 cycles. The bench's own whole-or-nothing check of reset_hclk failed on a scratch crossing that reset only
send_clear under hresetn (mode load with CYCLE_COUNT at 543, 45 cycles after the write). On the old crossing
with its assertions compiled out, reset_hclk passes: that crossing drops the write whole in these cases, which
the ports cannot tell from a write that was never sent, so only the assertion send_stable sees the fault there.
The four-state reset simulation (make check-reset) passes on the new RTL.

Mutants
-------

Sign-off's mutant draws on the top (lock, design, bench, mutants, coverage) catch 29 of 30 over all modules and
20 of 20 in control logic; the survivor is u_dispatch.g_slice[3].lane_store's take_first term stuck at 0, which tests/formal/dispatch_stale_slot.sby proves to change no port (runs/tests_mutants.rst).

Four mutants of the new admission terms were built by hand in scratch copies of dje_dispatch:

.. list-table::
   :header-rows: 1

   * - mutant
     - killed by
   * - result_fifo_empty taken as 1
     - backpressure, result_stall
   * - m_axis_result_tready dropped from ready_next
     - backpressure, admission, result_stall
   * - issue_allow dropped from ready_base
     - none (changes no port, see below)
   * - the queue bound taken as met
     - none
   * - the queue bound taken as met, against the bench with the queue check below
     - admission

Dropping issue_allow changes no port, which three formal jobs in tests/formal show together. The term can
matter only in a cycle in which probe_mode is high, the output FIFO is empty and issue_allow is low, and
ready_base has no load but ready_q, which rst_n clears. An empty FIFO does not imply issue_allow in every cycle,
as this record said before. In the first cycle after a reset the FIFO is empty and issue_allow still holds its
reset value 0. probe_mode is low in that cycle, because pending_history in dje_cdc restarts at 00.

.. list-table::
   :header-rows: 1

   * - job
     - design
     - proves
     - assumes
   * - cdc_first_cycle
     - dje_cdc
     - probe_mode (run_mode_next and run_request_next) is low in the first cycle after a reset
     - nothing
   * - merge_issue_allow
     - dje_merge
     - from the second cycle after a reset, an empty FIFO implies issue_allow, and from the first,
       fifo_no_overflow holds
     - a result beat reaches the merge only in a cycle in which issue_history[5] or issue_history[4] is set, that
       is with issue_allow high five or six cycles before
   * - result_landing
     - the top, with the slices' miss and replay units, the SRAMs, the lookup unit, the loader, the registers
       and dje_cdc cut out
     - merge_issue_allow's assumption, from the second cycle after a reset
     - nothing

The landing rule comes from the slices' fixed result timing. A probe head leaves the dispatcher one cycle after
issue_allow and reaches the merge four cycles later. A replay is enabled by issue_enable, one cycle after
issue_allow, and reaches the merge three cycles later. The slices leave reset one edge after the merge, so after
a reset of one cycle, which test mode allows because it bypasses the synchronizer, a beat from before the reset
can still land in the merge's first cycle. The rule and its assumption therefore start in the second cycle.

With fifo_no_overflow assumed in place of the landing rule, dje_merge passes the same check. That assertion is
only simulated, though. Every bench run compiles it (Verilator 5.046 checks it without --assert) and arms it at
the power-up reset, and it shows no more than the runs reach. The landing rule was taken because a proof backs
it, and merge_issue_allow now proves fifo_no_overflow from it. The three results are joined by the argument
above, not by one proof. Like the other jobs they start from zeros and claim nothing before the first reset, and
the cut units' outputs are left free.

Each new prove task fails on a broken copy of its RTL or checker (scratch copies, not kept):

.. list-table::
   :header-rows: 1

   * - job
     - broken copy
     - verdict
   * - merge_issue_allow
     - dje_merge allows issue up to six beats instead of eight
     - FAIL, the implication at step 27
   * - merge_issue_allow
     - the check also in the first cycle after a reset
     - FAIL, the implication at step 3
   * - result_landing
     - dje_dispatch with issue_enable held at 1
     - FAIL, the landing rule at step 19
   * - result_landing
     - the check also in the first cycle after a reset
     - FAIL, the landing rule at step 19, after a reset of one cycle in test mode
   * - cdc_first_cycle
     - dje_cdc with run_mode and run_request reset to 1
     - FAIL, probe_mode high at step 1

In merge_issue_allow and result_landing clk changes at every solver step, so a cycle takes two steps.
`tests/formal/run.sh` passes all ten tasks, old and new, in 3 min 27 s on one thread. Every cover task reaches
all of its covers, among them an empty FIFO with issue allowed, a non-empty FIFO with issue held, an occupancy of
eight, the first cycle after a reset, and beats that land at either end of the window.

.. list-table::
   :header-rows: 1

   * - job
     - cover
     - prove
   * - load_bus_reset
     - PASS, 9 s
     - PASS, 8 s
   * - dispatch_stale_slot
     - PASS, 10 s
     - PASS, 47 s
   * - result_landing
     - PASS, 113 s
     - PASS, 10 s
   * - merge_issue_allow
     - PASS, 7 s
     - PASS, 2 s
   * - cdc_first_cycle
     - PASS, 0 s
     - PASS, 1 s

The queue bound is conservative by one lane outside a hold, and a beat taken there would still meet its edge,
so no latency check sees its mutant. The bench's queue check below kills it.

Queue check
~~~~~~~~~~~

The bench now checks the queue bound from the ports. After every generated hit stream of test=admission and
test=backpressure it rebuilds each slice queue: a lane is queued from the edge after its beat's acceptance until
it enters its slice, one lane an edge and never before edge 2, and a hit whose result went straight through the
output register entered five edges before its transfer. s_axis_probe_tready must then be low after every edge at
which a rebuilt queue holds more than one lane, or two in the first cycle after a hold. Every lane that is not
placed by its transfer gets its earliest entry, so the rebuilt queues never hold more than the real ones. The
output register's rule that this relies on, that the FIFO holds no beat in a cycle without m_axis_result_tvalid,
is now stated in *Malaga-DJE interface*, "Result stream".

A scratch bench that ran the mutant in lockstep with the RTL found no difference in s_axis_probe_tready in any of
the twelve runs, nor in 16 random streams of 12,000 beats each with misses and stalls of 1 to 10 edges. A stop of
the queues that outlasts a hold needs an exact alignment, which a new directed case in test=admission gives for
each slice:

- a beat of three lanes for the next slice, accepted at edge A - 7;
- a beat of four lanes for the slice, accepted at edge A;
- m_axis_result_tready low at edges A and A + 1.

The first beat's results are held, the output FIFO takes two of them, and the queues stop for one cycle, so the
four lanes are transferred at edges A + 7, A + 8, A + 10 and A + 11, one edge late for the last two. Two lanes are
therefore still queued after edge A + 4, in the second cycle after the hold, and s_axis_probe_tready must be low
in that cycle. The RTL holds it low; with the bound taken as met the admission run fails at once:

::

    BENCH FAIL: queue stop in slice 0: s_axis_probe_tready high after edge 3747 with 2 lanes queued for slice 0, at most 1 (run admission, clk cycle 3755, time 4078000)

The case also fails if its queue never stands over the bound outside a hold, so it cannot pass without testing
the bound. Each stream's note gives the edges rebuilt and the hits placed by their transfer (19 edges, one of them
over the bound outside a hold, and 4 hits in each directed case).

.. list-table::
   :header-rows: 1

   * - sign-off bench check, twelve runs
     - bench before the queue check
     - bench with it
   * - RTL of ba5bf7b
     - PASS, 16 of 16 items
     - PASS, 16 of 16 items
   * - the queue bound taken as met
     - PASS, 16 of 16 items
     - FAIL, 15 of 16 items: test=admission

Sign-off's mutant draws and coverage were not run again with the new bench.
