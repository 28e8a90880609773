=========================
Vienne-ERE Specification
=========================

Vienne-ERE is the egress packet reassembly engine of a line-card fabric
interface chip. The chip carries eight instances, one per 400G egress port.
An instance takes packed fabric cells on its west edge, checks every fragment,
keeps the reassembly state of 64 streams and writes each piece of payload to
packet memory as a line write on its east edge. Completed packets are posted,
with their errors flagged, to a completion queue that is read out on the east
edge. The ports, transfer rules and registers are specified in the Vienne-ERE
interface document.

The block is one flat level (`vienne_ere`) in ASAP7 at 1.1 GHz, with about
48,000 standard cells and 22 SRAM macros. It has one clock domain and no
hardened partitions.


1. Design
=========

1.1 Main parameters
-------------------

The main parameters are listed below.

==========================================  ===================================
Parameter                                   Value
==========================================  ===================================
Extraction lanes (`LANES`)                  4
Contexts (source-and-class streams)         64
Beat                                        512 bits, four 16-byte chunks
Cell                                        four beats, 16 chunks
Fragment payload                            1 to 248 bytes
Fragment sequence                           5 bits, continuous per context
Line                                        64 bytes, 23-bit pointer
Packet byte count                           14 bits, saturates at 16,383
Clock                                       `clk`, 0.909 ns
Throughput                                  one beat per cycle (563 Gb/s)
Capture to line write                       5 cycles (7 at most)
Completion staging and queue                32 and 256 records
Standard cells                              about 48,000 (estimate)
SRAM macros                                 22
==========================================  ===================================

`LANES` stays at 4. A beat can start a piece at every chunk and the latency is
fixed, so three lanes would need a stall that the function does not allow.

1.2 Units
---------

Each unit is one module in its own file. The units and their instance names,
which the floorplan scripts query, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Module
     - Instance
     - Function
   * - `vienne_ere`
     - (top)
     - port registers, reset tree, unit wiring
   * - `ere_parser`
     - `u_parser`
     - fragment boundaries, lane descriptors, cell position
   * - `ere_crc`
     - `u_crc`
     - per-chunk CRC terms, fragment combine, residue across beats
   * - `ere_context`
     - `u_context`
     - context banks, live-value table, bypass, state update, sweep
   * - `ere_freeline`
     - `u_freeline`
     - free-line FIFOs, prefetch, return queues, `fl_credit`
   * - `ere_write`
     - `u_write`
     - line-write requests and completion records
   * - `ere_completion`
     - `u_completion`
     - completion staging, queue macros, `cq_*` port
   * - `ere_credit`
     - `u_credit`
     - fabric credit accounting, beat acceptance
   * - `ere_registers`
     - `u_registers`
     - register port, register map, counters, BIST select
   * - `ere_bist`
     - `u_bist_context`, `u_bist_freeline`, `u_bist_completion`
     - March C- controller, one per memory group
   * - `ere_sram_context`, `ere_sram_freeline`, `ere_sram_completion`
     - `u_bank`, `u_fifo`, `u_queue`
     - macro wrapper with its BIST collar
   * - `ere_clock_gate`
     - `u_gate_*`
     - integrated clock gate wrapper


2. Fragment format
==================

Chunk k of a beat is `fab_data[128k+127:128k]`, and byte b is
`fab_data[8b+7:8b]`. A fragment starts on a chunk boundary and never crosses a
cell boundary. Its header is the little-endian 32-bit word in bytes 0 to 3 of
its first chunk. The header fields are listed below.

=======  ======================================================================
Bits     Field
=======  ======================================================================
5:0      context
6        first fragment of a packet
7        last fragment of a packet
11:8     sequence bits 3:0
19:12    payload length in bytes, 1 to 248
20       sequence bit 4
30:21    reserved, ignored by the engine
31       idle, set when this chunk and the rest of the cell are padding. The
         other header bits are then ignored.
=======  ======================================================================

The payload occupies fragment bytes 4 to 3 + length. A fragment of length L
occupies n = ceil((L + 8) / 16) chunks. Its CRC-32 (IEEE 802.3, reflected
polynomial 0xEDB88320, initial value all ones, result complemented) is in the
last 4 bytes of its last chunk, little-endian. The CRC covers the header,
payload and pad bytes. The engine runs the CRC register over all 16n bytes and
accepts the fragment when the register ends at 0xDEBB20E3.

The sequence is the 5-bit value {bit 20, bits 11:8}. The fabric numbers the
fragments of each context continuously across packets, modulo 32. A cell holds
at most 16 fragments, so the loss of a cell or of the rest of a cell never
wraps the count, and the next fragment of the context shows the gap (section
7).

A cell is four beats. The parser keeps the fabric's cell position as its own
beat index (0 to 3), which is cleared by reset and advanced by every beat that
arrives on a credit, whether it is accepted or discarded as stale (section
6.1). A BIST start leaves the index as it is. A start inside a cell, and a
stale beat, interrupt that cell, and the parser discards the accepted beats
of its rest up to the cell end, so their chunks are neither decoded nor
written. A beat that arrives with no credit outstanding is discarded and
leaves the index as it is. `fab_sop` is only checked. An accepted beat whose
`fab_sop` differs from (index = 0) is a framing error, and the beat is still
processed at the parser's index.

A piece is the part of one fragment that lies in one beat. A piece that starts
at chunk k goes to lane k, and lane 0 also takes the continuation of a
fragment that started in an earlier beat. The lanes of one beat are therefore
in piece order. For each piece the parser gives the following:

* `has_payload`, set when the piece covers at least one payload byte.
* `byte_first` and `byte_last`, the first and last payload byte of the piece
  as positions 0 to 63 in the beat, and `byte_count` = `byte_last` -
  `byte_first` + 1 (0 without payload).
* `stop`, set when the fragment's last chunk is in this beat.

The lane descriptor type `lane_t` is defined in the package
`ere_pkg`.


3. Pipeline
===========

Edge k is the k-th rising edge of `clk` after the edge that captures the beat
(edge 0), and register stage Sk is written at edge k. The stages are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Stage
     - Logic in the cycle before the edge
     - Registered at the edge
   * - S0
     - none (fabric)
     - `fab_valid`, `fab_sop`, `fab_data` port registers
   * - S1
     - header decode at every chunk, boundary chain from the carried
       fragment state, lane descriptors, per-chunk CRC terms
     - four lane descriptors, chunk CRC terms, beat copy
   * - S2
     - lane descriptors drive the read addresses of their four context
       copies, live-value table read, bypass selects against the two beats
       ahead, fresh pointer per lane, prefix sums of same-context pieces,
       CRC combine with the carried residue
     - macros sample the read address, fresh pointers are popped, `crc_ok`
       per lane
   * - S3
     - context update from the live copy, the S3 or S4 register or the
       same-beat chain, new state and flags, drop decision, line request
       and record
     - new state, line requests, records, returned pointers
   * - S4
     - none
     - macro writes of the lane's row, live-value table write, S4 copy of
       the state, line requests and records in `ere_write`, returned
       pointers pushed into the free-line unit
   * - S5
     - none
     - `lw_*` output registers, records into completion staging

The line writes of a beat are therefore registered at edge 5, five cycles
after its capture, against an allowed seven. Read data is valid 218 ps after
edge 2 (typical view).

The context state is a one-cycle loop. A read at edge 2 misses the writes of
the two beats ahead of it. The beat one ahead writes at the next edge, and the
beat two ahead writes at the same edge as the read, which gives undefined data
(section 5.2). The S3 select therefore takes, with the latest one winning, the
macro copy named by the live-value table, the S4 register (two beats ahead),
the S3 register (one beat ahead) and the earlier same-context pieces of the
same beat. The selects are computed in the S2 cycle from context numbers, so
the S3 cycle holds only data multiplexers, one 14-bit add and compares. When
several lanes of a beat update one context, only the last of them writes the
macros and the table.


4. Reassembly
=============

Every piece that has payload, is not dropped and is written takes the lane's
fresh pointer. It writes one line at the context's next pointer, with the
fresh pointer as the line's next pointer, and the fresh pointer becomes the
context's next pointer. The lines of a context thus form one list in arrival
order. A piece without payload (only CRC or pad) takes no pointer and writes
no line. The state changes for normal traffic are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Piece
     - Action
   * - first piece of a first fragment, context closed
     - open the packet, head = the context's next pointer (the line this
       piece writes), count = the piece's payload, expected sequence =
       sequence + 1, flags cleared, no sequence check
   * - first piece of a non-first fragment, packet open
     - compare the sequence with the expected one (section 7), expected =
       sequence + 1, add the payload to the count
   * - later piece of a fragment that was not dropped
     - add the payload to the count
   * - stop piece of a fragment that was not dropped
     - apply the fragment's CRC verdict to the packet
   * - stop piece of a last fragment
     - post the record (context, head, count, flags), close the context

A piece posts at most one record. Records of one beat are posted in lane
order, and records of later beats follow.


5. Memories
===========

5.1 Macros
----------

The 22 macros are the platform's `fakeregfile` views, each behind a wrapper
that holds its BIST collar. All macro pins are on the west edge on M4, read
data follows the clock by 218 ps, and setup and hold are 50 ps (typical view,
so every figure that rests on it is an estimate). The macros are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 16 44

   * - Group
     - Macro
     - Count
     - Size (um)
     - Instances
   * - Context
     - `fakeregfile_64x64`
     - 16
     - 8.36 x 28.0
     - `u_context/g_write[w].g_read[r].u_bank/u_macro`
   * - Free line
     - `fakeregfile_32x46`
     - 4
     - 6.08 x 16.8
     - `u_freeline/g_lane[l].u_fifo/u_macro`
   * - Completion
     - `fakeregfile_128x64`
     - 2
     - 8.36 x 33.6
     - `u_completion/g_bank[b].u_queue/u_macro`

5.2 Context banks
-----------------

Bank [w][r] is written by lane w and read by lane r. Lane w writes its row
(banks [w][0..3]) at edge 4, and lane r reads its column (banks [0..3][r]) at
edge 2. The bank to use for a context is the one written by the lane named in
the live-value table. The context word, 64 bits, is laid out as below.

=======  ==============  ======================================================
Bits     Field           Meaning
=======  ==============  ======================================================
63:41    `head`          first line of the open packet
40:18    `next`          line that the context writes next
17:4     `count`         payload bytes written for the open packet
3:0      `sequence_low`  expected sequence, bits 3:0
=======  ==============  ======================================================

The live-value table holds 7 flops per context, selected and bypassed
together with the word. Its layout is shown below.

=======  ================  ====================================================
Bits     Field             Meaning
=======  ================  ====================================================
6:5      `live_lane`       lane whose row holds the live word
4        `open`            a packet is open
3        `crc_error`       open packet has a bad CRC
2        `length_error`    open packet's count saturated
1        `sequence_error`  open packet had a sequence error
0        `sequence_high`   expected sequence, bit 4
=======  ================  ====================================================

A read and a write of one address on the same edge return undefined data
(X in the behavioural model). This happens whenever a beat reads a context
that the beat two ahead writes, and the bypass of section 3 never uses the
macro data in that case.

5.3 Free-line FIFOs
-------------------

Each lane has one 32 x 46 FIFO, whose entry is a pointer pair (pointer A in
bits 22:0, used first, and pointer B in bits 45:23). An entry is read once the
FIFO occupancy shows it, at least one edge after its write, into one of two
pair slots of prefetch registers. The lane presents its fresh pointer from a
register of its own, which loads whenever its pointer is taken or it is empty.
It loads from the oldest entry of the return queue, else from a pointer
returned on that edge, else from the prefetch slots.

A piece that is dropped or not written consumes no line. Its fresh pointer,
taken at edge 2 before the drop is decided, is registered with the S3 state at
edge 3 and pushed into the free-line unit at edge 4. The pointer goes straight
into the fresh-pointer register when that register loads at edge 4 and the
return queue is empty, and into the lane's two-entry return queue otherwise.
The return queue is used before the FIFO.

A plain queue needs three entries, because three pops on consecutive edges can
take FIFO pointers while the first of them is still on its way back
(Vienne-ERE model checking, finding F1). With the forwarding the third pop
takes the first returned pointer, so the queue stays within two entries. The
RTL asserts that the queue never overflows.

The pointer count of a lane, used by the credit rule, is the pointers in the
FIFO (two per entry), in the pair being read, in the prefetch slots, in the
return queue and in the fresh-pointer register.

5.4 Completion staging and queue
--------------------------------

A beat can complete four packets, and the queue macros take two records per
cycle. Records therefore enter a flop staging buffer of 32 entries at edge 5,
up to four per cycle in lane order, and drain two per cycle into the queue in
record order. Even records go to macro 0 and odd records to macro 1, which
hold 128 records each (256 in all). The record, sent unchanged on `cq_data`,
is laid out as below.

=======  ==================  ==================================================
Bits     Field               Meaning
=======  ==================  ==================================================
63:47    reserved            zero
46       `truncated`         a first fragment arrived before the last one
45       `sequence_error`    a fragment arrived out of sequence
44       `length_error`      the byte count saturated
43       `crc_error`         a fragment had a bad CRC
42:29    `count`             payload bytes written
28:6     `head`              first line of the packet
5:0      `context_id`        context
=======  ==================  ==================================================


6. Flow control
===============

Every flow-controlled port uses credits, so no ready signal crosses the
block. Line writes have no flow control. The port-level rules are given in
the Vienne-ERE interface document, sections 3 to 6. This section gives the
internal accounting behind them.

6.1 Fabric credits
------------------

`ere_credit` grants a fabric credit only when all of the following hold.

* The engine is enabled, the initialization sweep is done and BIST is not
  running.
* Credits outstanding are fewer than the limit in `CREDIT_LIMIT`.
* Every lane's pointer count is at least reserved + 1.
* staging + 2 (reserved + 1) + 2 <= 32.
* queue + staging + 4 (reserved + 1) <= 256.

Here reserved is the number of live credits outstanding plus the accepted
beats that are not yet reflected in the pointer, staging and queue counts.
Stale credits (below) are not reserved. The new credit itself is the "+ 1". A
beat takes at most one pointer per lane and posts at most four records, which
gives the pointer and queue terms.

The staging term follows from the drain rate. Consider n beats of four
records each entering staging on consecutive edges. Staging can be empty when
the first of them arrives, so that edge adds four and drains none. Every
later edge adds four and drains two. The occupancy after the n-th beat is
therefore 4 + 2 (n - 1) = 2n + 2. From a level s the occupancy stays at or
below s + 2n + 2, and with n = reserved + 1 this gives the rule above. The
plan's first rule, staging + 2 (reserved + 1) <= 32, was two entries short
(Vienne-ERE design review, case C4).

The rule leaves full rate intact for normal traffic. With the reset limit of
8, a credit is granted only while at most 7 are outstanding, and at most 5
accepted beats are between capture and their records' entry into staging, so
reserved + 1 <= 13. The staging term then holds while staging <= 32 - 26 - 2
= 4. Packets of 64 bytes or more occupy at least five chunks, so such
traffic completes at most one packet per beat. It keeps staging at one entry
at most, and the completion port's one record per cycle keeps up with it. Only
bursts of several beats with three or four records each are slowed.

The pointer term needs at most 7 + 2 + 1 = 10 pointers per lane at full rate,
because a beat takes its pointers two edges after its capture.

A BIST run overwrites the FIFOs and contexts that backed the credits held by
the fabric, so every credit outstanding when BIST starts becomes stale. The
stale credits stay in the outstanding count, which `CREDIT_LIMIT` and the
`CREDITS` register see, and the reserved counts are cleared. Every beat that
arrives while stale credits remain is discarded, counted in `DISCARDS` and
retires one stale credit, whether it arrives during BIST, during the sweep
after it or after `init_done`. Credits are interchangeable, so the first beats
after BIST start are the discarded ones (Vienne-ERE model checking, finding
F6). A beat that arrives with no credit outstanding is discarded and counted
as well, and retires nothing.

6.2 Free-line credits
---------------------

Each lane keeps `outstanding`, the credits granted and not yet answered by a
push. The lane grants a credit, at most one per cycle, whenever its FIFO
occupancy (in entries) plus `outstanding` is below 32. Reset sets both to 0,
so each lane grants 32 credits in the 32 cycles after the internal reset ends.
Every push decrements `outstanding`. A push with `outstanding` = 0 violates
the protocol and is discarded.

While BIST runs, the FIFOs belong to the march controller. Pushes are
discarded and still decrement `outstanding`, and no credit is granted. When
BIST ends the FIFOs, prefetch registers, return queues and fresh-pointer
registers are emptied, and credits resume up to 32 - `outstanding`. Credits
granted before BIST are never granted twice, so late pushes on them cannot
overflow a FIFO (Vienne-ERE design review, case C3).

The buffer manager resets its credit count with the engine. BIST does not
reset it. The manager keeps the credits it holds through BIST, pushes nothing
while BIST runs and initializes its pool again after BIST is done, before it
answers those credits from the new pool.

6.3 Completion credits
----------------------

The engine counts consumer credits (one per `cq_credit` pulse) in a 9-bit
counter that is reset by the early reset (section 8). It sends one record per
credit, at most one per cycle and in record order. A record is sent only after
the line writes of its packet's last piece.


7. Error policy
===============

Errors never stall the pipeline, and a piece posts at most one record. The
cases are listed below with their action, the flag set on the packet and the
counter (named as in the register map) that counts them.

.. list-table::
   :header-rows: 1
   :widths: 30 46 12 12

   * - Case
     - Action
     - Flag
     - Counter
   * - length 0, or a fragment running past the cell (chunk index + n > 16)
     - the header is not trusted, so no context is marked and the rest of
       the cell is discarded, while earlier pieces of the beat stand
     - none
     - `LENGTH_ERRORS`
   * - idle header (bit 31)
     - the chunk and the rest of the cell are padding
     - none
     - none
   * - `fab_sop` against the cell position
     - the beat is processed at the parser's index
     - none
     - `FRAMING_ERRORS`
   * - bad CRC verdict at a fragment's stop piece
     - flag set on the packet if the fragment was not dropped, reported with
       the packet's record
     - `crc_error`
     - `CRC_ERRORS`
   * - non-first fragment whose sequence differs from the expected one
     - flag set, expected = sequence + 1, counted once per fragment
     - `sequence_error`
     - `SEQUENCE_ERRORS`
   * - first fragment on an open packet
     - the open packet is posted truncated with its flags, then the new one
       opens as in section 4
     - `truncated`
     - `TRUNCATIONS`
   * - first and last fragment on an open packet
     - the open packet is posted truncated, the new fragment is dropped and
       the context is left closed, expected = sequence + 1
     - `truncated`
     - `TRUNCATIONS`, `DROPS`
   * - non-first fragment on a closed context
     - dropped, state unchanged, counted at its first piece only
     - none
     - `DROPS`
   * - a piece that would take the count past 16,383
     - not written, the count keeps the bytes written, and no later piece of
       the packet is written
     - `length_error`
     - `LENGTH_ERRORS`, once per packet at that piece
   * - beat without a fabric credit
     - discarded
     - none
     - `DISCARDS`
   * - beat while BIST runs, or while stale credits remain (section 6.1)
     - discarded, and a stale credit retires
     - none
     - `DISCARDS`

The continuation pieces of a dropped fragment see a closed context and are
dropped without a count. A dropped fragment has no sequence check and sets no
flag. Its CRC verdict is still taken at its stop piece, and a bad one is
counted in `CRC_ERRORS`, so that counter counts every fragment with a bad CRC.
A dropped or unwritten piece returns its fresh pointer (section 5.3), which
closes the pointer leak of case C2 in the Vienne-ERE design review.

A fabric that loses fragments of a context is caught by the continuous sequence
(Vienne-ERE design review, case C1). If the loss ends an open packet without
its last fragment and the next fragment is a first one, the packet is posted
truncated. If the next fragment is a non-first one, it fails the sequence check
and its packet is flagged, because a gap of 1 to 31 fragments never matches the
expected value. A gap of 32 fragments, which takes two lost cells in a row, is
not seen (Vienne-ERE interface document, section 3).


8. Reset and initialization
===========================

`rst_n` is active low and synchronous to `clk` (the chip synchronizes it). It
reaches exactly one register, `reset_capture`, which has no reset and whose
inverted output is the early reset. The internal reset is distributed from it
through two more register levels, so only edge registers are port registers
and every unit gets its reset with a full cycle. Every flop that holds control
state is reset synchronously, and every clock-gate enable includes reset.
Macros are not reset.

Cycle 1 is the first cycle in which `rst_n` is high. The sequence after reset
is listed below (edge k ends cycle k).

=======  ======================================================================
Edge     Event
=======  ======================================================================
1        `reset_capture` samples `rst_n` high, the early reset ends
2        first register level of the reset tree falls
3        unit resets fall, and the units see reset for the last time
4        first edge of normal operation, free-line credits and the sweep start
=======  ======================================================================

A reset of the block returns every unit to its reset state at once. Open
packets, staged and queued records and the FIFO contents are lost. The
fabric, the buffer manager and the completion consumer reset their credit
counts with the engine, and the buffer manager initializes its pool. The port
behaviour during and right after reset is given in the Vienne-ERE interface
document, section 9.

The register and `cq_credit` port registers have no reset. The register
that holds a request behind them and the completion credit counter are reset
by the early reset, so a request or credit sent in cycle 1 or 2 is kept and
served when the internal reset ends (Vienne-ERE interface document,
section 9).

The initialization sweep runs after every reset and after every BIST run. In
step k (0 to 15) lane l writes context 4k + l into all four copies of its row
and into the table, with `live_lane` = l, `open` = 0, flags 0, sequence 0,
count 0 and head = next = a pointer popped from lane l. A step runs in a cycle
in which all four lanes have a fresh pointer, so the sweep takes 16 cycles once
the FIFOs hold pointers and uses 16 pointers (8 entries) per lane. The sweep
then sets `init_done`. Only fabric credits wait for it. The register,
free-line and completion ports work from the first cycle after reset.


9. Memory BIST
==============

Three `ere_bist` controllers, one per memory group, run a March C- over every
macro of their group in parallel at 1.1 GHz. The march uses solid backgrounds
and six elements:

    up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0)

Each controller broadcasts one `bist_control_t` to its group. The collar in
every `ere_sram_*` wrapper multiplexes the macro inputs (select =
`bist_control.select`) and compares the read data with the expected solid
value when `compare` is set. A read started in cycle t returns data in cycle
t + 1, the collar registers the mismatch at the end of t + 1 and the
controller makes it sticky in cycle t + 2. The collar adds no register to any
functional path, and the select is driven by one register, `bist_select` in
`ere_registers`, which is the case-analysis point of the modes (section 11).

A controller issues one operation per cycle in march order and compares each
read one cycle after it, while the next operations go on. The write of an
address follows its read by one cycle, so no address is read on the edge at
which it is written. A group of N words takes its 10N operations plus six
cycles, 10N + 6 in all, as listed below.

===========  ======  =============  =======================
Group        Words   Operations     Cycles, start to done
===========  ======  =============  =======================
Context      64      640            646
Free line    32      320            326
Completion   128     1,280          1,286
===========  ======  =============  =======================

The three groups run in parallel and the run ends when all are done, so the
completion group sets the run length. The bench's BIST run measured
`BIST_CYCLES` at 1,286, far inside the bound of 20,000 cycles. The context and
free-line figures follow from the same count.

BIST is started through the register port, only while the engine is disabled,
initialized and idle (Vienne-ERE interface document, section 10.3). A start
clears the parser's carried fragment and the CRC state, keeps the parser's
cell position (section 2) and holds fabric credits off, and the fabric
credits then outstanding become stale (section 6.1). A packet open at
the start is abandoned without a record, and its lines return to the buffer
manager's pool when the manager initializes it again. At the end `bist_select`
falls, the FIFOs are emptied, free-line credits resume (section 6.2) and the
sweep runs again. A BIST run overwrites the free lines held by the FIFOs and
the contexts, so it belongs to initialization. The event counters are not
cleared by BIST.

The readiness that the register port shows in `STATUS[0]`, and that enable and
BIST start are judged on, is the sweep's `init_done` gated by `bist_select`.
It is low from the edge that accepts a BIST start until the sweep after the
run is done, because `bist_select` covers the run and the sweep clears
`init_done` when it starts.


10. Scan
========

All flops are in 16 chains, balanced so that the longest chain is at most 5%
longer than the shortest. The 8,944 flops of the frozen netlist gave 16
chains of 559 flops up to release 1.1. From release 1.2 the spare flops of
section 14 join them, and the chains hold 564 or 565 flops, which shift in
5.7 us at 100 MHz.
`scan_in` and `scan_out` are on the south edge.

Flops are mapped to `DFFHQN` cells at synthesis and replaced by `SDFH` scan
cells after floorplan. Chains are stitched by location after global placement
by the project's own scripts. `SDFH` has only an inverted output, so the
polarity of each chain (whether `scan_out` shows `scan_in` inverted after the
chain's length in shifts) is recorded with the chain. In the RTL the chains do
not exist, `scan_out` is tied to 0 and `scan_in` is unread.

The clock gates (`ere_clock_gate`, an `ICGx1_ASAP7_75t_R` inside) take
`scan_en` as their test enable, so every gated flop shifts. `test_mode` holds
the read and write enables of every macro low, on both the functional and
the BIST path, so shift and capture leave memory contents unchanged. Macros
are outside the chains and are tested by BIST.


11. Clocking and timing
=======================

There is one clock domain. `clk` enters at the centre of the south edge. The
three sign-off modes are listed below, each with its own SDC file.

========  ==========  =========================================================
Mode      Period      Held by case analysis
========  ==========  =========================================================
`func`    0.909 ns    `scan_en` = 0, `test_mode` = 0, `bist_select` = 0
`bist`    0.909 ns    `scan_en` = 0, `test_mode` = 0, `bist_select` = 1
`shift`   10 ns       `scan_en` = 1, `test_mode` = 1
========  ==========  =========================================================

`func` times the functional paths, including the collar multiplexers on
every macro input. `bist` times the controllers, collars and macro paths,
and the `BIST_CYCLES` count. The count's clock gate opens on its own copy of
`bist_select` (`cycles_select`), which no mode holds, because a gate whose
enable is held at 1 passes no clock edge in static timing.
`shift` times the chains, with 3 ns of the period on every port. Uncertainty
is 25 ps for setup and 10 ps for hold in every mode. Timing is signed off at
SS (0.63 V, 100 C) and FF with 5% OCV on cells and nets and 10% on the
macros, whose Liberty is typical only.

Registers at the ports must arrive within 45 ps of the mean register
arrival, and clock slew stays under 60 ps at TT.

11.1 Clock tree
---------------

The tree of release 1.1 has three parts, all of SLVT cells.

1. A `BUFx24` root buffer beside the `clk` pin, so that the port's specified
   `BUFx2` driver sees one short net.
2. An H-tree over the 3,744 free registers, built by the tree builder from
   a `BUFx16f` root at their centre, about 80 um north of the pin. Leaf
   clusters hold 20 registers within 30 um, about 190 of them, so a
   register sits four or five buffers below the root: two or three `BUFx12`
   branch levels, one `BUFx16f` level and the leaf.
3. The clock gates. Each of the 69 gates of the RTL is cloned per cluster of
   its registers, at most 40 of them within a half perimeter of 60 um, and
   each gate or clone drives its cluster directly. The write stage's four
   gates, whose 512 to 909 beat registers span the array, get tens of
   clones each. Every gate is hung on the free tree net whose registers
   arrive one gate delay after that net, within 40 um (60 um where none
   is). The gated registers then arrive with the free ones, one cell below
   the tree as the free registers are below their leaf buffers, and no
   delay chain is needed to balance them.

In release 1.0 the tree builder put the gates on a tree of their own and
each gate's registers on a subtree below it, and balanced the free registers
against them with six delay buffers on the register tree and 31 more ahead
of early gates. Together with the port driver's 80 ps into 22 fF, that gave
385.4 ps of mean register latency at SS (clock tree record of release 1.1).

The expected latency at SS, derived level by level from the library and the
placement before the first full run, is listed below. A stage's delay
includes its output wire.

==================================  ====================  ==========  ==========
Stage                               Cell                  Load (fF)   Delay (ps)
==================================  ====================  ==========  ==========
Port driver to the root buffer      `BUFx2` (specified)   8           29
Root buffer to the tree root        `BUFx24`              19          34
Tree root, trunk to level 1         `BUFx16f`             16          45
Two or three branch levels          `BUFx12`              15 to 20    29 to 35 each
Last branch level                   `BUFx16f`             20 to 50    24 to 35
Leaf to registers                   `BUFx12`              20 to 30    37
Gate to registers (instead of       `ICGx3` to `ICGx8DC`  10 to 50    31 to 45
the leaf)
==================================  ====================  ==========  ==========

With two `BUFx12` levels the free registers arrive at about 240 ps, and with
three at about 270 ps. The mean is expected between the two, about 250 ps at
SS, against the target of 280 ps. The gates and macro buffers hung on the
branch nets afterwards load them unevenly, so the tree stage measures the
arrivals again after hanging them. The gates are sized for their sinks' slew
(`ICGx3` first, stepped up to `ICGx8DC` where a sink is over 60 ps at SS),
so their delay varies by about 15 ps, and a gate that finds no tree net at
the right arrival within reach comes late. The gated registers are therefore
expected within about 50 ps of the mean, and the registers at the ports,
most of them free, within the 45 ps limit.

Run `signoff_seventh` gave 225.1 ps for the free registers, 262.9 ps for
the gated ones on average and a mean of 247.1 ps at SS, with the port
registers within 35.3 ps of the mean and 53.3 ps of clock slew at TT
(clock-tree record of release 1.1). The free registers came about 15 ps
earlier than derived. The gated ones came about 38 ps after them, because
the second pass hangs the gates against the mean of all registers, which
the first pass had already moved late, and a gate's tap is chosen among
discrete tree levels.

A gate's enable now drives every clone of the gate, across the array for
the write stage. The enable nets are buffered after the tree is built and
are timed as the clones' clock-gating setup checks, whose clock arrives one
cell earlier than the registers' clock.

11.2 Macro clocks
-----------------

The macros' clock pins hang on the register tree, not on a tree of their own,
and arrive 40 ps ahead of the mean register arrival (designed offset,
estimate). Each macro has a clock buffer beside its clock pins, fed from a
tree net that passes within 25 um of it, so that no long stub is added to the
tree. A macro input needs its data held 50 ps after the macro's clock,
plus 10 ps of hold uncertainty. The fastest launch is a `DFFHQNx1` at FF, about
28 ps from clock to output, followed by the collar multiplexer, so without an
offset every macro input would need delay cells. The early clock also moves the
read data earlier on the critical read path, and costs setup time only on the
short address and write-data paths. Remaining hold shortfalls are fixed with
delay cells placed in the channels.

11.3 Critical paths
-------------------

The critical paths and their first budgets at SS are listed below (estimates,
replaced by the run records).

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Path
     - Budget
   * - S3 loop, from the S3 and S4 registers through bypass, chain and
       update back to S3
     - about 350 ps of logic in 909 ps
   * - Macro read into S3, with 240 ps derated clock to output, select and
       update
     - about 680 ps with setup
   * - S1 parser loop, carried fragment state through four boundary steps
     - about 350 ps
   * - S1 CRC terms, XOR trees from 512 heavily loaded bits
     - about 350 ps
   * - Macro inputs, 50 ps hold at every corner
     - clock offset and delay cells


12. Floorplan
=============

12.1 Outline
------------

The outline is a rectangle 1.25 times as tall as it is wide. The flow sizes
the core from the synthesized area with every flop counted as `SDFHx1`, at 53%
utilization (cell and macro area over core area), and leaves a margin of
1.08 um between core and die on every side. Sizing without the scan cells
would start placement about 2.5 points above 53% (Vienne-ERE design review,
finding m4).

The outline was frozen at RTL freeze (section 13) from the synthesis of the
frozen RTL. Its figures are listed below. The placed design's own check holds
every later database to this outline, so an RTL change that moves it fails
until the outline is frozen again.

==========================================  ===================================
Item                                        Frozen value
==========================================  ===================================
Cells after synthesis                       44,896
Synthesized area, macros included           10,673.6 um2
Flops, counted as `SDFHx1`                  8,944
Cell area with scan flops                   6,776.4 um2
Macro area                                  4,715.6 um2
Core, x by y                                1.080 to 133.488 by 1.080 to
                                            167.130 um (132.408 x 166.050 um)
Die                                         134.568 x 168.210 um
Utilization before taps                     52.27%
Utilization with taps, at start             53.23%
==========================================  ===================================

A keep-out of 20 um (x) by 24 um (y) at the northeast corner blocks placement
and M1 to M7 for the chip's process and voltage monitor. M8 and M9 power may
cross it. It takes 480 um2, 2.2% of the core.

12.2 Context array
------------------

The data flows west to east. The port registers, parser and CRC terms sit
along the west edge, and the write stage and `lw_*` output registers along the
east edge below the keep-out.

The 16 context macros form four columns by read port. Column r holds the four
copies that lane r reads (banks [0..3][r]), so every read stays in the lane's
own channel, and writer row w holds the banks that lane w writes. Columns are
paired face to face, the west column of each pair mirrored (MY) and the east
one in R0, so that the pins of both face a common channel. Pair A (columns 0
and 1) serves lanes 0 and 1, and pair B (columns 2 and 3) serves lanes 2 and 3.

The array is split into a south half (writer rows 0 and 1), which stands on
the core's south edge, and a north half (rows 2 and 3), which abuts the
free-line row. Between them a band of 28.16 um of rows runs across the whole
core width. The band carries the beat and the other west-to-east nets on M2,
M4 and M6, and holds the logic that the lanes share (the bypass network, the
live-value table and the S4 copies), which no column splits. The first routed
pass, with one array of four abutting rows, left M6 as the only horizontal
layer over 140 of the core's 166 um of height, and its middle columns carried
1,263 of 1,855 M6 tracks (Vienne-ERE design review, finding P1).

Each pair of lanes keeps its loop logic (LVT select, bypass, update, S3 and
S4 registers) in a fenced region of its channel, centred on the band. The
region is sized for 2.5 times the area of its cells, because the global
placer counts the region's own cells once more as fixed area and refuses a
region that it finds over 100% full. With the present netlist the regions
run from y = 35 to 114 um (pair A) and 31 to 118 um (pair B), which leaves
the channels' ends to the FIFO and shared logic. Regions sized for four
times the area filled the channels, pushed the shared logic out of them, and
cost 91 ps of ideal-clock setup and 126 overflowing global cells (run record
``route_third``). The cells are found by name:
the context unit's gates that serve one lane carry the lane in their names
(`u_context.laneN.`), and its per-lane pipeline registers carry the lane in
their bit index. Flat synthesis numbers the mapped gates, and the flow names
each one after the unit of the registers, macro pins or ports that it feeds
(`flow/lane_names.py`).

Each macro has a halo of 1.08 um (four rows), and neighbours are flush halo
to halo. The channels are 16.2 um wide, which leaves 14.04 um of rows. The
array is 4 x 8.36 + 2 x 16.2 + 2 x 1.08 = 68.0 um wide, with its macro edges
at x = 30.35 to 98.38 um. The writer rows lie at y = 1.08, 31.32, 89.64 and
119.88 um (28 um tall each). No standard-cell row narrower than 14 um is left
beside a macro. The floorplan study record compares this plan with one
4 x 4 array with streets between the writer rows.

12.3 Free-line, completion and control
--------------------------------------

The four free-line FIFOs sit in a row along the north edge, the FIFOs of
lanes 0 and 1 over pair A and those of lanes 2 and 3 over pair B, with their
pins facing the channel between them. The row abuts the array's halo, so no
sliver row is left between them (Vienne-ERE design review, finding m6).

The two completion macros sit side by side in the southeast corner, face to
face round a channel of their own (even bank in MY at x = 100.55 um, odd bank
in R0 at x = 125.12 um, both from y = 1.08 to 34.68 um), so that they leave
the band free. The odd bank is flush with the core's east edge, and the east
pins start above it, so that every east pin keeps both M4 and M6. The even
bank's back abuts the array's south half halo to halo. Macros keep
orientations R0, MY, MX or R180, because their pins must face a channel on M4.

The register block sits near its north pins. The reset capture register sits
beside the `rst_n` pin on the south edge.

12.4 Pins
---------

Pins are placed on M4 and M6 on the east and west edges and on M5 and M7 on
the north and south edges. The pin counts against the edge length of the
trial die and the tracks of the allowed layers (M4 and M5 at 48 nm pitch, M6
and M7 at 64 nm) are listed below.

=====  =====  ===========  ===============  ===============  ==============
Edge   Pins   Length (um)  Tracks, layer 1  Tracks, layer 2  Tracks used
=====  =====  ===========  ===============  ===============  ==============
West   515    161.5        3,364 (M4)       2,523 (M6)       8.7%
North  271    109.2        2,274 (M5)       1,706 (M7)       6.8%
East   814    137.5        2,864 (M4)       2,148 (M6)       16.2%
South  36     129.2        2,691 (M5)       2,018 (M7)       0.8%
=====  =====  ===========  ===============  ===============  ==============

The north and east lengths exclude the keep-out. The east edge is the densest,
with one pin per 170 nm of edge. With pins alternating between the two layers,
that leaves about five free tracks between neighbouring pins of one layer.

12.5 Routing over the array
---------------------------

Macros block M1 to M4 only, and M5 and M7 run along the columns. Across the
array the horizontal layers are M6 over the macros and M2, M4 and M6 in the
band, the channels and the rows west and east of it. At each cut through a
column the 166 um of core height hold about 2,430 free M6 tracks after the
supply straps, and 861 M2 and 773 M4 tracks in the band. The beat (512 nets)
and the lanes' results cross the array there. The floorplan study record
gives the global-route use at every column and channel, with the unit that
owns each crossing net.

12.6 Power grid
---------------

The grid has M1 and M2 followpin rails, M5 to M7 straps and an M8 and M9
mesh, with the block pins on M9. Only M8 and M9 cross the keep-out. Each
macro gets M5 straps over its M4 supply pins.

The grid is sized for the power that the sign-off computes at the workload:
about 205 mW at TT, of which the 22 macros draw 168 mW (their Liberty power,
mostly clock energy, plus the macro figures of section 5.1). A macro then
draws about 10.6 mA, and a free-line FIFO about 104 uA/um2. The kit's sheet
resistances are 0.38 to 0.46 ohm per square on M5 to M9, and a via cut costs
6.3 (V8) to 17.2 ohm (V1 to V3), so the drop at a macro is set by its local
straps and the cuts that join them, not by the top metal. A strap of pitch p
per net fed at crossings L apart drops J p r L^2 / 8, where J is the current
density and r the strap's resistance per um. At a FIFO the first-pass grid
(M5 at 2.7 um per net over the macros, M6 at 10.8 um) gave about 16 mV in the
M5 straps alone, and the sign-off measured 8.07% in run `signoff_first`.

The levels of the grid are listed below.

=========  ====  ==========  ==============  ===================================
Layer      Dir   Width (um)  Pitch/net (um)  Where
=========  ====  ==========  ==============  ===================================
M1 + M2    H     0.018       0.54            followpin rails
M5         V     0.12        5.4             over the rows
M5         V     0.12        1.35            over every macro and its halo
M6         H     0.288       10.8            everywhere, and 5.4 over the FIFO row
M7         V     0.544       5.4             everywhere
M8         H     1.6         7.2             everywhere
M9         V     1.6         7.2             everywhere, block pins
=========  ====  ==========  ==============  ===================================

M6 keeps its 10.8 um pitch over the context array, because it is a
horizontal signal layer there. The closer M5 straps cut the FIFO's M5 drop
to about 2 mV and double the cuts to the macro's pin bars, and M7 at 5.4 um
gives every M6 strap a feed at least every 5.4 um. The power grid record
gives the drop by macro and by level from the project's own estimate with
the kit's resistances: 2.14% on VDD and 2.16% on VSS on the placed plan C
database, with the macros at up to 13.5 mV and M6 the largest level. The
`signoff` ir run on the routed database of run ``signoff_second`` gave 2.68%
(18.8 mV), inside the 3% limit.

12.7 Floorplan note
-------------------

The macros are placed flush halo to halo on the placement grid. The context
banks form the split array of section 12.2, with column r read by lane r,
row w written by lane w, columns 0 and 2 in MY and columns 1 and 3 in R0,
writer rows 0 and 1 on the south edge and rows 2 and 3 under the FIFO row.
The free-line FIFOs form one row along the north edge, the FIFO of lane l
above the channel that serves lane l, abutting the array's halo. The two
completion macros sit face to face in the southeast corner, the even bank in
MY west of the odd bank in R0.

Each BIST controller is placed with its group by the placer, with no region
of its own. In runs ``route_third`` and ``signoff_sixth``, whose placements
have the same inputs, the centres of their cells lie at the following places: `u_bist_context` at (100.6, 68.5) um, at the band's east end
beside the array, `u_bist_freeline` at (102.5, 157.6) um, east of the FIFO
row, and `u_bist_completion` at (113.5, 27.6) um, in the completion pair's
channel. The register block, which drives `bist_select` to all 22 collars,
sits below the keep-out near the north pins, centred at (116.8, 125.0) um.
The picture of the final database of run ``signoff_sixth`` is in its run
record.

The 16 chains are ordered by location after global placement. The placed
flops are split into 16 vertical strips of equal flop count from west to east,
and chain k, from `scan_in[k]` to `scan_out[k]`, serves strip k. Each chain
runs north from its input and back south to its output in nearest-neighbour
order. The pins of chain k sit on the south edge in the same west to east
order. The stitching script writes each chain's length, order and polarity
into the run record of the scan insertion.


13. RTL freeze
==============

The RTL is frozen. From the freeze on, an RTL change needs a reason from a
run report, a review finding or a failing test, and the change names it. The
synthesis of the frozen RTL and the outline derived from it are listed below.

==========================================  ===================================
Item                                        Value
==========================================  ===================================
Synthesized area, standard cells            5,958.0 um2
Synthesized area, macros                    4,715.6 um2
Scan area, every flop as `SDFHx1`           6,776.4 um2 of standard cells
                                            (818.4 um2 more)
Area sized for                              11,492.0 um2 at 53% less 0.7
                                            points for taps
Core                                        132.408 x 166.050 um
Die                                         134.568 x 168.210 um (1.25:1)
==========================================  ===================================

The core is the smallest placement grid multiple that holds that area at the
1.25 aspect ratio, with the 1.08 um margin on every side (section 12.1).


14. Spare cells
===============

From release 1.2 the base layers carry islands of spare cells, so that a
later logic change, a buffer on a slow net or a hold repair can be made in
metal alone. The spares are added after synthesis, as scan is, and the RTL
has no spare module. Nothing in the islands serves the function of the base.

14.1 Island contents
--------------------

The island contents follow the cells that release 1.1 needed. Its final
netlist (run `signoff_seventh`) holds 57,059 standard cells, counted by
function below.

==========================================  ========  =======
Function                                    Cells     Share
==========================================  ========  =======
Scan flops (`SDFHx1`)                       8,944     15.7%
AND-OR and OR-AND gates (`AO`, `OA`, `MAJ`) 8,655     15.2%
Hold delay cells (`HB4xp67`)                8,147     14.3%
Inverters                                   6,357     11.1%
Buffers                                     5,735     10.0%
XOR and XNOR                                5,187     9.1%
AND                                         3,915     6.9%
OR                                          2,866     5.0%
NAND                                        2,438     4.3%
AOI and OAI                                 1,985     3.5%
Tie cells                                   1,387     2.4%
NOR                                         1,200     2.1%
Clock gates                                 243       0.4%
==========================================  ========  =======

An ECO net in this block runs 20 to 40 um, about 0.18 fF per um on M2 and M3
plus two loads, so a spare drives 5 to 9 fF. At SS and a 50 ps input slew,
the LVT x1 gates take 40 to 75 ps into that load with output slews up to
117 ps, and the RVT ones are 23 to 31% slower. The gates are therefore LVT,
like the flops and most buffers of the block. `INVx2` and `BUFx4f` drive
40 um with 62 ps and 32 ps of slew. `HB1xp67` in RVT adds 83 to 121 ps at
SS and 40 to 55 ps at FF, where hold is judged, so the two delay cells of an
island cover 80 to 110 ps of hold. Every island holds the 16 cells listed
below.

=========  ========================  =====  =====  ===================================
Kind       Cell                      Count  Tie    Serves
=========  ========================  =====  =====  ===================================
`nand2`    `NAND2x1_ASAP7_75t_L`     2      low    NAND, AND with an inverter     
`nor2`     `NOR2x1_ASAP7_75t_L`      1      high   NOR, OR with an inverter   
`aoi22`    `AOI22x1_ASAP7_75t_L`     1      low    inverted AND-OR
`ao22`     `AO22x1_ASAP7_75t_L`      2      low    AND-OR, a multiplexer with `inv`
`xor2`     `XOR2x2_ASAP7_75t_L`      1      low    XOR, XNOR with an inverter
`inv`      `INVx2_ASAP7_75t_L`       2      low    inversion, select of a multiplexer
`buf2`     `BUFx2_ASAP7_75t_L`       1      low    a short repeater
`buf4`     `BUFx4f_ASAP7_75t_L`      1      low    a slow or long net
`delay`    `HB1xp67_ASAP7_75t_R`     2      low    hold delay
`flop`     `SDFHx1_ASAP7_75t_L`      1      low    a register, in a scan chain
`tiehi`    `TIEHIx1_ASAP7_75t_L`     1      -      the island's high tie
`tielo`    `TIELOx1_ASAP7_75t_L`     1      -      the island's low tie
=========  ========================  =====  =====  ===================================

The library has no `MUX2`, so `ao22` with an `inv` on the select serves as
one. AND, OR and XNOR, which the netlist holds in numbers, are made of a gate
and an inverter. An island is one row of 6.318 um (1.706 um2).

14.2 Island placement
---------------------

The islands are placed by the project's own script after the first global
placement, before the chains are stitched. The cells of the write stage,
the context unit, the completion queue and the register block are split
into clusters of at most 500 cells, the other cells into clusters of at
most 4,000, each within a half perimeter of 120 um, and each cluster gets
an island at its centre. Because cells still move in the later placement
steps, reach is then planned over the rows rather than over the cells:
every sample point of the rows (every 3 um of every fourth row) must lie
within 25 um of an island centre, and uncovered points get further islands
until none is left. The islands are fixed, so a cell anywhere in a row is
covered. The sampling steps and the island's half length (3.2 um) take up
most of the 5 um left of the 30 um reach.

An island lies in one row segment, one site clear of every tap, end cap,
other island, macro halo (1.08 um) and the keep-out. On the first global
placement of release 1.2 (run ``signoff_eighth``) the script placed 89
islands with 1,424 cells and 151.8 um2, which is 1.9% of the 8,061.5 um2 of
standard cells of release 1.1. The four units got 64 islands, one for every
488 of their 31,259 cells, and the other 13,613 cells got 11 at cluster
centres, one for every 1,238 cells, and 14 more for reach, mostly at the
die's edges and in the channels. The islands raise the placed utilization
by 0.7 points of the core (21,986 um2). The islands' places and contents
of each release are listed in the integration notes.

14.3 Tie-off
------------

Every spare is fixed and named `spare_<island>_<kind>` with a number where
the island holds more than one. Gate inputs are tied to the island's own
tie cells, low for every kind but `nor2`. For `nand2`, `nor2`, `aoi22` and
`ao22` that is the controlling level, so the output stays constant when one
input is connected to a live net (a `nand2` with one input tied low stays
high). The one-input kinds and `xor2` pass a live input on, and are wired
at both ends in one change. Gate outputs are left unconnected.
Gates and tie cells are dont_touch, so that no repair step sizes, buffers or
removes them.

The spare flop must be in a chain, since every flop is in the 16 balanced
chains. It is clocked from the free register tree as a free register, with
D on the low tie and SE on `scan_en`, and it is stitched by location like
every other flop. Its QN drives only its scan link. It is not dont_touch,
because the tree builder stops at a dont_touch register. The islands hold no
clock gate: a gate whose enable is tied off passes no rising edge in `func`
and `bist`, so the flops behind it would be untimed. The clock-gate steps of
the flow, which take every `ICG` cell, skip `spare` cells, and the spare
flops join the free tree as sinks. With 89 islands the chains hold 9,033
flops, 564 or 565 a chain.

14.4 Metal-only change
----------------------

A spare is taken out of its tie-off by wiring alone. The spare and its
tie net are dont_touch, which the database enforces on every connection, so
both are released for the change and held again before any later step. The
input pin is disconnected from the island's tie net and connected to the
live net, and the output pin is connected to the net of the loads that it
is to drive, which are moved off their old driver. A `nand2` input that the
new logic needs at 1 moves to the island's high tie. A spare register gets
its D from the live net and drives its loads from QN, which keeps its scan
link. QN is inverted and the scan flop has no reset, so D takes the
inverted next state. A register of the RTL with a synchronous reset is built
as D = NAND(next, not reset): reset gives D = 1 and QN = 0, and otherwise QN
takes the next state one edge later. A register without reset takes an `inv`
into D. The reset is the register's own unit reset (`register_reset` for the
register block), never `rst_n`, which reaches only its capture register
(section 8). The wires of every touched net are removed, and the incremental global route
and the detailed router then route those nets. No cell is added, removed,
moved or resized, so every base layer, fill included, is unchanged. A hold
miss is repaired with a `delay` cell in series with the pin that misses.

The procedure is tried on a copy of each base release by the flow's own ECO
stage, which has its own sign-off configuration with a frozen-base table
and the release goals.

14.5 Release 1.3: error summary in metal
----------------------------------------

Release 1.3 adds the `ERROR_SEEN` register (Vienne-ERE interface document,
section 10.4) to the 1.2 base by a metal-only change through the spares.
The base's RTL, bench and flow stay as released, so `make signoff` builds
the 1.2 base exactly. The RTL, reference model and bench changes are one
patch (`eco/error_seen.patch`), which make applies to a copy of the sources
under `build/error_seen`; the copy is the design that the ECO's sign-off
simulates and that `rtl` compares the ECO netlist with. The change itself is
a plan (`eco/error_seen_plan.tcl`): the base nets that it reads, the spare
that each new gate and register takes, and the base pins that it moves. The
ECO is the flow variant `error_seen` (`flow/error_seen.tcl`, make target
`eco-error-seen`), which starts from the base's final database and applies
the plan through the procedures that it shares with the 1.2 trial
(`flow/spare_procs.tcl`). The same plan applied to the base's synthesis
netlist gives the patched synthesis netlist (section 14.5.5), the
reference that `equiv` proves the ECO netlist equal to.

14.5.1 Logic
~~~~~~~~~~~~

The patched RTL keeps the flags in the register block with a synchronous
reset from the block's own reset. Flag k is set when its counter takes an
event, and kept unless a write to 0x068 performed at that edge has data bit
k set:

    next(k) = event(k) or (seen(k) and not (write_068 and data(k)))

The event of a counter is its increment being nonzero, which the register
block forms from registered strobes: the CRC verdicts of the four lanes, the
saturations of the four lanes and the header length error, the sequence
errors of the four lanes, and the framing error. A read performed at 0x068
returns the flags in bits 3:0. The word address 0x01A lies in the counter
page (bits 9:4 equal 1) at an index above the last counter, where the base
reads 0, so the read value is the base's value ORed with the flags.

A synthesis of the whole patched RTL with the base's script (run
`error_seen_eco`) gave 4,133 cells in the register block against the base's
4,108, four of them the new registers `error_seen[3:0]`, and restructured
34 cells elsewhere, the CRC's wide XOR trees among them. A metal-only change
keeps the base's cells, so that netlist is not what the ECO implements, and
the build no longer makes it. The change needs four registers and 26 gates
of the island kinds, listed in section 14.5.3.

14.5.2 Live nets
~~~~~~~~~~~~~~~~

The change reads 27 nets of the base. They were found by their function in
the base's final netlist: every register output is a random source, the
gates are evaluated from the kit's Liberty functions, and each net's values
are compared with the function that the change needs, in either polarity.
Where several copies of a net exist (the repair buffers of a net with many
loads), the copy that passes nearest the spares that read it is taken.
`scripts/eco_nets.py` (make target `eco-nets`) checks each net of the ECO's
table against its function and fails on a net of the wrong function or
driver. Register outputs are QN, so an event strobe's net is high while its
lane has no event. The nets are listed below.

.. include:: generated/error_seen_nets.rst

14.5.3 Spare map
~~~~~~~~~~~~~~~~

The address decode sits in island 63, next to the word address nets of the
register block. Each flag sits in an island near its event strobes, and the
four read gates sit near the read data registers. Every island lies within
the register block. The flags use one of two forms, chosen by the gates
that their island has left. With three event nets a, b and c and the clear
term folded into the kept flag, D = NOR(NAND(a, b), kept) and c, ORed with
reset (`ao22`). Where the island's second `ao22` is needed for a read gate,
the kept flag is inverted (`aoi22`) and D = NOR(NAND(a, b), NAND(c, kept_n)),
ORed with reset. The map is listed below.

.. include:: generated/error_seen_map.rst

14.5.4 Hold repair
~~~~~~~~~~~~~~~~~~

The base's worst hold slack at FF is +8.9 ps, on `scan_in[15]` into the first
flop of chain 15 (run `signoff_eighth`). Before the edit, the ECO stage
lists every endpoint under +12 ps of hold in each sign-off mode and in the
flow's own constraints. Each endpoint under +12 ps at FF takes the spare
`HB1xp67` nearest its pin on the way from its driver, in series with its
own pin. Next to one pin the delay cell adds 20 to 26 ps at FF and 39 to
53 ps at SS, against 40 to 55 ps and up to 121 ps into the 40 um of an ECO
net (section 14.1). The pin is timed again with the delay cell in place,
and where its setup at SS falls under 40 ps (the 13 ps goal and the new
wire's share) the cell is taken out again and the endpoint is listed. The
new endpoints of the flags and read gates are not repaired. Their hold is
timed after routing, and they stand in the list after the change like every
other endpoint. The lists before and after the change are kept in the ECO's
run record. On the base of release 1.2, 23 endpoints in `func` and `bist`
and 5 in `shift` were under +12 ps at FF (8.2 ps at worst, on `scan_in[15]`
into the first flop of chain 15), and all 28 took a delay cell. After the
change no endpoint is under +10 ps in any mode (11.3 ps at worst, run
`error_seen_eco`).

14.5.5 Patched synthesis netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

`scripts/eco_netlist.py` (make target `error-seen-netlist`) writes the
patched synthesis netlist under `build/` from the base's synthesis netlist
and the plan, as an ECO tool writes a patched netlist, and never reads the
ECO's database, so that `equiv` compares two netlists made apart. Each gate
of the plan becomes a cell of its spare's master (section 14.1) under the
spare's name, with the island's ties as constants; each flag becomes a
`DFFHQNx1` under its spare flop's name, clocked from `clk`, with the same D
and the same inverted value as in the ECO; and the read data registers' D
pins take the read gates' nets. A name therefore means the same cell in both
netlists. Live nets keep their names where the synthesis netlist has the
same net and driver. Ten of them are nets of buffers that placement added
(section 14.5.2); for those, the plan's `synth_live` table names the
synthesis cell and pin that the buffers repeat, which make target
`eco-sources` finds by following the buffers back in the placed database.
The make target then checks every live net of the patched netlist against
its function with `scripts/eco_nets.py`, as in the final netlist; continuous
integration runs it. The ECO's netlist differs from it only by the flow's
own changes, which the base's `equiv` proves: scan, the clock tree,
buffers and sizes, the spare cells left free, and the delay cells of the
hold repair.


14.6 Release 1.4: repairs in metal
----------------------------------

Release 1.4 repairs three defects of release 1.3 and gives the `BIST_CYCLES`
count a timed clock gate, by a metal-only change through the spares on
release 1.3's final database. Release 1.3 stays as released, so `make
signoff` builds it exactly. The RTL and bench changes are one patch
(`eco/release_1_4.patch`), which make applies after release 1.3's patch to a
copy of the sources under `build/release_1_4`. The change is a plan
(`eco/release_1_4_plan.tcl`) in the form of section 14.5, applied by the
flow variant `release_1_4` (`flow/release_1_4.tcl`, make target
`eco-release-1-4`) through the same procedures. The same plan applied to
release 1.3's patched synthesis netlist gives the netlist that `equiv`
proves the ECO netlist equal to.

14.6.1 Logic
~~~~~~~~~~~~

The parser keeps the fabric's cell position through a BIST run (section 2).
Its index counts every beat on a credit (`taken` of the credit unit), and
only reset clears it. A BIST start (flush) or a stale beat (taken and not
accepted) interrupts the cell, and the discard flag then takes the cell's
state after the beat:

    discard' = index' != 0          at a flush or a stale beat
    discard' = as before            otherwise

The free-line unit judges a push in the cycle after its port register took
it, so a push that arrived in the last cycle of a run was judged with
`bist_select` already low. A copy of `bist_select` one cycle late
(`bist_arrival`) now also stops the FIFO write, and the push still answers
its credit. The count's clock gate opens on `cycles_select`, a copy of
`bist_select` with the same next state, which the `bist` mode does not hold
(section 11). The assertion `credit_overflow` is checked while the early
reset is off, since the early reset alone clears the completion credit
count. Assertions are not synthesized.

The change needs two registers and ten gates of the island kinds, one of
them a delay cell on the D input of `bist_arrival`, which is driven from
`bist_select` with no logic between.

14.6.2 Live nets and spare map
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change reads eleven nets of release 1.3, found by their function in its
final netlist as in section 14.5.2. `scripts/release_1_4_nets.py` (make
target `release-1-4-nets`) checks each against its function, or, for the D
inputs of the parser's index and discard registers and of `bist_select`, by
its place, and fails on a net of the wrong function, place or driver. The
parser's cell registers lie at the west edge, about 120 um from the credit
unit, so the beat on a credit goes to them through a `buf4` spare beside the
credit unit. The gates of the discard flag sit in island 70, 16 um from the
parser's registers, the free-line gates and `bist_arrival` in island 74
beside the FIFO write logic, and `cycles_select` in island 62 beside the
register block's clock gate.

14.6.3 Hold repair and patched netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold repair of section 14.5.4 runs on release 1.3's final database.
Four endpoints were under +12 ps at FF (11.3 to 11.9 ps) and took a spare
delay cell, and after the change no endpoint is under +10 ps in any mode
(11.5 ps at worst, run record `release_1_4`). The new endpoints of the
change have at least 52 ps of hold at FF. `scripts/eco_netlist.py` (make
target `release-1-4-netlist`) applies the plan to release 1.3's patched
synthesis netlist as in section 14.5.5, and the make target checks the live
nets there with `scripts/release_1_4_nets.py`; continuous integration runs
both, and the check's failing case (`release-1-4-nets-bad`). Where a pin
moves onto a live net, it takes that net's name in the synthesis netlist.
