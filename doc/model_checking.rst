==================
1 Model checking
==================

The reassembly protocol and the context pipeline are checked with two explicit-state Murphi models
before the context RTL is written. The message model (``model/messages.m``) covers the fragments, the
context states, the completion records, the ownership of free lines and the three credit loops,
including the restart after BIST. The pipeline model (``model/pipeline.m``) follows the context update
cycle by cycle from S2 to S4 with the context banks, the live-value table, the S3 and S4 bypass
registers and the same-beat chain. Both run at the smallest size at which requests collide.

``make -C model`` generates C with rumur, compiles it with ``-O2 -mcx16`` and runs each verifier with
four threads under a limit of 300 s. A model that reports an error, runs past the limit or cannot be
built fails the target. The build output goes to ``build/model/``. The target is not part of CI.

1.1 Results
===========

The last runs of both models are listed below (four threads, rumur 2025.02.02).

=========  ==========  =============  ========  ===========
Model      States      Rules fired    Time (s)  Result
=========  ==========  =============  ========  ===========
messages   625,570     2,261,405      56        no error
pipeline   144,017     13,475,505     53        no error
=========  ==========  =============  ========  ===========

The message-model time includes the three liveness properties.

1.2 Pipeline model
==================

The model has two lanes, two contexts and five line pointers. A beat holds two chunks. Lane 0 takes a
continuation or a piece that starts at chunk 0, and lane 1 takes a piece only when lane 0 stopped in
chunk 0. Each clock edge applies, in this order, the S3 update of the beat in S2, the table and macro
reads, selects and pointer pops of the new beat, and the edge-4 writes of the beat in the S3 register.
The S1 register is a pure delay and is folded into the choice of the next beat.

Each context is held as a macro word (head and next pointer) in bank[w][r] and a table entry (live lane
and open flag). A golden copy of every context is updated in piece order. The checks are listed below.

* The state that a piece selects equals the golden state, so each piece sees every earlier beat and
  every earlier piece of its own beat.
* Read data from a macro that is written on the same edge is undefined. Every copy that the table does
  not name, including the copies that the sweep leaves unwritten, is also undefined. Any use of an
  undefined value fails the run.
* Every line written is the context's next pointer, and the fresh pointer becomes the next pointer.
  Each line has exactly one owner (pool, return queue, lane, context or open packet), and the lines of
  a packet return to the pool when its record is posted.
* A return queue never overflows.

The select rule that the model confirms is listed below, highest priority first. It is computed in L2
from context numbers and registered at edge 2 with the beat.

========  =============================================================  ======================
Priority  Source                                                         Data in L3
========  =============================================================  ======================
1         latest earlier lane of the same beat with the same context     same-beat chain
2         latest lane of the beat ahead (in L3 during L2)                S3 register
3         latest lane of the beat two ahead (in S3 during L2)            S4 register
4         none of the above                                              bank[live][r], table
========  =============================================================  ======================

Matches use every valid lane, dropped pieces included. The table is read in L2 and registered at
edge 2, so it misses the writes of the two beats ahead exactly as the macro read does. Table bits and
the word are selected and bypassed together.

The pipeline model leaves out the byte count and its saturation, the CRC verdict, the sequence number
and the three error flags. They use the same select path as the open flag. The free-line FIFOs and
their credits are replaced by one pool that refills at once, and the sweep is not modelled (the model
starts after it). A run with six line pointers did not finish within the limit.

1.3 Message model
=================

The model has two lanes, one context, six lines and a sequence modulo 4. A fragment fits in one chunk
and a cell is one beat, so one lost cell removes at most two fragments. The free-line FIFO holds two
pointers per lane, one pointer per push. The fabric credit limit is 2, staging holds 3 records and the
queue 4, and the consumer window is one record. A packet saturates at two lines. A beat adds at most
two records and staging drains one per cycle, so the credit rules scale to the ones below.

* staging + (reserved + 1) + 1 <= 3
* queue + staging + 2 (reserved + 1) <= 4
* pointers >= reserved + 1 on every lane

The engine acts once per cycle. The fabric, the completion consumer and the register software act
between cycles in any order. The buffer manager answers each free-line credit in the next cycle while
its pool holds a line and while it is not halted. A message that the engine does not expect is an
error: a beat without a fabric credit, a push without a free-line credit or into a full FIFO, a piece
without a fresh pointer, a second record for one piece, or staging overflow.

A ghost flag records whether a fragment of the context was lost since the last fragment that the engine
processed. A record that carries no flag must come from exactly one fabric packet, every fragment
present and in order, and a sequence error may only follow a lost fragment. The liveness properties
state that from every reachable state the fabric can obtain a credit, both FIFOs can refill, and
staging and the queue can drain.

BIST is run by the register software in a fixed order. The engine is disabled, the buffer manager is
halted (it keeps its credits), BIST starts once the engine is idle, the march ends, the manager
re-initializes its pool and resumes, and the sweep runs. The march is assumed to outlast any push in
flight.

The message model leaves out beats with more than one piece per fragment, the cell structure beyond one
beat, several contexts, the pipeline timing between acceptance and staging (one register stage), the
register port and the completion queue contents.

1.4 Decisions taken in the models
=================================

The decisions below were not stated in the Vienne-ERE architecture, sections 5 and 6, and the models
fix them.

* The last valid lane of a beat on a context writes its row and the table, whether or not its own
  piece changed the state.
* The return queue takes a pointer registered at edge 3 and pushes it at edge 4. A pop never takes a
  pointer pushed on the same edge.
* The fresh pointer is popped at edge 2 for every valid lane with payload, before the drop decision.
* A packet that is open when BIST starts is abandoned without a record, and its lines are recovered
  by the buffer manager's pool initialization.
* The lines of a posted packet return to the pool when the record is posted. The consumer's hold on
  them is outside the engine.
* The engine discards as many beats as it had fabric credits outstanding at BIST start, also after
  BIST ends.

1.5 Findings
============

Every counterexample found during development is listed below with its fix and the test that covers
it. The traces are reproduced by setting the named constant in the model.

===  =======================================================  ================================================  ===============================================
No.  Failing case                                             Fix                                               Test
===  =======================================================  ================================================  ===============================================
F1   A dropped non-first fragment in lane 0 over three        Return queue of 3 entries per lane. At most       Directed case "long dropped fragment": a
     beats, then two beats without lane-0 payload. The        three pops in a row can find the queue empty,     non-first fragment of three or four beats on a
     third pop shares an edge with the first push, so it      and a queue that holds an entry is drained        closed context, then beats with no lane-0
     uses the FIFO, and three pointers reach a queue of       first (``QUEUE_DEPTH``, 13,828 states).           payload, with the pointer ownership check.
     two.
F2   A closing piece in lane 0 and a dropped piece of the     The last valid lane writes (rule in 1.4)          Directed case "close then drop in one beat",
     same context in lane 1. If only a lane that changed      (``LAST_VALID_WRITES``, 303,539 states).          with the same context again one, two and three
     the state writes, nobody writes and a later piece                                                          beats later.
     reads a stale open flag.
F3   Without the S4 bypass, a piece two beats after a         None needed, the plan has the S4 bypass.          Directed case "same context two beats apart",
     write to its context uses the undefined same-edge        Checked by removing it (45,778 states).           through each writing lane.
     read data.
F4   With the S4 register ahead of the S3 register in         Priority as in 1.2. Checked by swapping it        Directed case "same context in three
     priority, the third of three consecutive beats on one    (30,268 states).                                  consecutive beats".
     context reads a stale open flag.
F5   With the earliest matching lane of the beat ahead        Latest lane wins. Checked by reversing it         Directed case "two same-context pieces in one
     selected, a piece after two same-context pieces in       (3,011 states).                                   beat, then the same context in the next beat".
     one beat reads a stale next pointer.
F6   A beat on a fabric credit granted before BIST arrives    A stale-credit counter loaded with the            Directed case "old credit across BIST": beats
     during the sweep and updates a context that is not yet   outstanding count at BIST start. Beats that       sent on old credits during the march, during the
     written. Arriving after the sweep, it finds no fresh     arrive while it is non-zero are discarded and     sweep and after the first new credit, all
     pointer, because BIST emptied the FIFOs that backed      counted (DISCARDS), also after BIST ends.         discarded and counted, with no line write.
     its credit.
F7   With a modulus equal to the fragments of one cell (4     Sequence of 5 bits (C1). The model passes with    Bench run "lost cell within a packet": a cell of
     bits, 16 one-chunk fragments), one lost cell removes     modulus 4 and two fragments per cell              sixteen one-chunk fragments lost to a length
     exactly one modulus of fragments and the packet is       (``MODULUS``, 29,230 states).                     error in its first chunk, inside an open packet,
     posted without a flag.                                                                                     gives a sequence error on the record.
F8   Two cells of one context lost in a row can remove 32     None. This is a residual limit of the format,     Documented in the interface. Bench run of two
     fragments, which the 5-bit sequence cannot see. The      accepted because it needs two length errors in    consecutive lost cells with fewer than 32
     model passes only with one lost cell in a row.           consecutive cells that carry only that context    fragments flagged.
                                                              (``LOST_CELLS_MAX``, 133,102 states).
F9   After BIST the engine returns a full set of free-line    Credits resume up to the depth minus the          Directed case "manager holds credits across
     credits while the manager still holds some, so the       credits outstanding (C3)                          BIST", with the occupancy and credit check.
     outstanding count exceeds the FIFO depth.                (``FULL_CREDIT_RESTART``, 93 states).
F10  Without the slack term of the staging rule, two          The slack term stays (C4). At full size it is 2   Bench run "one-chunk packets at full load into
     back-to-back beats of first-and-last fragments on an     (``STAGING_SLACK`` 0 with staging of 2, 7,470     an empty staging buffer": no record lost,
     empty staging buffer overflow it, because records        states).                                          credits throttle.
     cannot drain in the cycle they enter.
===  =======================================================  ================================================  ===============================================

F1 and F6 change the design, and F2 sharpens the write rule of the Vienne-ERE architecture, section 6.
F3, F4, F5, F9 and F10 confirm rules of the plan by showing that the model fails without them.
