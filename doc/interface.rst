Malaga-DJE interface
====================

Malaga-DJE takes probe beats of dictionary codes on a 256-bit AXI4-Stream and returns, for each code, the build-side payload index and a match bit. This document gives everything that can be seen at the block's ports and registers, and the slice pins that the top drives, fully enough to verify the block from. The plan of the block, its floorplan and its clocking are in *Malaga-DJE specification*.

Ports
-----

Every port except the AHB-Lite ones belongs to clk. Vectors are little-endian.

.. list-table::
   :header-rows: 1
   :widths: 28 8 12 52

   * - port
     - dir
     - clock
     - use
   * - clk
     - in
     -
     - memory fabric clock, 920 MHz (960 MHz in the second revision)
   * - rst_n
     - in
     - async
     - clk-domain reset, active low, asserted asynchronously
   * - s_axis_probe_tvalid, s_axis_probe_tready
     - in, out
     - clk
     - probe stream handshake
   * - s_axis_probe_tdata[255:0], s_axis_probe_tkeep[31:0]
     - in
     - clk
     - four probe lanes
   * - m_axis_result_tvalid, m_axis_result_tready
     - out, in
     - clk
     - result stream handshake
   * - m_axis_result_tdata[255:0], m_axis_result_tkeep[31:0]
     - out
     - clk
     - four result lanes
   * - s_axis_dict_tvalid, s_axis_dict_tready
     - in, out
     - clk
     - dictionary load handshake
   * - s_axis_dict_tdata[255:0], s_axis_dict_tuser[15:0], s_axis_dict_tlast
     - in
     - clk
     - dictionary beat, its table and line, end of packet
   * - hclk
     - in
     -
     - control fabric clock, 400 MHz, asynchronous to clk
   * - hresetn
     - in
     - hclk
     - hclk-domain reset, active low, synchronous to hclk
   * - ahb_hsel, ahb_haddr[11:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hwdata[31:0], ahb_hready
     - in
     - hclk
     - AHB-Lite slave inputs
   * - ahb_hrdata[31:0], ahb_hreadyout, ahb_hresp
     - out
     - hclk
     - AHB-Lite slave outputs
   * - scan_en, test_mode
     - in
     -
     - scan shift enable, test mode (both 0 in functional use)
   * - scan_in[7:0], scan_out[7:0]
     - in, out
     -
     - scan chains

Probe stream
------------

A probe beat carries four lanes. Lane i is s_axis_probe_tdata[64i+63:64i] and is valid when s_axis_probe_tkeep[8i] is 1. The other tkeep bits are ignored, and so are the data bits of a lane that is not valid.

.. list-table::
   :header-rows: 1

   * - lane bits
     - field
   * - 31:0
     - row ID, returned unchanged with the result
   * - 41:32
     - probe code c[9:0]
   * - 63:42
     - ignored

A probe code belongs to slice c[1:0]. Within its slice the code is known by its local code l = c[9:2]. A beat with no valid lane is accepted and has no effect. The lanes of one beat that go to one slice enter that slice in lane order.

Result stream
-------------

Lane i of a result beat is m_axis_result_tdata[64i+63:64i] and carries a result of slice i. Its eight tkeep bits m_axis_result_tkeep[8i+7:8i] are all 1 when the lane carries a result and all 0 otherwise, and an empty lane reads zero. m_axis_result_tvalid is high only with at least one lane in use.

.. list-table::
   :header-rows: 1

   * - lane bits
     - field
   * - 31:0
     - row ID of the probe
   * - 46:32
     - payload index, from the build table (zero when absent)
   * - 47
     - match, from the build table (zero when absent)
   * - 63:48
     - zero

Every accepted probe lane gives exactly one result. Results of one slice leave in the order in which the slice resolves them, and results of different slices are not ordered against each other. A result is identified by its row ID.

m_axis_result_tready drives the output register's load enable and the output FIFO's read side, and a register of its own that the dispatcher's admission (s_axis_probe_tready) takes. The output FIFO holds eight beats. In every cycle in which the output register is empty or its beat is transferred, it takes the oldest beat of the FIFO, or the slices' new beat when the FIFO is empty, so the FIFO holds no beat in a cycle in which m_axis_result_tvalid is low.

Dictionary load stream
----------------------

Each dictionary beat writes one line of one table. s_axis_dict_tuser selects the table and the line.

.. list-table::
   :header-rows: 1
   :widths: 12 20 18 50

   * - tuser[15:12]
     - table
     - line in tuser
     - data
   * - 0
     - translation table of slice tuser[11:10]
     - [3:0], 16 lines
     - words 4 x line + k (k = 0 to 3) from tdata[64k+63:64k]
   * - 1
     - build table, every slice's copy alike
     - [6:0], 128 lines
     - word 2 x line from tdata[127:0], word 2 x line + 1 from tdata[255:128]
   * - 2
     - value store of slice tuser[11:10]
     - [6:0], 128 lines
     - as the build table
   * - 3
     - bucket table
     - [7:0], 256 lines
     - the whole word
   * - 4
     - candidate value bank tuser[9:8]
     - [7:0], 256 lines
     - the whole word
   * - 5 to 15
     - none
     -
     - the beat is accepted and ignored

Line bits above the ranges given are ignored. A translation beat takes four cycles of the slices' load bus and the build and value store beats take two, so s_axis_dict_tready stays low for three or one cycles after such a beat. A beat for the bucket table, a value bank or tables 5 to 15 takes one cycle, so such beats are taken back to back. A packet is a run of beats ending with a beat that has s_axis_dict_tlast set. Packets matter only for mode changes (see `Load and run`_).

Table formats
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 50

   * - table
     - word index
     - entry in word
     - entry format
   * - translation (64 x 64, a slice)
     - l[7:2]
     - bits [16e+15:16e], e = l[1:0]
     - [15] valid, [14] absent, [13:11] zero, [10:0] build code b
   * - build (256 x 128, a slice)
     - b[10:3]
     - bits [16e+15:16e], e = b[2:0]
     - [15] match, [14:0] payload index
   * - value store (256 x 128, a slice)
     - l
     - whole word
     - 16-byte probe value, byte k in bits [8k+7:8k]
   * - bucket (256 x 256)
     - bucket number
     - slot s in bits [32s+31:32s]
     - [31] valid, [30] overflow (slot 0 only, see below), [29:11] tag, [10:0] build code
   * - candidate values (4 x 256 x 256)
     - bank b[10:9], word b[8:1]
     - half b[0]: bits [128h+127:128h]
     - 16-byte build value, byte k in bits [8k+7:8k]

A translation entry with valid set holds a translated code. One with absent set marks a probe value that has no build value, and valid and absent are never both set. An entry with neither is unknown. Bit 30 of slot 0 is the bucket's overflow mark, and bit 30 of slots 1 to 7 must be written zero.

Every table is undefined after reset. You must write every translation word (zero marks every code unknown), every value store word of a code that can miss, the build table words of every build code, and the whole bucket table before the first run.

Hash and bucket placement
-------------------------

The hash h[31:0] of a 16-byte value is its CRC-32C: reflected polynomial 0x82F63B78, initial value 0xFFFFFFFF, bytes taken from byte 0 to byte 15 with the least significant bit first, and the result inverted. The CRC-32C of the ASCII string "123456789" is 0xE3069283. A value's first bucket is h[7:0], its second bucket h[15:8] and its tag h[31:13].

The host places the build values into buckets in ascending order of build code. A value goes to the lowest free slot of its first bucket. If that bucket is full, the first bucket gets its overflow mark and the value goes to the lowest free slot of its second bucket. If both are full, the dictionary cannot be loaded, and the host must use another arrangement of codes or a smaller dictionary. The reference model implements this placement. Placement can fail for any dictionary of more than 16 values (17 values that share both buckets), so the host must check every placement. In random samples, placement failed for 6 and for 8 of two sets of 20,000 dictionaries of 512 values (about three in ten thousand), for 24 of 2,000 of 768 values and for 477 of 2,000 of 1,024 values.

Translation of a probe
----------------------

A slice reads the translation entry of the probe's local code.

- Valid: the result carries the build table entry of the build code.
- Absent: the result has match 0 and payload index 0.
- Unknown: the slice resolves the code through the lookup unit (a miss) and writes the outcome into the translation entry (a fill). The probe then gets its result as for a valid or absent entry.

A miss reads the probe value from the value store, hashes it and asks the lookup unit for the first bucket, from slot 0. The lookup unit returns the lowest slot at or above the requested slot whose valid bit is set and whose tag equals the request's, with the candidate value of that slot's build code. The slice compares the full 128-bit value.

- Equal: the fill marks the code valid with the slot's build code.
- Not equal, and the returned bucket has a valid slot with the same tag above the returned one: the slice asks again from that slot.
- Otherwise, if this was the first bucket and it has its overflow mark: the slice asks for the second bucket from slot 0.
- Otherwise the fill marks the code absent.

A miss that finds its value in the first bucket with no other slot of the same tag below it takes one lookup. A value in its second bucket takes two, and each tag collision before the matching slot adds one.

Slice pipeline
--------------

The slice has one read of its translation table a cycle, for a new probe or a replay. Edges are counted from the edge at which the probe beat is accepted at the port (edge 0).

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - what is registered
   * - 0
     - port
     - probe beat
   * - 1
     - dispatcher
     - lanes written into the four slice queues
   * - 2
     - slice input
     - queue head at the slice's input register
   * - 3
     - translation read
     - translation table address (the macro samples it)
   * - 4
     - decision
     - issue decision; build table address, or a miss entry or replay place
   * - 5
     - slice output
     - build entry selected; result at the slice's output register
   * - 6
     - result port
     - result lanes in the output register, valid on m_axis_result
   * - 7
     -
     - transfer, when m_axis_result_tready is high

A new probe in the slice's input register always issues at the next edge. A replay issues only at an edge at which the input register holds no probe.

Issue decision
~~~~~~~~~~~~~~

The decision at edge 4 takes the first of these that applies. A fill is written at the edge at which the register file samples its write.

1. A fill of the same code is written at edge 3 or edge 4. The fill's outcome is used in place of the table's and the probe continues as valid or absent.
2. The entry is valid or absent. The probe gets its result.
3. The entry is unknown and a pending miss entry holds the code. This includes an entry opened at edge 3 and one that is asking again. The probe waits in the replay queue on that entry.
4. The entry is unknown and a miss entry is free. The probe opens it and waits in the replay queue on it.
5. No miss entry is free. The probe waits in the replay queue for the next fill of its slice.

A fill written at edge 3 to the same translation word as the probe's read (a different code included) makes the table's output for that read undefined. The slice then takes all four entries of the word from the fill. Each pending miss entry keeps a copy of its translation word, updated by every fill of the slice to that word, and the fill's copy of the word is what the slice forwards. An entry opened at edge N takes the word of its decision with the fill written at edge N merged in. A miss entry freed by a fill written at edge N can be opened by a decision at edge N+1 or later.

Only a probe whose own entry reads unknown can wait, so a repeated code that hits never waits for a fill.

Replay queue
~~~~~~~~~~~~

Each slice has 16 replay places. A waiting probe keeps its place, tagged with the miss entry it waits on, or with "any" under rule 5, until a decision lets it go.

- A probe that starts to wait takes the lowest-numbered free place.
- A fill of entry e makes every place tagged e ready, and a fill of any entry makes every place tagged "any" ready.
- A probe that enters the queue at the edge at which its fill is written enters as ready. For a probe tagged "any" that is any fill of its slice.
- A replay keeps its place from its issue to its decision, and the place cannot issue again in between. Its ready bit is cleared at issue.
- The round-robin search starts at the place after the one that issued last (place 0 after reset).
- Ready places issue in round-robin order of place number, at edges at which the slice's input register is empty and the top allows replays.
- A replayed probe that must wait again keeps its place with its new tag.

Miss entries
~~~~~~~~~~~~

The slice has MISS_ENTRIES miss entries, 12 in the delivered block (a parameter of dje_slice from 4 to 12). An entry is pending from the decision that opens it until its fill. Fills never wait for issue slots or for the result stream. A slice writes at most one fill a cycle, and the lookup unit returns at most one lookup a cycle for the whole block.

Lookup unit
-----------

Each slice has two request places at the top and sends a request only with a free place. A place is freed when the lookup unit takes its request. The lookup unit takes one request a cycle, in round-robin order over the four slices. When several slices have requests in the same cycle, the first after the slice granted last goes first (slice 0 first after reset) and the others wait their turn. Requests of one slice are served in the order sent. The lookup is fully pipelined and its return goes to all four slices without backpressure, with a valid for the requesting slice alone.

Dispatcher admission
--------------------

s_axis_probe_tready comes from two registers, the admission without m_axis_result_tready and m_axis_result_tready registered on its own, and is gated by the clk domain's synchronized reset. It is high in a cycle only when all of these hold:

- the block is in run and no change to load is requested;
- the hold after the previous beat has ended: a beat whose largest count of valid lanes for one slice is k holds tready low for the k - 1 cycles after it;
- after the beats already accepted are written, no slice queue holds more than one lane, or two in the first cycle after a hold;
- every slice has at least four replay credits left after the beats already accepted (a slice has 16 credits, one a replay place, taken when a probe lane is accepted and returned when a probe leaves the slice's decision with its result or leaves its replay place);
- no slice has a ready replay that has waited eight cycles or more;
- in the cycle before, m_axis_result_tready was high, the output FIFO held no beat and the queues were free to send (see below).

The queues stop sending probes to the slices, and the slices stop issuing replays, while the output FIFO cannot take every result that is already in flight. With m_axis_result_tready held high the FIFO never stops them. A beat is never accepted at the edge after one at which m_axis_result_tready is low, and a stalled result stream keeps s_axis_probe_tready low until the output FIFO and the queues have worked off the backlog.

Take a beat accepted at edge A and a probe of it that is the j-th valid lane for its slice in the beat, with m_axis_result_tready high at every clk edge from A through the probe's transfer. A hit, or a probe whose entry reads absent, is transferred at edge A + 7 + j - 1, within 10 cycles. A probe that misses and takes n lookups (at most 16) is transferred at edge A + 11 + 11n + j when no other probe in the block waits for a fill. Hit beats of its own slice, even at full rate, delay it by at most 15 cycles more, because a ready replay that has waited eight cycles stops new beats. With 16 lookups and j = 1 that is 188 cycles, or 203 with hit beats. These figures hold for the delivered 12 miss entries. With MISS_ENTRIES at 4, a flood of distinct unknown codes into one slice can keep probes waiting under rule 5 for several hundred cycles, because new probes, which issue first, take every freed entry.

Load and run
------------

The block is in load after rst_n. In load s_axis_probe_tready is low. In run s_axis_dict_tready is low. A write of CONTROL sets the requested mode.

- Run to load: s_axis_probe_tready drops at once. The change takes effect once the engine is idle.
- Load to run between packets: s_axis_dict_tready drops at once. The change takes effect once the engine is idle.
- Load to run within a packet: s_axis_dict_tready stays as in load until the beat with tlast is accepted, then drops. The change takes effect once the engine is idle.
- A write of the mode already in effect: nothing changes. A write that requests the mode in effect while a change is pending cancels the change.

The engine is idle when no probe, miss, replay, lookup, result, dictionary beat or load-bus write is in flight anywhere in the block, the output register included. A change from run to load therefore waits until m_axis_result has delivered every result. The tables are written only in load, and the lookup unit's tables likewise, so no table is loaded while a probe reads it.

Registers
---------

The AHB-Lite slave has no wait states (ahb_hreadyout is always 1) and always responds OKAY (ahb_hresp is 0). A transfer is taken when ahb_hsel, ahb_htrans[1] and ahb_hready are high. ahb_haddr[1:0] and ahb_hsize are ignored, so every access reads or writes a whole register. Reads of other addresses return zero and writes to them are ignored. Read data is registered at the end of the address phase.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - address
     - register
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - 0x444A4501
   * - 0x004
     - CONTROL
     - RW
     - [0] RUN: write 1 for run, 0 for load; reads the mode in effect. [1] CLEAR: write 1 to clear every counter; reads 0
   * - 0x008
     - STATUS
     - RO
     - [0] MODE (1 run), [1] PENDING, [2] IDLE, [3] PACKET (a dictionary packet is in progress), [4] CLK_RESET (the clk domain is in reset, through a synchronizer of its own)
   * - 0x010
     - CYCLE_COUNT
     - RO
     - clk cycles
   * - 0x014
     - PROBE_COUNT
     - RO
     - probe lanes accepted
   * - 0x018
     - RESULT_COUNT
     - RO
     - result lanes transferred
   * - 0x01C
     - FILL_COUNT
     - RO
     - fills written, all slices
   * - 0x020
     - LOOKUP_COUNT
     - RO
     - lookups taken by the lookup unit
   * - 0x024
     - DICT_COUNT
     - RO
     - dictionary beats accepted

Every counter is 32 bits, wraps, and is cleared by rst_n and by CLEAR. The clk domain copies the counters, MODE, IDLE and PACKET into a snapshot at one edge, so the figures of one snapshot are consistent with each other. The hclk domain fetches snapshots continuously, each with one request and acknowledge crossing, and every read returns the newest snapshot, taken at most 7 clk and 9 hclk cycles before the end of the read's address phase (30.1 ns at 920 MHz and 400 MHz). A CONTROL write rides on the next crossing and is applied at a clk edge at most 10 clk and 6 hclk cycles after the start of its data phase (25.9 ns), and the snapshot of that crossing is taken after the write has been applied. If several writes land before the crossing leaves, the last RUN value and the OR of the CLEAR bits are sent. While the clk domain is in reset, the crossing waits for it, so every write that you issue after a read has returned CLK_RESET set, and before rst_n rises, lands before the next crossing leaves. PENDING reads 1 from the data phase of a CONTROL write until the snapshot taken after the write arrives, so a read of STATUS whose address phase is that data phase reads 1. PENDING also reads 1 while the requested mode differs from the mode in effect, and from hresetn until the first snapshot arrives.

Clocks and resets
-----------------

clk and hclk are asynchronous. The only paths between them are the control and snapshot crossing (a four-phase request and acknowledge with two-flop synchronizers, and data that is loaded only when a crossing is launched and held while the other side can see its request) and the CLK_RESET status bit.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - reset
     - minimum length
     - effect
   * - rst_n
     - 8 clk cycles
     - Every clk-domain register returns to its reset state: mode and requested mode load, counters zero, queues, miss entries, replay places, lookup pipeline and FIFOs empty, and a packet in progress forgotten. Every probe, miss and result in flight is lost, and the table contents become undefined. Assertion is asynchronous and s_axis_probe_tready, s_axis_dict_tready and m_axis_result_tvalid drop at once. Release is synchronized to clk. The hclk domain keeps working. Reads return the last snapshot with CLK_RESET set, and a CONTROL write is taken and held. A write not yet applied when rst_n is asserted is applied once the clk domain leaves reset. Without such a write, the first snapshot after the reset shows PENDING 0. CLK_RESET clears before the first snapshot taken after the reset arrives, so reads can still show the mode and counters from before the reset for up to two hclk cycles after a read returns CLK_RESET 0. A read whose address phase ends three or more hclk cycles after that of a read that returned CLK_RESET 0 shows the block after the reset.
   * - hresetn
     - 2 hclk cycles
     - Every hclk-domain register except the crossing's data returns to its reset state. A CONTROL write not yet sent is lost, and one that was sent is applied whole, or lost whole if hresetn clears its request before clk sees it. The clk domain keeps working and keeps its mode. The slave takes a transfer in the first cycle after hresetn rises. Until the first snapshot arrives, PENDING reads 1, and CONTROL.RUN, the counters and the other STATUS fields read zero.

After rst_n rises, s_axis_dict_tready rises at the fourth clk edge, counting the first edge after the release as edge 1, so the first dictionary beat can be accepted at the fifth edge. Both resets together return the block to its state after power-up. No port takes a transfer while the logic behind it is in reset.

In scan shift (scan_en and test_mode high, every clock at 100 MHz) the reset synchronizers are bypassed so that rst_n controls every clk-domain reset. The clk domain has two reset synchronizers in series, the second of which gates only s_axis_dict_tready and m_axis_result_tvalid, so that the gating net is short. Their four flops are the only ones left off the chains. You must hold rst_n high for the whole shift, because a reset pulse would clear the chains, and the shift mode's constraints time the block with rst_n at 1. With test_mode high, s_axis_dict_tready rises at the first clk edge after rst_n rises, because only the loader's own ready register is left between the release and the port.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - path, scan_in[n] to scan_out[n]
   * - 0 to 3
     - clk
     - slice n chains 0, 1 and 2
   * - 4
     - clk
     - slice 0 chain 3, slice 1 chain 3, then flops of the top
   * - 5
     - clk
     - slice 2 chain 3, slice 3 chain 3, then flops of the top
   * - 6
     - clk
     - flops of the top
   * - 7
     - hclk
     - flops of the top

The flops of the slices' and the top's chains use scan flops with only an inverted output, so a chain may invert its data an odd or even number of times. The scan shift simulation states the polarity of each chain.

Slice pins
----------

The slice dje_slice is placed four times with identical pins, so it has no index of its own and the top decodes everything that is addressed to one slice. Every pin is on the slice's south edge.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - pin
     - dir
     - use
   * - clk, rst_n
     - in
     - clock; synchronous reset from the top's reset synchronizer, through one register of the top
   * - prb_valid, prb_code[7:0], prb_row[31:0]
     - in
     - queue head: local code l and row ID
   * - replay_enable
     - in
     - replays may issue
   * - res_valid, res_row[31:0], res_payload[14:0], res_match
     - out
     - result
   * - credit_return
     - out
     - one replay credit returned
   * - replay_starved
     - out
     - a ready replay has waited eight cycles or more
   * - req_valid, req_bucket[7:0], req_tag[18:0], req_slot[2:0], req_entry[3:0]
     - out
     - lookup request
   * - req_credit
     - in
     - one request place freed at the top
   * - rtn_valid, rtn_entry[3:0], rtn_hit, rtn_slot[2:0], rtn_bucket[255:0], rtn_value[127:0]
     - in
     - lookup return; rtn_valid for this slice alone
   * - ld_valid, ld_table[1:0], ld_address[7:0], ld_data[127:0]
     - in
     - load bus: table 0 translation (address [5:0], data [63:0], the other bits ignored), 1 build, 2 value store
   * - fill_event, idle
     - out
     - a fill was written; the slice has nothing in flight
   * - scan_en, test_mode, scan_in[3:0], scan_out[3:0]
     - in, out
     - scan
