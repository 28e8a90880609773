=====================
Vienne-ERE Interface
=====================

Vienne-ERE takes fabric cells on its west edge and writes their payload to
packet memory as line writes on its east edge. Free-line pointers and the
register port enter on the north edge, completions leave on the east edge,
and the clock, reset and test pins are on the south edge. Every port is
registered inside the block, and every flow-controlled port uses credits. The
design behind the ports is given in the Vienne-ERE specification.


1. Conventions
==============

There is one clock, `clk`, and every port is sampled or driven at its rising
edge. Cycle c ends at the edge that samples the inputs of cycle c. A valid,
credit or acknowledge output is a one-cycle pulse per transfer, and pulses
may follow in consecutive cycles. Field n of a port that carries one field per
lane holds lane n, so lane l of `lw_addr` is `lw_addr[23l+22:23l]`.

The block is constrained with every input driven by `BUFx2_ASAP7_75t_R` and
every output loaded with 4 fF. An input budget is the delay after the clock
edge at which the input arrives. An output budget is the part of the period
taken outside the block. Both are against the mean clock arrival at the port
registers. In the `shift` mode every port has 3 ns of the 10 ns period.


2. Ports
========

The west edge carries the fabric input on M4 and M6. Its ports are listed
below.

==============  ===  =====  ======  ===========================================
Port            Dir  Width  Budget  Meaning
==============  ===  =====  ======  ===========================================
`fab_valid`     in   1      400 ps  a beat is on `fab_data`
`fab_sop`       in   1      400 ps  the beat is the first of its cell
`fab_data`      in   512    400 ps  the beat, chunk k in bits 128k+127:128k
`fab_credit`    out  1      450 ps  one credit for one beat
==============  ===  =====  ======  ===========================================

The north edge carries the free-line pointers and the register port on M5 and
M7. Its ports are listed below.

==============  ===  =====  ======  ===========================================
Port            Dir  Width  Budget  Meaning
==============  ===  =====  ======  ===========================================
`fl_valid`      in   4      360 ps  a pointer pair for lane l is on `fl_data`
`fl_data`       in   184    360 ps  lane l in bits 46l+45:46l, pointer A in the low 23
`fl_credit`     out  4      450 ps  one free FIFO entry in lane l
`reg_req`       in   1      500 ps  register request
`reg_we`        in   1      500 ps  the request is a write
`reg_addr`      in   12     500 ps  byte address, bits 1:0 ignored
`reg_wdata`     in   32     500 ps  write data
`reg_ack`       out  1      500 ps  the request is done
`reg_rdata`     out  32     500 ps  read data, with `reg_ack` of a read
==============  ===  =====  ======  ===========================================

The east edge carries the line writes and completions on M4 and M6. Its ports
are listed below.

==============  ===  =====  ======  ===========================================
Port            Dir  Width  Budget  Meaning
==============  ===  =====  ======  ===========================================
`lw_valid`      out  4      450 ps  lane l writes a line
`lw_addr`       out  92     450 ps  line pointer, 23 bits per lane
`lw_next`       out  92     450 ps  next pointer stored with the line, 23 bits per lane
`lw_first`      out  24     450 ps  first byte written, 6 bits per lane
`lw_last`       out  24     450 ps  last byte written, 6 bits per lane
`lw_data`       out  512    450 ps  the beat, one copy for all lanes
`cq_valid`      out  1      450 ps  a completion record is on `cq_data`
`cq_data`       out  64     450 ps  completion record
`cq_credit`     in   1      400 ps  one credit for one record
==============  ===  =====  ======  ===========================================

The south edge carries the clock, reset and test pins on M5 and M7. Its ports
are listed below.

==============  ===  =====  ======  ===========================================
Port            Dir  Width  Budget  Meaning
==============  ===  =====  ======  ===========================================
`clk`           in   1      clock   core clock, 0.909 ns (10 ns in `shift`)
`rst_n`         in   1      500 ps  reset, active low, synchronous to `clk`
`scan_en`       in   1      500 ps  scan shift enable
`test_mode`     in   1      500 ps  test mode, holds every macro's enables low
`scan_in`       in   16     500 ps  chain inputs
`scan_out`      out  16     500 ps  chain outputs
==============  ===  =====  ======  ===========================================

The edges hold 515 pins on the west, 271 on the north, 814 on the east and 36
on the south.


3. Fabric input
===============

A `fab_credit` pulse grants one beat. The fabric sends a beat only while it
holds a credit, from the cycle in which the credit pulse is high. A beat is
one cycle of `fab_valid` with its `fab_data` and `fab_sop`. Beats need not be
consecutive. A cell is four beats in order, and `fab_sop` is high on the first
beat of each cell. The fragment format is given in the Vienne-ERE
specification, section 2.

Credits outstanding never exceed `CREDIT_LIMIT` (8 after reset, section 10).
The engine grants credits only while it is enabled and initialized and BIST is
not running, and only as far as pointers, staging and queue space allow. A
limit of 8 sustains one beat per cycle with a fabric that sends each beat
within 4 cycles of its credit. The fabric resets its credit count with the
engine.

A beat sent in cycle c gives its line writes in cycle c + 6. They are
registered at the fifth edge after the edge that captures the beat.

The credits that the fabric holds when BIST starts become stale, because the
run overwrites the pointers that backed them. The fabric may still use them,
during BIST or after it. The engine discards as many beats as it had credits
outstanding at the start, counting each in `DISCARDS`, and these are the first
beats that arrive after the start (section 11). A beat sent in the cycle at
whose end the start is performed is the first of them.

The engine keeps the fabric's cell position through a BIST run, because it
counts every beat on a credit, stale ones included, as a beat of the cell.
The fabric therefore goes on with its cells in order after a run, from
wherever its credits ended. The rest of a cell that the start or a stale beat
interrupts is discarded. Packets with fragments there are lost, and their later
fragments, which find no open packet, are dropped and counted in `DROPS`.
Every later cell is delivered.

The sequence number is the fabric's only protection against lost cells. It
shows the loss of one cell, or of the rest of one cell, because a cell holds
at most 16 fragments. Two cells lost in a row can hold 32 fragments of one
context. If no fragment of that context arrives between them, the next one
matches the expected sequence, and its packet can be posted unflagged with
fragments missing or joined to the next packet. This is a limit of the
contract. A fabric that can lose two cells in a row must not rely on the
engine to flag the loss.


4. Free-line pointers
=====================

Each lane has its own credits and pushes. An `fl_credit[l]` pulse grants one
push, which may be sent from the cycle in which the pulse is high. A push is
one cycle of `fl_valid[l]` with a pointer pair in lane l of `fl_data`. The
engine uses pointer A (bits 46l+22:46l) before pointer B (bits
46l+45:46l+23). Each lane grants 32 credits after reset, at most one per
cycle, and one more for every FIFO entry that it frees. Pushes in one cycle on
several lanes are independent.

Outside a reset or BIST run, lines come back to the buffer manager's pool only
when the packet memory's consumer releases a completed packet, and the engine
grants no fabric credit while a lane has no pointer (Vienne-ERE specification,
section 6.1). The pool must therefore hold at least 64 x 16,384 + 3 x 71 + 2 =
1,048,791 lines besides the lines of completed packets that the consumer has
not released. A context can keep 16,384 lines, which are an open packet of
16,383 one-byte pieces and its next line, and a lane can keep 71 pointers in
its FIFO, prefetch slots, return queue and fresh-pointer register. A lane left
without a pointer then still finds a pair in the pool while the other three
lanes are full. With a smaller pool, open packets and the pointers held by the
engine can leave a lane without a pointer and the pool without a pair. No
fabric credit is then granted, no packet completes, and the engine stays
stopped until it is reset or runs BIST.

The pool of free lines is initialized with the engine. Every pointer that the
engine holds when a reset or a BIST start happens is given up and returns to
the buffer manager's pool. These are the pointers in the FIFOs, prefetch
registers and return queues, the next line of every context and the lines of
open packets. A reset also gives up the lines of packets whose records have
not been sent, and a BIST run those of packets whose records have not been
sent when `BIST_STATUS.done` rises. A packet open when BIST starts is
abandoned without a record.

The buffer manager must follow the rules below around BIST.

* It keeps the credits it holds. BIST does not reset them, unlike a reset of
  the engine.
* It pushes nothing while BIST runs (`STATUS.bist_running` = 1). A push that
  still arrives then is discarded, answers its credit and its pointers return
  to the pool.
* It initializes its pool again after `BIST_STATUS.done` rises and before it
  pushes again. It then answers its held credits from the new pool, and those
  pushes are kept.

After BIST each lane grants credits up to 32 minus the credits still
unanswered.


5. Line writes
==============

A line write of lane l writes bytes `lw_first[l]` to `lw_last[l]` (inclusive,
byte positions 0 to 63) of `lw_data` into line `lw_addr[l]` at the same byte
positions, and stores `lw_next[l]` as the line's next pointer. The other
bytes of the line are not written. Line writes have no flow control. All line
writes of one beat appear in one cycle, in piece order from lane 0, and
`lw_data` carries that beat. The lines written in one cycle are distinct.

Each context owns one list of lines in arrival order. A packet starts at the
`head` of its completion record and holds `count` payload bytes, spread over
the lines that follow it in the list. The packet memory keeps each line's byte
range with the line, because payload keeps its byte position in the beat. A
packet is the written bytes of its lines, in list order. A line is written
once between the push of its pointer and its release by the packet memory's
consumer. A dropped fragment writes no line.


6. Completions
==============

A `cq_credit` pulse grants one record. The engine holds up to 511 unanswered
credits, and the consumer must not grant more. The engine sends one record per
credit as one cycle of `cq_valid` with `cq_data`, at most one per cycle, in
posting order. Records of one beat are posted in lane order. A record is sent
after the last line write of its packet. The record layout is given in the
Vienne-ERE specification, section 5.4. The consumer resets its credit count
with the engine.


7. Register port
================

A request is one cycle of `reg_req` with `reg_we`, `reg_addr` and, for a
write, `reg_wdata`. The latency is fixed. A request in cycle c is sampled at
the end of cycle c, performed at the end of cycle c + 1, and its `reg_ack` is
registered at the end of cycle c + 2, so the pulse is high in cycle c + 3,
with `reg_rdata` for a read. `reg_rdata` is 0 with the acknowledge of a write.
Requests may be sent in every cycle, and they are performed and answered in
order. The only exception is the reset window of section 9. Addresses are byte
addresses, and bits 1:0 are ignored. An unmapped address reads 0, ignores a
write and is acknowledged like any other.

A read returns the register as it was before the edge at which it is
performed, so a read sees every request before it and no update of its own
edge.


8. Test ports
=============

In functional use `scan_en` and `test_mode` are 0. For scan shift both are 1,
and each chain k moves one bit per cycle from `scan_in[k]` to `scan_out[k]` at
up to 100 MHz. Capture runs with `scan_en` = 0 and `test_mode` = 1. Every
clock gate is open while `scan_en` is 1, and `test_mode` holds every macro's
read and write enables low, so memory contents are unchanged by scan. The
length, order and polarity of each chain are recorded when the chains are
stitched. In the RTL the chains do not exist, so `scan_out` is 0 and
`scan_in` is unread.


9. Reset
========

`rst_n` resets the whole block, which has one clock domain. It may be low
for a single cycle. Cycle r is the first cycle in which `rst_n` is low, cycle 1
is the first cycle in which it is high again, and the internal reset ends at
the end of cycle 3. The behaviour of each port around reset is listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Port
     - Behaviour
   * - all outputs
     - The outputs are registered, so a line write, record or pulse can
       still appear in cycles r and r + 1. From cycle r + 2 until the
       internal reset ends, `fab_credit`, `fl_credit`, `reg_ack`, `cq_valid`
       and `lw_valid` are low.
   * - `fab_valid`
     - Ignored while `rst_n` is low. The first fabric credit comes after the
       initialization sweep, so no beat is sent before it. The fabric also
       restarts its cell with the engine, so its first beat after a reset has
       `fab_sop` = 1.
   * - `fl_valid`
     - Ignored while `rst_n` is low. The first credit is high in cycle 5,
       and each lane grants 32 over 32 cycles. A push before its credit is
       discarded.
   * - `reg_req`
     - Ignored while `rst_n` is low. A request in cycle 1 or 2 is kept in one
       holding register and performed in cycle 4, when the internal reset has
       ended, so its `reg_ack` comes in cycle 6. The master must keep at most
       one request outstanding in cycles 1 and 2, because a second request in
       those cycles is dropped and never acknowledged. A request in cycle 3
       that meets a held one is held in turn, which keeps the order. It is
       performed in cycle 5 and acknowledged in cycle 7, and requests that
       follow it in consecutive cycles are also acknowledged four cycles after
       they are sent, until a cycle without a request. The latency of section
       7 then applies again. A request still in flight in cycle r may go
       unanswered.
   * - `cq_credit`
     - Ignored while `rst_n` is low. Every pulse from cycle 1 on is counted.

After reset `STATUS.init_done` rises when the initialization sweep is done,
16 cycles after every lane holds a fresh pointer.


10. Register map
================

10.1 Map
--------

The registers are listed below. Every register is 32 bits, and bits that are
not named read 0 and ignore writes. RO registers ignore writes, WO registers read 0,
and a bit of an RW1C register is cleared by writing 1 to it.

.. list-table::
   :header-rows: 1
   :widths: 9 17 9 12 53

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - `ID`
     - RO
     - 0x45524501
     - identification
   * - 0x004
     - `CONTROL`
     - RW
     - 0
     - [0] enable. A write of 1 is refused while `STATUS.init_done` = 0,
       and the bit then reads 0.
   * - 0x008
     - `STATUS`
     - RO
     - 0x2
     - [0] init_done, [1] idle, [2] bist_running, [3] sweep_running
   * - 0x00C
     - `CREDIT_LIMIT`
     - RW
     - 0x8
     - [3:0] fabric credits outstanding at most, 0 grants none
   * - 0x010
     - `FREE_LEVEL`
     - RO
     - 0
     - FIFO entries of lane 0 in [5:0], lane 1 in [13:8], lane 2 in [21:16],
       lane 3 in [29:24]
   * - 0x014
     - `QUEUE_LEVEL`
     - RO
     - 0
     - [8:0] queue entries, [21:16] staging entries
   * - 0x018
     - `CREDITS`
     - RO
     - 0
     - [4:0] fabric credits outstanding, [24:16] completion credits held
   * - 0x040
     - `BEATS`
     - RW
     - 0
     - counter
   * - 0x044
     - `PIECES`
     - RW
     - 0
     - counter
   * - 0x048
     - `PACKETS`
     - RW
     - 0
     - counter
   * - 0x04C
     - `DROPS`
     - RW
     - 0
     - counter
   * - 0x050
     - `CRC_ERRORS`
     - RW
     - 0
     - counter
   * - 0x054
     - `LENGTH_ERRORS`
     - RW
     - 0
     - counter
   * - 0x058
     - `SEQUENCE_ERRORS`
     - RW
     - 0
     - counter
   * - 0x05C
     - `TRUNCATIONS`
     - RW
     - 0
     - counter
   * - 0x060
     - `DISCARDS`
     - RW
     - 0
     - counter
   * - 0x064
     - `FRAMING_ERRORS`
     - RW
     - 0
     - counter
   * - 0x068
     - `ERROR_SEEN`
     - RW1C
     - 0
     - [0] crc, [1] length, [2] sequence, [3] framing (section 10.4), from
       release 1.3
   * - 0x080
     - `BIST_CONTROL`
     - WO
     - none
     - [0] start, write 1 to start a run. Reads 0.
   * - 0x084
     - `BIST_STATUS`
     - RO
     - 0
     - [0] done, [1] fail, [2] running, [3] refused (the last start was
       refused)
   * - 0x088
     - `BIST_FAIL`
     - RO
     - 0
     - [21:0] one bit per macro, bit 4w+r for context bank [w][r], bit 16+l
       for the FIFO of lane l, bits 20 and 21 for the even and odd
       completion macros
   * - 0x08C
     - `BIST_CYCLES`
     - RO
     - 0
     - [15:0] cycles from the start to the end of the last run, saturating
       at 65,535

`STATUS.init_done` is 0 from reset, and from the edge that accepts a BIST
start, until the sweep that follows is done. `STATUS.idle` is 1 when no beat
is in the pipeline and the staging buffer and queue are empty. A record that
has left the queue does not hold idle at 0. It is sent at most two cycles
later, and `QUEUE_LEVEL` and `CREDITS` count it as sent from when it leaves
the queue. Fabric credits may still be outstanding. `STATUS` reads 0x2 after
reset until the sweep starts, and 0x3 with the engine initialized and idle.
`STATUS.sweep_running` is 1 from the end of cycle 4 after reset (section 9),
and from the edge at which a BIST run's done rises, until `init_done` rises,
also while the sweep waits for pointers. `STATUS.bist_running` and
`BIST_STATUS.running` are the same bit.

While a run goes on, `BIST_FAIL` and `BIST_STATUS.fail` show the failures
found so far, and `BIST_CYCLES` counts the cycles since the start.

10.2 Counters
-------------

The counters are 32 bits wide, wrap modulo 2^32 and can be written. They are
cleared by reset only, not by BIST. Their events are listed below.

==================  ===========================================================
Counter             Counts
==================  ===========================================================
`BEATS`             beats accepted
`PIECES`            every valid piece of an accepted beat, with or without
                    payload, dropped pieces included (idle padding, a header
                    with a length error and the rest of its cell are not
                    pieces)
`PACKETS`           records posted, truncated ones included
`DROPS`             fragments dropped, once each, at the first piece
`CRC_ERRORS`        fragments with a bad CRC verdict at their stop piece,
                    dropped fragments included
`LENGTH_ERRORS`     headers with a length error, plus byte-count saturations,
                    once per packet at the first piece that would take the
                    count past 16,383
`SEQUENCE_ERRORS`   fragments out of sequence
`TRUNCATIONS`       records posted with `truncated` set
`DISCARDS`          beats discarded, for want of a credit, while BIST runs or
                    on a stale credit (section 3)
`FRAMING_ERRORS`    beats whose `fab_sop` disagreed with the cell position
==================  ===========================================================

The events are registered before they are counted, so a counter changes one
edge after its unit reports the event. Counting from the edge that captures
the beat (edge 0), the counters take a beat's events at the edges below.

===============================================  ====
Events                                           Edge
===============================================  ====
`BEATS`, `DISCARDS`                              2
`FRAMING_ERRORS`, header length errors           3
`PIECES`, `PACKETS`, `DROPS`, `CRC_ERRORS`,      5
saturations, `SEQUENCE_ERRORS`, `TRUNCATIONS`
===============================================  ====

A counter can take several events in one cycle (up to 5 for
`LENGTH_ERRORS`). A write to a counter that is performed at the edge at which
it counts loads the written value plus that edge's events. Every event of a
beat is counted by the edge that registers its line writes, so the counters
are exact whenever `STATUS.idle` is 1.

10.3 BIST control
-----------------

A BIST run is started and read as follows:

#. Write 0 to `CONTROL`, and wait until `STATUS.idle` is 1, which needs the
   completion consumer to drain the queue.
#. Write 1 to `BIST_CONTROL`. The start is refused unless enable is 0,
   `STATUS.init_done` is 1 and idle is 1, as they are before the edge of the
   access. It is therefore refused while BIST or the sweep runs.
#. Read `BIST_STATUS` until done is 1, then read `BIST_FAIL` and
   `BIST_CYCLES`.
#. Wait until `STATUS.init_done` is 1, then write 1 to `CONTROL`.

An accepted start sets running and clears done, refused, `BIST_CYCLES` and
`STATUS.init_done` at the edge that performs the write. It clears the
parser's carried fragment, keeps the cell position (section 3) and makes the
fabric credits outstanding stale. The
controllers clear their fail flags one edge later, so a read performed at the
next edge (a request sent in the cycle after the write) still returns the
previous run's `BIST_FAIL` and `BIST_STATUS.fail`. Every later read returns
the new run's flags. When all three controllers are done, running falls, done
rises, fail is the OR of `BIST_FAIL`, `BIST_CYCLES` holds the run's length
(Vienne-ERE specification, section 9), the FIFOs are emptied and the sweep
runs. Free-line credits resume in the second cycle after the edge at which
done rises. `STATUS.init_done` rises when the sweep is done. A refused start
sets refused and changes nothing else.


10.4 Error summary
------------------

`ERROR_SEEN` (from release 1.3) tells software whether any error has
occurred since reset or since it was last cleared, without reading the four
error counters. Each bit follows one counter, as listed below.

===  ==========  =================
Bit  Field       Counter
===  ==========  =================
0    crc         `CRC_ERRORS`
1    length      `LENGTH_ERRORS`
2    sequence    `SEQUENCE_ERRORS`
3    framing     `FRAMING_ERRORS`
===  ==========  =================

A bit is set at the edge at which its counter takes one or more events
(section 10.2), so the bit and its counter change at the same edge. It then
stays set until software clears it. A write that is performed at an edge
clears each bit written as 1, and bits written as 0 are unchanged. A bit
whose counter takes an event at the edge of the clearing write stays set,
because the event wins, as a counter written at the edge at which it counts
keeps that edge's events. Bits 31:4 read 0 and ignore writes.

Reset clears the register. A BIST run does not, nor does a write to a
counter, which loads the counter only. A read returns the register as it was
before the edge at which the read is performed (section 7). Address 0x06C is
not mapped and reads 0.


11. Requests that meet
======================

The outcome is listed below for every case in which requests can meet on one
address or resource.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - counter written in a cycle in which it counts
     - The counter takes the written value plus that cycle's events. No
       event is lost.
   * - read of a register in the cycle it changes
     - The read returns the value before the change.
   * - back-to-back register requests
     - Performed in order at the latency of section 7. A read right after a
       write to the same RW register returns the written value.
   * - `ERROR_SEEN` read right after a clearing write
     - The read returns the bits that the write did not clear, plus those
       whose counters took an event at the edge of the write.
   * - `ERROR_SEEN` cleared at the edge at which its counter takes an event
     - The bit stays set. The counter takes the event too.
   * - register request in cycle 1 or 2 after reset
     - Held and performed when the internal reset ends (section 9). A second
       request in those cycles is dropped.
   * - enable written while the sweep or BIST runs
     - Refused, enable reads 0. The write must be repeated after
       `STATUS.init_done` rises.
   * - enable written in the cycle `init_done` rises
     - Judged on `STATUS.init_done` before the edge of the access, so the
       write is refused and enable reads 0.
   * - enable cleared with fabric credits outstanding
     - A credit registered at the edge of the write can still appear in the
       next cycle, and none follows it. Beats on the outstanding credits are
       accepted and processed normally.
   * - `CREDIT_LIMIT` written below the credits outstanding
     - The outstanding credits stay valid. A credit registered at the edge of
       the write can still appear in the next cycle, and none follows it
       until fewer than the limit are outstanding.
   * - BIST start while enabled, not idle, during the sweep or during BIST
     - Refused, `BIST_STATUS.refused` = 1, nothing else changes.
   * - BIST start with fabric credits outstanding
     - Accepted. The credits become stale. They stay in `CREDITS` and count
       against `CREDIT_LIMIT` until beats retire them.
   * - beat without a credit
     - Discarded and counted in `DISCARDS`. The credit count is unchanged.
   * - beat while stale credits remain, during BIST, the sweep or later
     - Discarded, counted in `DISCARDS`, and one stale credit retires. No
       line is written and no pointer is taken.
   * - beat in the cycle of its own credit pulse
     - Accepted.
   * - pieces of one context in one beat
     - Processed in lane order as if one per beat. Each piece sees the
       updates of the pieces before it, their line writes chain from one to
       the next, and their records are posted in lane order.
   * - `fl_valid` without a credit
     - Discarded. Credits and counts are unchanged.
   * - `fl_valid` during BIST
     - Not allowed (section 4). Discarded, and its credit is answered.
   * - `fl_valid` in the cycle of its own credit pulse
     - Kept.
   * - `cq_credit` during reset
     - Ignored while `rst_n` is low, counted from cycle 1.
   * - `cq_credit` with no record waiting
     - Held until a record is posted.
   * - write to a read-only or unmapped address, read of `BIST_CONTROL`
     - A write to a read-only or unmapped address is ignored. A read of an
       unmapped address or of `BIST_CONTROL` returns 0. Both are
       acknowledged.
   * - reset in mid-traffic
     - Open packets, staged and queued records and FIFO contents are lost.
       The fabric, buffer manager and consumer reset their credit counts, and
       the buffer manager initializes its pool.
