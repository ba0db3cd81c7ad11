tests_mutants: the bench against the mutant survivors, and two timing dependencies
===================================================================================

The sign-off runs on the frozen RTL (slice_route_second and top_signoff_first) left four slice mutants and six top
mutants alive. Eight of them change what the ports show, and the bench now catches each of them with a directed
case written from the interface specification. The other two change no output, which a formal run shows for each.
The same work removed two places where a check passed only because of the block's latency.

Survivors caught by new cases
-----------------------------

Five survivors sit in the word update of the miss entries (dje_miss.sv line 197), which keeps each pending entry's
copy of its translation word. The slice forwards that copy to a probe of the same word whose read meets the entry's
fill, so a wrong field gives that probe a wrong result. The word_copy case reads only the copies of entries 4 and 9,
and entry 4's only in the field that a fill of the next word had reached. The new case miss_entries
fills a code of the next word in field 0, 1 or 3 while a later entry (2 or 4) waits, and then reads that field at
the entry's fill. This catches the entry 4 compare with its word bit inverted (slice #22) or the whole compare
inverted (slice #97), and the entry 2 compare stuck at 1 (top #93). Two further parts have a code ask again while a
later entry of its word waits (entry 8 of slice 0, entry 11 of slice 1). An ask-again return leaves the fill
register loaded with that code and 0x4000 but not valid, so an update without 'pending & fill_valid' (slice #25, top
#108) writes absent into the copy, and the probe of that code at the later fill reads absent instead of waiting.

Top #96 forces own_second to 0 for return entries 0 to 8 of slice 0. It shows only for a value whose second bucket
also carries the overflow mark, which the random dictionary never builds. miss_entries now looks up an absent value
whose two buckets are both full and marked (a new form of its resolve line), and the mutant asks the second bucket
forever, so the run stops on 1 result missing after 5,000 cycles.

Top #102 (place 15 of slice 1 does not take its new tag when it waits again) and top #110 (bit 0 of place 14's age
inverted in slice 3) change only which replays are ready and when they starve. The new case replay_starve fills
place 14, and then place 15 with a probe that waits on any fill and then opens an entry, and keeps the slice's input
register busy with hits for fewer than eight cycles while that place is ready (place 14) or must not be (place 15).
With either mutant the starvation rule stops the port, and 7 or 8 beats are accepted after their edge.

The case lines rest on fill edges that the bench measures, and a new line form, before, states the gap that a part
needs. The bench checks each of them after the run of the whole case, so a part that no longer meets its fill fails
with that reason instead of passing untested. The search for a fill edge now covers 128 edges after the last beat
(40 before), and a beat anchored to a fill that came before the first probe that could time it fails the case.

The first top run after these changes turned up one more survivor, #105 in the control draw ('!run_request_next'
inverted in the loader's ready after a taken beat). The earlier run had caught it only through the back-to-back
double write described below, which failed there with "s_axis_dict_tready is high in run". The mutant keeps the port
open after a one-cycle beat with tlast while run is requested, so the mode run now requests run inside a packet of
ignored beats and offers another beat at the edge after the one with tlast, which must not be taken.

Survivors proved to change no output
------------------------------------

Slice #5 removes the reset of the slice's load_valid register, so that the slice takes ld_valid during its reset. At
the slice pins this is visible, which is why signoff's own proof on the slice failed. In the top, a slice's rst_n is
reset_sync through one register and the loader clears bus_valid with reset_sync at the same edge, so ld_valid is low
at every edge at which the slice sees its reset. tests/formal/load_bus_reset.sby proves this on the top (slices and
macros cut out, from a start of zeros), and with it the mutant's register takes the same value as the design's.
The covers show a slice out of reset with its load bus valid:

.. code-block:: text

   load_bus_reset_prove: summary: engine_0 (smtbmc yices) returned pass for induction
   load_bus_reset_prove: summary: successful proof by k-induction.
   load_bus_reset_prove: DONE (PASS, rc=0)
   load_bus_reset_cover: summary:   reached cover statement ... at load_bus_reset.sv:21.5-21.50 step 5
   load_bus_reset_cover: summary:   reached cover statement ... at load_bus_reset.sv:22.5-22.55 step 5

From a random start without a reset, the first reset edge can still write one random table word, and tables are
undefined after rst_n in any case.

Top #20 stores the first lane of a beat even when it goes straight to a free head. The extra write lands in the
slot before the write pointer, which the empty queue has already read. tests/formal/dispatch_stale_slot.sby marks
that slot in all four queues of the top's dispatcher and proves that no read meets a marked slot before the design
writes it again. The mutant's storage then differs from the design's only in slots that are not read, and its
pointers and counts are the design's, so no output differs. The cover shows a marked slot behind three queued
lanes:

.. code-block:: text

   dispatch_stale_slot_prove: summary: engine_0 (abc pdr) returned PASS
   dispatch_stale_slot_prove: DONE (PASS, rc=0)
   dispatch_stale_slot_cover: summary:   reached cover statement ... at dispatch_stale_slot.sv:68.5-68.59 step 15

Each proof was seen to fail once on a bad input in a scratch copy: the load bus checked against reset_sync instead of
the slice's reset register fails at step 5, and the marked slots without their clear on a write fail at step 35.
A direct comparison of the dispatcher with its mutated copy (abc pdr) proved 5 of its 7 output groups in about 20
minutes and was stopped, so it is not kept.

Timing of two checks
--------------------

replay_order needs the fill of 3d0 (one lookup) ahead of the fill of 3c0 (four lookups), so that place 10 replays
alone first, and the fill of 3e0 after the last of its twelve probes has decided. Both come from the lookup counts
and the bench cannot move them, so the case now states them as before lines and the bench measures all three fills.
Measured: 3d0 at +28, 3c0 at +51 and 3e0 at +117. With the 3d0 beat moved to +40 in a
scratch copy, the run fails with "replay_order: before step 4 needs 2 edges between +58 and +51, and found -7".

The registers run wrote CLEAR and then run back to back in run mode, and passed only because both writes landed
before the continuously running crossing left. Had they split, the first would have taken the block to load for a
moment. The interface specification now states that while the clk domain is in reset the crossing waits for it, so
writes issued after a read has returned CLK_RESET set, and before rst_n rises, go in one crossing. The bench writes
run with CLEAR and then load in that window, offers an ignored dictionary beat at the release, and checks that load is
kept with DICT_COUNT at zero. With the second write changed to run in a scratch copy, the run fails with
"s_axis_probe_tready is high in load".

Scores
------

Before is the mutant check of the slice's sign-off run on the frozen RTL (slice_route_second) and of
top_signoff_first, and after is the runs mut_slice and mut_top of the commands below. The draw did not change.

.. list-table::
   :header-rows: 1

   * - level and draw
     - before
     - after
   * - dje_slice, all modules
     - 27 of 30, 90 % (#5, #22, #25)
     - 29 of 30, 96.7 % (#5, proved above)
   * - dje_slice, control
     - 19 of 20, 95 % (#97)
     - 20 of 20, 100 %
   * - malaga_dje, all modules
     - 29 of 30, 96.7 % (#20)
     - 29 of 30, 96.7 % (#20, proved above)
   * - malaga_dje, control
     - 15 of 20, 75 % (#93, #96, #102, #108, #110)
     - 20 of 20, 100 %

Coverage stays at 100 % of lines and branches at both levels (cov_top 763 lines and 304 branches, cov_slice 357
and 132). The twelve runs of bench_top simulate 222 us together (133 us before) and took 10.5 s of wall time on a loaded
machine (5.1 s before). The longest run, miss_flood, simulates 48 us of its 100 us watchdog.

Commands
--------

.. code-block:: text

   python3 model/gen_cases.py
   signoff run signoff/malaga_dje.toml --only lock,design,bench,mutants -j 4 --out build/h_tests/mut_top
   signoff run signoff/dje_slice.toml --only lock,design,bench,mutants -j 4 --out build/h_tests/mut_slice
   signoff run signoff/malaga_dje.toml --only lock,design,bench -j 4 --out build/h_tests/bench_top
   signoff run signoff/dje_slice.toml --only lock,design,bench -j 4 --out build/h_tests/bench_slice
   signoff run signoff/malaga_dje.toml --only coverage -j 4 --out build/h_tests/cov_top
   signoff run signoff/dje_slice.toml --only coverage -j 4 --out build/h_tests/cov_slice
   tests/formal/run.sh build/h_tests/formal

Open
----

Signoff still counts #5 and #20 as survivors, because its own proofs cannot see past the slice pins or finish on the
top. The formal runs are not part of CI. Gate-level simulation was not run with the longer bench.
