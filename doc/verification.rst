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
                        two beats on older credits during the march (no line write,
                        no fail bit, ``DISCARDS`` up by 2). Enable during the sweep
                        is refused. Traffic again on the new pool, with sequence
                        numbers that run on. Packets left open at BIST are
                        abandoned, so their later fragments are dropped.
``same_context``        Two contexts at full rate, one context with random gaps,     none
                        three contexts with late credits. Fragments of up to 40
                        and 120 bytes, so pieces of one context meet within a beat
                        and in beats one, two and three apart.
``errors``              CRC error alone, in the first of three fragments and across  R5, R6,
                        beats. Length 0, fragment past the cell end. Sequence        C1, m3
                        error. Four open packets then a beat of four first-and-last
                        fragments. Packets of 16,400 bytes (saturates) and 16,383
                        bytes (does not). A discarded cell that held one packet's
                        last and the next packet's first fragment. Truncation.
                        Idle chunks at chunk 0, 4 and 15. A beat without credit in
                        mid-cell. ``fab_sop`` on the wrong beats. Non-first
                        fragment on a closed context across two beats.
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
                        then traffic.
``registers``           Enable and BIST start refused before initialization. Ten     R4
                        back-to-back requests with read after write, unmapped and
                        read-only addresses. Limit 0 grants nothing. BIST start
                        refused while enabled and while records are queued.
                        ``DISCARDS`` written one cycle before, in and after the
                        cycle in which it counts.
``drops``               3,000 beats with a quarter of the fragments non-first on     C2
                        closed contexts, with a pool of 800 lines, so that one
                        lost pointer per drop would empty it.
``random``              4,000 beats over eight contexts with random CRC and          none
                        sequence errors, stray fragments, idle chunks, pauses and
                        late credits.
======================  ===========================================================  ==========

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

8. Results on the RTL
=====================

The runs were built from the RTL with Verilator 5.046 and run at the default
period of 0.909 ns. The results are listed below. The wall times are those of
the simulation alone, without the build.

======================  =======  ========  ==========  ======
Run                     Cycles   Beats     Records     Result
======================  =======  ========  ==========  ======
``workload``            10,379   10,240    988         pass
``bist``                4,338    1,400     156         pass
``same_context``        2,821    2,200     383         pass
``errors``              797      608       23          pass
``credits_freeline``    2,397    720       108         pass
``credits_completion``  2,584    876       1,815       pass
``reset``               1,757    800       210         pass
``registers``           933      448       123         pass
``drops``               3,137    3,000     707         pass
``random``              4,836    4,000     489         pass
======================  =======  ========  ==========  ======

All ten runs together take about 1.2 s. The figures were ``beats_per_cycle``
1.0, ``latency_cycles`` 5 and ``bist_cycles`` 1,286. In the
``credits_completion`` run the queue reached 253 entries, staging 19 entries
and the fabric credits 15. Every run also passed with eight other seeds.

The checks were seen to fail on faulty designs. Eight single-operator changes
in copies of the parser, CRC checker, context update, credit and register units
were each reported as ``BENCH FAIL`` by several runs. Two more, in the
free-line unit, stopped the simulation through the RTL's own assertions.

9. Not covered
==============

The bench cannot inject a macro fault, so a BIST fail bit is only checked to
stay clear. The scan chains are not exercised here, because they are stitched
after placement. The free-line order allowance of six places and the pointer
balance allowance of eight pointers are bounds on the return queues and
prefetch registers, not exact counts.
