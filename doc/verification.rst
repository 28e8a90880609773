=============================
Vienne-ERE Verification Plan
=============================

1. Testbench
============

The top-level testbench ``vienne_ere_tb`` is written from the specification
and not from the RTL. It instantiates the design once as ``dut``, drives every
port from models of the neighbouring blocks, and predicts every line write,
completion record, counter and register read with its own reference model. It
uses no DPI, writes no files, overrides no parameter and reads no internal
signal. The bench is built by Verilator (``--binary --timing``) and each run is
selected by a plusarg.

The files are listed below, in compilation order.

============================  ==============================================
File                          Contents
============================  ==============================================
``tb/ere_fabric.sv``          cell builder, CRC generation, random traffic
``tb/ere_ledger.sv``          line pool, pointer ownership, packet memory
``tb/ere_reference.sv``       reference model of parsing and reassembly
``tb/vienne_ere_tb.sv``       clock, port models, checks and runs
============================  ==============================================

The clock period is taken from ``+period_ns`` (0.909 ns by default) with a
timescale of 1 ns / 1 ps. Every input is driven and every output is sampled
on the falling edge of ``clk``, so the bench never races the design's
registers or the clock tree of a netlist. Every run has a watchdog of 60,000
cycles and ends with ``BENCH PASS`` as its last line, or prints ``BENCH FAIL``
with the cycle and a description of each mismatch.

2. Environment models
=====================

The models of the blocks around the engine are listed below.

====================  ===========================================================
Model                 Behaviour
====================  ===========================================================
Fabric                Builds cells of four 64-byte beats from fragments of up to
                      64 contexts on 16-byte boundaries, with the header and
                      CRC-32 of the Vienne-ERE specification and a 5-bit
                      sequence that runs on across packets. It sends a beat in
                      every cycle in which it holds a credit, unless a run asks
                      for random pauses. A credit can be used 0 to 4 cycles after
                      its pulse (the response delay of the run).
Buffer manager        Pushes one pointer pair per ``fl_valid`` pulse, only
                      against ``fl_credit`` pulses, after a response delay and
                      with a minimum gap per lane (slow refill). Pointers come
                      from a pool of unique 23-bit line pointers that is
                      initialized with the engine at every reset and after
                      every BIST run. Lines return to the pool when their
                      completion record has been checked.
Packet memory         Stores every line write (data, byte range, next pointer)
                      and rebuilds the payload of each completed packet by
                      following the next pointers from its head.
Completion consumer   Grants ``cq_credit`` pulses up to a window of outstanding
                      credits (32 by default, 256 where the queue is to fill),
                      and can withhold them for a whole phase.
Register driver       Issues ``reg_req`` pulses, back to back where a run asks
                      for it, and requires ``reg_ack`` exactly three cycles
                      after each request.
Macros                The own models of the three register files. With
                      ``+memory_fault`` every instance reads bit 0 as 0, which
                      gives the BIST a failing macro in every group. Without it
                      they behave as in the specification, section 5.
====================  ===========================================================

3. Reference model
==================

The reference model receives every beat that the engine accepts, together with
its capture edge. It finds the fragment boundaries from its own cell position,
assigns pieces to lanes, checks each fragment's CRC against the residue
``0xDEBB20E3`` and applies the context rules of the specification (open,
truncation, drop, sequence, saturation at 16,383 bytes, at most one record per
piece). For every beat it predicts the lanes that write a line, each lane's
context and byte range, and the packet that each line belongs to. It predicts
the completion records in order, with their context, byte count and the CRC,
length, sequence and truncation flags, and the payload bytes of each packet.
It also keeps the ten event counters.

A dropped fragment posts no record and flags no packet, but its CRC verdict is
still taken at its stop piece and counted in ``CRC_ERRORS``. The model counts
it there like any other verdict, and records for every beat the count after
its stop pieces and the verdict of each dropped fragment among them.

The line pointers are not predicted from the free-line order, because a
dropped piece returns its pointer through a short queue and the point at which
it is taken again depends on the pipeline. The bench instead learns each
context's next pointer from the design's own ``lw_next`` and holds the design
to the rules below.

4. Checks
=========

The checks made in every run are listed below.

=========================  ====================================================
Check                      Rule
=========================  ====================================================
Latency                    The first line write fixes the latency from a beat's
                           capture edge to its line writes, which must be 1 to
                           7 cycles. Every later beat must write at exactly
                           that latency.
Line writes                ``lw_valid`` per lane equals the model's prediction.
                           Byte range equals the piece's payload bytes.
                           ``lw_data`` equals the beat.
Line address               Equals the context's next pointer, which is the
                           pointer of the previous line of that context, or
                           after reset or BIST the k-th pointer given to lane
                           l for context 4k+l.
Next pointer               A pointer given to the same lane and not yet used,
                           at most 6 places from the front of that lane's
                           order of delivery.
Line ownership             No line is written twice while it is held. A pointer
                           from before a reset or BIST run is never used again.
                           A dropped piece writes no line.
Completion records         Each record equals the next predicted one (context,
                           head, count, flags). A record needs a consumer
                           credit.
Reassembly                 Following the next pointers from the head visits the
                           packet's lines in order, and their bytes equal the
                           packet's payload.
Fabric credits             No credit while disabled, before initialization or
                           in BIST. Credits outstanding never exceed
                           ``CREDIT_LIMIT``. Records pending plus four per
                           credited beat never exceed 256.
Free-line credits          Credits outstanding per lane never exceed 32.
Pointer balance            At the end of a run, the pointers given and not yet
                           used per lane are twice the lane's FIFO level, with
                           an allowance of one pointer below and eight above
                           for prefetch registers and return queues.
Line pool                  The pool never runs dry while the manager owes
                           pointers.
Counters and levels        At the end of each phase the ten counters equal the
                           model's. Queue and staging entries equal the records
                           pending. ``CREDITS`` equals the credits held by the
                           fabric and granted by the consumer.
CRC verdicts               In the ``drops``, ``errors`` and ``random`` runs,
                           ``CRC_ERRORS`` is read in every cycle in which the
                           register port is free. A read performed at edge E
                           equals the model's count after edge E - 1, where a
                           beat's verdicts count at the fifth edge after its
                           capture. Each read judges every stop piece counted
                           since the read before it, and every dropped
                           fragment is judged by a read. Each of these runs
                           must judge dropped fragments of both verdicts.
Reset                      From the fifth cycle after ``rst_n`` falls until it
                           rises, every credit, acknowledge and valid output is
                           low, and a request made then is never acknowledged.
=========================  ====================================================

5. Runs
=======

The runs are listed below. Each is selected by ``+test=NAME``. The review
findings are those of the Vienne-ERE design review.

======================  ===========================================================  ==========
Run                     Stimulus and checks                                          Findings
======================  ===========================================================  ==========
``workload``            10,240 beats at full offered load over 64 contexts, packets  m5
                        of 64 to 1,024 bytes, credits answered 4 cycles late.
                        Prints the throughput and latency figures and gives the
                        activity for power.
``bist``                BIST right after initialization while the manager still      R3, R4,
                        owes pointers. Traffic, then BIST with an enable write and   C3, m2
                        the fabric holding eight credits. Beats on those older
                        credits are sent during the march, while the sweep waits
                        for pointers, and after the first new credit. Every one is
                        discarded, writes no line, sets no fail bit and counts in
                        ``DISCARDS``. Enable during the sweep is refused. Traffic
                        again on the new pool, with sequence numbers that run on.
                        Packets left open at BIST are abandoned, so their later
                        fragments are dropped.
``bist_fault``          With ``+memory_fault``, BIST after initialization must set   none
                        all 22 bits of ``BIST_FAIL`` and ``BIST_STATUS`` fail, and
                        the sweep must still complete.
``same_context``        Two contexts at full rate, one context with random gaps,     none
                        three contexts with late credits. Fragments of up to 40
                        and 120 bytes, so pieces of one context meet within a beat
                        and in beats one, two and three apart.
``errors``              CRC error alone, in the first of three fragments and across  R5, R6,
                        beats. Length 0, fragment past the cell end. Sequence        C1, m3
                        error. Four open packets then a beat of four first-and-last
                        fragments. Dropped fragments of both verdicts whose stop
                        pieces fall in every lane and in a continuation, next to
                        written fragments of the other verdict. Packets of 16,400
                        bytes (saturates) and 16,383 bytes (does not). A discarded
                        cell that held one packet's last and the next packet's
                        first fragment. Truncation. Idle chunks at chunk 0, 4 and
                        15. A beat without credit in mid-cell. ``fab_sop`` on the
                        wrong beats. Non-first fragment on a closed context across
                        two beats. For each of the 32 residue bits and four shifts,
                        20 first-and-last fragments whose CRC field leaves the
                        residue off in exactly that bit after the shift, ending at
                        every chunk of a beat after starting at every earlier chunk
                        of the beat or in an earlier beat. All 64 contexts open a
                        packet, take a sequence error, a CRC error, a truncation
                        and a further error, four cells apart, with each context's
                        chunk moved by one per step so that every flag meets every
                        lane.
``credits_freeline``    Slow buffer manager (one push per 12 cycles per lane): the   none
                        FIFOs run empty, and credits throttle the fabric. Then
                        full speed again.
``credits_completion``  Consumer withholds: queue and staging fill and credits       R1, C4
                        stop, then the queue drains. One-chunk packets at full
                        offered load. ``CREDIT_LIMIT`` raised to 15 with one-chunk
                        packets.
``reset``               Reset alone in mid-traffic, a request during reset, a        R2
                        register read and a ``cq_credit`` pulse in the first cycle
                        after ``rst_n`` rises (the read returns the reset value of
                        ``CREDIT_LIMIT``, the credit is held), counters cleared,
                        then traffic. A second reset in mid-traffic with a write
                        of ``0xA5C33C5A`` to ``TRUNCATIONS`` in the first cycle,
                        read back after the internal reset.
``registers``           Enable and BIST start refused before initialization. Ten     R4
                        back-to-back requests with read after write, unmapped and
                        read-only addresses. Limit 0 grants nothing. BIST start
                        refused while enabled and while records are queued.
                        ``DISCARDS`` written with ``0x5A53C3AF`` one cycle
                        before, in and after the cycle in which it counts, so
                        that the increment carries out of the low four bits.
``drops``               Dropped one-chunk pieces in all four lanes for one, two,     C2
                        three and four beats in a row, then beats without payload,
                        then a cell of written one-chunk packets that takes the
                        returned pointers. Then 60 cells with a drop or a write
                        chosen per chunk. Then 3,000 beats with a quarter of the
                        fragments non-first on closed contexts, with a pool of 800
                        lines, so that one lost pointer per drop would empty it.
                        Half of the dropped fragments carry a bad CRC.
``random``              4,000 beats over eight contexts with random CRC and          none
                        sequence errors, stray fragments (half of them with a bad
                        CRC), idle chunks, pauses and late credits.
======================  ===========================================================  ==========

The CRC field errors of the ``errors`` run are computed at start-up. A change
of the CRC field changes the final register by a linear map of the change, and
column i of that map is the register after the four bytes of bit i, started
from zero. With shift s the register also runs over s chunks of zeros, which
is the form in which a check at the end of the beat sees a fragment that stops
s chunks earlier. The bench inverts each map over GF(2) by Gauss-Jordan
elimination and checks, for every bit and shift, that the field change moves
the shifted residue by exactly that bit. Each change is therefore a bad CRC
that differs from a good one in a single bit of the compare, in whichever of
the four forms the engine compares.

The cycle in which a counter write meets an increment is found by the bench
itself. It reads ``DISCARDS`` in every cycle around one discarded beat, and
then times the write to the same edge, one edge earlier and one edge later.
The counter must read the written value plus one, plus one and the written
value alone, in that order.

6. Figures
==========

The figures printed by the bench are listed below.

=====================  =========  ===========================================================
Figure                 Run        Definition
=====================  =========  ===========================================================
``beats_per_cycle``    workload   Beats accepted over the cycles from the first to the last
                                  accepted beat. Goal 1.0 or more.
``latency_cycles``     workload   Cycles from a beat's capture edge to its line writes, the
                                  largest over the run. Goal 7 or less.
``bist_cycles``        bist       ``BIST_CYCLES`` after the first run. The bench counts the
                                  cycles from the edge of the start write to the edge at which
                                  ``BIST_STATUS`` shows done, and the register must agree
                                  within 2 cycles. It must be at least 1,280, the ten
                                  accesses per address of March C- over the 128-entry
                                  completion macros. Goal under 20,000.
=====================  =========  ===========================================================

7. Running the bench
====================

The bench is built and run on the RTL as follows, from the repository root.

.. code-block:: sh

   verilator --binary --timing -Wno-fatal -Irtl --top-module vienne_ere_tb \
       rtl/ere_pkg.sv rtl/*.sv sim/models/*.v \
       tb/ere_fabric.sv tb/ere_ledger.sv tb/ere_reference.sv tb/vienne_ere_tb.sv
   obj_dir/Vvienne_ere_tb +test=workload
   obj_dir/Vvienne_ere_tb +test=bist_fault +memory_fault

8. Results on the RTL
=====================

The runs were built from the RTL with Verilator 5.046 and run at the default
period of 0.909 ns. The results are listed below. Beats are the accepted beats
since the last reset, as ``BEATS`` reads at the end of the run, and records are
the completion records checked over the whole run.

===================================  =======  ========  ==========  ======
Run                                  Cycles   Beats     Records     Result
===================================  =======  ========  ==========  ======
``workload``                         10,382   10,240    1,006       pass
``bist``                             4,364    1,400     166         pass
``same_context``                     2,824    2,200     394         pass
``errors``                           3,573    2,252     2,723       pass
``credits_freeline``                 2,404    720       112         pass
``credits_completion``               2,637    900       1,840       pass
``reset``                            2,347    400       252         pass
``registers``                        903      448       101         pass
``drops``                            3,828    3,336     1,399       pass
``random``                           4,846    4,000     490         pass
``bist_fault`` (``+memory_fault``)   1,364    0         0           pass
===================================  =======  ========  ==========  ======

All eleven runs together take about 1.6 s of simulation. The figures were
``beats_per_cycle`` 1.0, ``latency_cycles`` 5 and ``bist_cycles`` 1,286. In
the ``credits_completion`` run the queue reached 253 entries, staging 19
entries and the fabric credits 15. In the ``bist`` run eight beats were sent
on credits granted before BIST (two during the march, one while the sweep
waited for pointers and five after the first new credit), and ``DISCARDS``
read 8. Every run also passed with the eight seeds 2 to 9
(``+verilator+seed+N``).

The CRC verdicts of dropped fragments were judged as listed below.

==============  ================  ===================  ===================
Run             Reads of          Dropped fragments    With a bad CRC
                ``CRC_ERRORS``    judged
==============  ================  ===================  ===================
``drops``       3,757             855                  438
``errors``      3,500             18                   6
``random``      4,776             22                   13
==============  ================  ===================  ===================

The checks were seen to fail on faulty designs. Eight single-operator changes
in copies of the parser, CRC checker, context update, credit and register units
were each reported as ``BENCH FAIL`` by several runs. Two more, in the
free-line unit, stopped the simulation through the RTL's own assertions.
Without ``+memory_fault`` the ``bist_fault`` run fails on the clear fail map,
and with ``+memory_fault`` the ``workload`` run fails on its first records.
Before the RTL discarded beats on credits granted before BIST, the ``bist``
run failed at the first such beat after the march.

The CRC verdict check was seen to fail on a copy of the RTL, outside the
repository, in which the CRC event of ``ere_context`` was limited to
fragments that were not dropped, so that a dropped fragment with a bad CRC
was not counted. The ``drops``, ``errors`` and ``random`` runs failed at the
first read after such a fragment, and the other eight passed. The first
report of the ``errors`` run was the following.

.. code-block:: text

   BENCH FAIL cycle 731: CRC_ERRORS reads 3 after edge 729, expected 5 (dropped
   since edge 728: context 24 lane 0 bad, context 25 lane 1 good, context 26
   lane 2 bad, context 27 lane 3 good)

The bench as it was before this check, whose model took no verdict from a
dropped fragment and whose stimulus gave no dropped fragment a bad CRC, passed
all eleven runs on the same copy.

9. Mutants
==========

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and the runs must catch 26 and 14 of them. A mutant is caught
when a run fails or hangs. The survivors of an earlier draw, and of the
counter rewrite that followed it, are listed below with the test that was
added for each.

=============================================  ===============================================  ==================
Survivor                                       Behaviour that no run showed                     Test added (run)
=============================================  ===============================================  ==================
``ere_crc``, lane compare bit 18 stuck at 0    a bad CRC whose compare value differs from the   residue flips with
                                               good one in a single bit                         shifts (``errors``)
``ere_sram_freeline`` lane 2, BIST mismatch    a failing macro                                  ``bist_fault``
stuck at 0
``ere_registers``, held write data bit 15      a write held across reset                        second reset
stuck at 1                                                                                      (``reset``)
``ere_context``, table flag                    a sequence error on context 40 read back from    flags on every
``sequence_error`` of context 40 stuck at 0    the table                                        context (``errors``)
``ere_freeline`` lane 1, return queue head     two entries in the return queue of lane 1        return bursts
never advanced                                                                                  (``drops``)
``ere_registers``, ``DISCARDS`` bit 15 stuck   a carry out of the low four bits of              carried writes
at 1 on a carry                                ``DISCARDS``                                     (``registers``)
=============================================  ===============================================  ==================

Residue flips without a shift did not catch the CRC mutant. The shifted flips
of section 5, which cover the four forms of a check made at the end of the
beat, caught it.

The draw was run again with the CRC verdict check of section 4 in the bench.
It gave the same verdict for every mutant as before the check, as listed
below. Coverage stayed at 100% of 864 lines and 99.2% of 257 branches.

=====================  ==============  ==============
Draw                   Before          After
=====================  ==============  ==============
All modules            28 of 30        28 of 30
Control logic          19 of 20        19 of 20
=====================  ==============  ==============

The three survivors all hold open the clock gate of the parser's S1 lane
registers, and are listed below.

============================================  ===================================================
Survivor                                      Reason
============================================  ===================================================
``ere_clock_gate`` ``test_enable`` stuck at   The gate opens in every cycle, also in cycles
1, at the gate of the parser lane registers   without a beat in which no lane is valid. The lane
                                              registers then reload descriptors whose valid bits
                                              are all 0, and no output that the interface
                                              defines changes.
``ere_parser`` gate enable stuck at 1, in     As above.
the ``reset || beat_valid`` term
``ere_parser`` gate enable stuck at 1, in     As above.
the ``lanes[0].valid`` term
============================================  ===================================================

With the gate open, the descriptor fields of invalid lanes follow the idle
``fab_data`` and the cell position, and so do the ungated S2 and S3 registers
of ``ere_context`` behind them. Every use of those fields is qualified by a
valid bit (context read enable, fresh-pointer take, bypass compares, CRC
verdict and events), and the write stage loads line requests and records only
with a beat or in reset. The one port difference therefore lies in
``lw_addr``, ``lw_first`` and ``lw_last`` of lanes whose ``lw_valid`` is low.
It appears when a reset cuts traffic off while ``fab_data`` changes without
``fab_valid``, since the write stage then loads the differing S3 contents
during the reset and holds them until the next line write. The interface
leaves these bits undefined while ``lw_valid`` is low, so the bench does not
judge them.

The gated clock or the register contents would show these mutants, but the
sign-off command's bench rules do not let a bench reach inside the design, and
its design check counts every such reference. A ``bind`` of a checker into
``ere_parser`` would reach inside in the same way, and the frozen RTL has no
assertion on the gate. The three mutants therefore stay listed as survivors.
They cost clock power, not function.

The reason above was checked in a lockstep simulation outside the repository.
A copy of the design with the gate enable tied to 1 ran beside the frozen
design through all eleven runs, with unknown values assigned as 0, and every
output of the two was compared in every cycle. The results are listed below.

=====================================  ================================================
Stimulus                               Outputs that differed
=====================================  ================================================
Bench as it stands (``fab_data``       none after cycle 6 in any run. In cycles 5 and
held while ``fab_valid`` is low)       6 of power-up, before the reset reaches the data
                                       registers, ``lw_first`` and ``lw_last`` of every
                                       lane, with ``lw_valid`` low
Random ``fab_data`` and ``fab_sop``    as above, and in the ``reset`` run
in every cycle without a beat          ``lw_addr``, ``lw_first`` and ``lw_last`` of
                                       lanes with ``lw_valid`` low, from the resets in
                                       mid-traffic until cycle 1,871
=====================================  ================================================

A counter gate enable stuck at 1 (``TRUNCATIONS``) survived the earlier draw
for the same reason, since the open gate reloads the value the counter holds.
The sign-off proof has since shown it to change no output.

10. Not covered
===============

The scan chains are not exercised here, because they are stitched after
placement. Clock gating is not checked, since the bench sees only the ports
and a gate that opens more often than needed changes no defined output
(section 9). ``lw_addr``, ``lw_next``, ``lw_first`` and ``lw_last`` of a lane
are judged only while its ``lw_valid`` is high, and ``cq_data`` only with
``cq_valid``.

The free-line order allowance of six places and the pointer balance allowance
of eight pointers are bounds on the return queues and prefetch registers, not
exact counts. A macro fault is injected only as one stuck bit in every macro
at once.

``CRC_ERRORS`` is read at most once a cycle, so the verdicts of one beat are
judged together. Two wrong verdicts of opposite sense in one beat would cancel,
unless one of them belongs to a written fragment, whose record then shows it.
``DROPS`` and the other counters are judged at the end of each phase only.


11. Patched bench of release 1.3
================================

Release 1.3 adds `ERROR_SEEN` (Vienne-ERE interface document, section 10.4)
as a metal-only change on the frozen 1.2 base. The locked bench above stays
as it is and runs on the base. The bench changes are part of the patch
`eco/error_seen.patch`, which make applies with the RTL change to a copy of
the sources under `build/error_seen`. The patched bench was written from the
interface document.

The reference model keeps the four flags and applies each edge as the kept
flags (those not cleared by a write performed at that edge) ORed with the
edge's events. Reset clears them, and BIST and counter writes leave them
alone. A beat's framing and header length events fall at edge 3 and its CRC,
saturation and sequence events at edge 5 (interface document, section 10.2).
Every timed read of 0x068 in any run is checked against the model for the
edge before it is performed. The end-of-phase counter check also reads
`ERROR_SEEN` and requires each flag to equal "its counter moved since reset
or since the flag was last cleared". The runs `random`, `errors` and `drops`
mix reads of 0x068 and clearing writes of random data into their register
traffic, and `random` also sends a wrong `fab_sop` on 1% of beats and a first
header of length 0 in 2% of cells, so that every flag is raised there.

The new run `error_seen` checks each of the following as a step of its own:

* Each flag at its counter's edge, for CRC, header length, saturation,
  sequence and framing errors, with `ERROR_SEEN` read in every cycle on one
  pass and the counter on another, and each bit then cleared alone.
* Several events in one cycle (three CRC errors and a sequence error at one
  edge, a framing and a header length error one edge earlier).
* Writes of 0 and of bits 31:4, single bits, pairs and all four bits, each
  followed at once by a read that must return the bits not cleared.
* A clear one edge before, at and one edge after an event, at edge 5 and at
  edge 3. At its own edge the event wins.
* A counter write at its own event edge, and writes of all four counters with
  the flags clear and set, which leave the flags alone.
* 0x06C reads 0, also after a write of all ones, bits 31:4 read 0, and
  address bits 1:0 are ignored.
* Flags that survive a BIST run, its sweep and the beats discarded on stale
  credits, and work afterwards.
* Reset in mid-traffic with every flag set, including a read held in the
  first cycle after reset.

The patched bench has twelve runs, the most that the design file allows. On
the patched copy the sign-off command gave the results below (a run of
`signoff run signoff/vienne_ere_error_seen.toml --only
design,bench,coverage,mutants` on the copy of commit 0974e36 with the
patch applied).

=======================  ==========================================
Check                    Result
=======================  ==========================================
Bench                    every run passes
Line coverage            100% (872 of 872)
Branch coverage          99.6% (261 of 262)
Mutants, all modules     28 of 30 caught, 3 proved equivalent
Mutants, control         19 of 20 caught, 2 proved equivalent
=======================  ==========================================

No mutant of that draw fell in the new logic, so seven faults were planted in
the patched RTL by hand, one at a time, and the patched bench was run on
each. Every one failed `error_seen`: a flag cleared by a write of 0, an event
that loses to a clear at the same edge, a flag cleared by a BIST start, the
flags also read at 0x06C, a flag set one edge late, a counter write that
clears the flags, and the length and sequence bits swapped.

In the ECO's sign-off the patched bench also runs, through `gatesim`, on
the ECO's final netlist and on its patched synthesis netlist (the base's
synthesis netlist with the ECO's plan applied, Vienne-ERE specification,
section 14.5.5), from three random starts and from all ones; in release
run `signoff_tenth` all 24 of its items passed, and `equiv` proved the two
netlists equal with no point undecided.


12. Patched bench of release 1.4
================================

Release 1.4 repairs three defects of release 1.3 as a metal-only change
(Vienne-ERE specification, section 14.6). Its bench changes are part of
`eco/release_1_4.patch`, applied after release 1.3's patch to a copy under
`build/release_1_4`, and were written from the interface document. The
reference model keeps the cell position through a BIST start, counts a beat
on a stale credit as a beat of its cell, and drops the rest of a cell that a
start or a stale beat interrupts. The new cases run inside existing runs, so
the bench keeps its twelve runs.

=====================  ======================================================
Run                    Case
=====================  ======================================================
`bist`                 The fabric's credits end on beat 1 of a cell
                       (`CREDIT_LIMIT` 8), BIST runs, and the fabric sends
                       the rest of that cell and new cells. Every packet
                       begun after the cell is delivered, no record is
                       posted for a packet never sent, and `FRAMING_ERRORS`
                       stays as it was.
`error_seen`           The fabric holds three credits at a cell boundary when
                       BIST starts and spends them after the run on beats 0
                       to 2 of its next cell, which has a header in chunk
                       12. The same checks, and no line write from that
                       cell.
`credits_freeline`     A pointer pair is pushed on every lane in the cycle
                       whose `STATUS` read still shows BIST running when done
                       rises. No context takes a pointer of that push.
`reset`                `cq_credit` is high in the cycle `rst_n` falls, with
                       511 completion credits held. No assertion fails, and
                       `CREDITS` reads 0 after reset.
=====================  ======================================================

Each case fails on release 1.3's RTL and passes on the repaired RTL (run
record `release_1_4`, section 3). On the patched copy the sign-off command
gave every run passing, 100% of 888 lines and 99.6% of 273 branches, and
mutants 28 of 30 and 19 of 20 caught. No mutant of that draw fell in the new
logic, so faults were planted in the repaired RTL by hand, one at a time:
* A discard flag that only a BIST start sets, not a stale beat, fails
  `error_seen` (an unexpected line write). The interrupted cell of that case
  is built with a fragment's header in chunk 12, the first chunk of its
  first accepted beat, since with random cells that chunk was idle padding
  or a rejected header and the fault passed every run.
* A parser that a BIST start does not set to discard passed `bist` on about
  five of ten seeds in a separate probe, because the BIST-start case takes
  its interrupted cell from the random traffic. That case is weaker than
  the stale-beat one and is listed as a miss.
* A discard flag set by every BIST start, also at a cell boundary, fails
  `bist`, `credits_freeline` and `error_seen` (a line write missing).
* A `cycles_select` that never sets fails `bist`, `credits_freeline`,
  `error_seen` and `bist_fault` (`BIST_CYCLES` reads 0).
