.. ============================================================================
.. release_1_4.rst: release 1.4 repairs in metal on release 1.3
.. ============================================================================

Release 1.4: Repairs in Metal on Release 1.3
============================================

1. Runs
-------

All runs are on one build folder, on a clean clone of the repository at the
commits named. The base and release 1.3 were rebuilt by ``make
eco-error-seen`` (commit 9172db2, which builds them as release 1.3's commit
f40848f does): every stage hash of the base equals run ``signoff_tenth``
(``synth-9ace54feb799ceed`` to ``final-e3a620a1a2aaabac``), and the final
netlists and DEFs of the base and of release 1.3 have the checksums of that
record (section 7). The spare-cell trial's stage was rebuilt as well, after
release 1.4's route, when a check target reached its stamp; its netlist and
DEF also equal that record's. The sign-off runs of the base, the trial and
release 1.3 were not repeated here. The
release 1.4 stage (``make eco-release-1-4``, commit 0d21835) and its own
scripts ran on release 1.3's final database, and its sign-off and release
run on commit 7ccc741, whose patch holds the bench cases. ``make -j4 signoff`` as a
whole was not run.

2. Defects and repairs
----------------------

===================================  ==================================================
Defect of release 1.3                Repair (specification, section 14.6.1)
===================================  ==================================================
Parser out of step after BIST        cell index counts every beat on a credit and keeps
                                     its place through a start; the rest of a cell that
                                     a start or a stale beat interrupts is discarded
Push in the last BIST cycle kept     `bist_select` one cycle late also stops the write
`credit_overflow` fires at reset     checked while the early reset is off
`BIST_CYCLES` timed in no mode       the count's gate opens on `cycles_select`, a copy
                                     of `bist_select` that no mode holds
===================================  ==================================================

3. Bench cases
--------------

The cases live in existing runs of the patched bench, which keeps its twelve
runs. The same bench was run with release 1.3's RTL (release 1.3's patch
alone) and with the repaired RTL, by ``signoff run --only design,bench``.
With release 1.3's RTL four runs fail::

   fail run/test=bist: BENCH FAIL cycle 5893: lane 0 unexpected line write to 0x106517, after: cell interrupted by BIST: credits ended on beat 1 of a cell at try 3
   fail run/test=credits_freeline: BENCH FAIL cycle 3866: lane 0 context 0 writes line 0x0b54a0 with next 0x0e9c08, a pointer of the push discarded in the last BIST cycle, after: push in the last BIST cycle: done at edge 3821, STATUS 0x00000006 read at that edge
   fail run/test=reset: %Error: ere_completion.sv:235: Assertion failed in vienne_ere_tb.dut.u_completion.credit_overflow: 'assert' failed.
   fail run/test=error_seen: BENCH FAIL cycle 4708: lane 3 context 36 line write missing, after: stale beats in a cell: 3 stale credits at a cell boundary, DISCARDS 8

With the repaired RTL every run passes (bench 15 of 15 items), and the
cases print::

   cell interrupted by BIST: 138 records for 138 packets begun after the cell, FRAMING_ERRORS 0 before and 0 after
   stale beats in a cell: 245 records for 245 packets begun after the cell, FRAMING_ERRORS 2 before and 2 after

The first is case A (credits end on beat 1 of a cell, `CREDIT_LIMIT` 8),
the second case B (three stale credits at a cell boundary). The two framing
errors of the second run come from its earlier error cases.

4. ECO stage
------------

The stage's own lines::

   RELEASE 1.4 ECO before slow setup WNS     16.5 ps  hold WNS     41.9 ps
   RELEASE 1.4 ECO before fast setup WNS    200.5 ps  hold WNS     11.3 ps
   RELEASE 1.4 ECO: 10 gates and 2 flops taken
   RELEASE 1.4 ECO hold repair: 4 endpoints through spare delay cells
   RELEASE 1.4 ECO route: 40 nets to route
   RELEASE 1.4 ECO route: 0 router violations left
   RELEASE 1.4 ECO after  slow setup WNS     16.5 ps  hold WNS     41.9 ps
   RELEASE 1.4 ECO after  fast setup WNS    200.6 ps  hold WNS     11.5 ps

The stage took 2,089 s, with no DRT-1231 stop. The routed endpoints of the
change, setup at SS and hold at FF, are listed below. The longest new net
is `r14_taken` (158.5 um), which a `buf4` spare beside the credit unit
drives to the parser's registers at the west edge.

=========================================  ==========  ==========
Endpoint                                   Setup (ps)  Hold (ps)
=========================================  ==========  ==========
`u_parser.discard` D                       132.3       86.6
Index gates of `u_parser` (five pins)      235.0       160.5
FIFO write gates of the four lanes         116.3       73.1
`bist_arrival` D (`spare_74_flop_0`)       604.6       80.9
`cycles_select` D (`spare_62_flop_0`)      209.8       52.3
Count gate enable (`u_registers._74682_`)  668.0       56.6
=========================================  ==========  ==========

Before the edit four endpoints of release 1.3 were under +12 ps at FF
(11.3 to 11.9 ps, none under +10 ps), and each took a spare delay cell.
After the change no endpoint is under +10 ps in any mode or in the flow's
SDC; two are under +12 ps in `func`, `bist` and the flow's SDC.

5. BIST_CYCLES timing
---------------------

``make release-1-4-cycles`` reads the `bist` SDC on the final database with
its parasitics at both corners. Every one of the 16 `bist_cycles` D pins is
timed, and the worst paths are the increment::

   Startpoint: u_registers.bist_cycles[2]$_SDFFE_PP0P_
   Endpoint: u_registers.bist_cycles[14]$_SDFFE_PP0P_
            351.96   slack (MET)             (setup, SS)
            622.04   slack (MET)             (setup, FF)
   CYCLES bist slow u_registers.bist_cycles[5]$_SDFFE_PP0P_/D    setup   520.1 ps  hold    87.9 ps
   CYCLES bist fast u_registers.bist_cycles[11]$_SDFFE_PP0P_/D   setup   650.0 ps  hold    35.1 ps

The worst hold at FF comes from `reset_stage` (the clear). On release 1.3's
final database the same script finds all 32 pin checks untimed and fails
(``make release-1-4-cycles-bad``).

6. Sign-off
-----------

The sign-off of commit 2a31073 was run with ``--record`` to give the new
configuration its row in ``runs/signoff.csv`` (SIGNOFF PASS, 29 passed,
record not compared). The sign-off and the release run of commit 7ccc741,
whose stale-beat case is stronger (section 10), then gave::

   SIGNOFF PASS vienne_ere_release_1_4: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vienne_ere_release_1_4: 30 passed; not applicable: antenna, rebuilt, levels, faults

Two earlier sign-off runs, before the bench cases were in the patch, are
described in section 9. The figures, against release 1.3 (run
``signoff_tenth``), are listed below.

==============================  ================  ================
Figure                          Release 1.3       Release 1.4
==============================  ================  ================
Setup at SS, func and bist      +16.5 ps          +16.5 ps
Hold, every mode, FF            +11.3 ps          +11.5 ps
Port registers from the mean    42.5 ps           42.5 ps
Power at TT (estimate)          202.35 mW         202.35 mW
Synthesized cells (patched)     44,904            44,916
Timed endpoints                 61,934            61,939
Cells added, removed, moved     0, 0, 0           0, 0, 0
Nets rerouted                   147               146
Static drop                     2.02%             2.02%
Coverage, lines and branches    100%, 99.6%       100%, 99.6%
Mutants                         28 of 30, 19 of 20  28 of 30, 19 of 20
==============================  ================  ================

`equiv` passed 6 of 6 items against release 1.3's patched synthesis netlist
with the plan applied. `rtl` proved the ECO netlist equal to the patched
RTL, with 128 of 31,596 compare points (the CRC XOR terms) on random cycles
as before. `gatesim` passed 24 of 24 runs, the new cases included, on both
netlists. `frozen` passed all seven kept items against release 1.3's final
database. The three surviving mutants are the clock-gate ones of release
1.3. ``make handoff`` wrote the views from this database and its check
passed (13 items).

7. Checksums
------------

The first 16 hexadecimal digits of each file's SHA-256. The netlists, DEFs
and SDCs of the base and of release 1.3 equal those of run
``signoff_tenth``; their GDS files differ from that run's in their bytes.

=========================================  ================
File (route results)                       SHA-256
=========================================  ================
``base/6_final.v``                         64709c5d8f610d55
``base/6_final.def``                       6897bd6c9f21fb6c
``error_seen/6_final.v``                   bd285979ac25665b
``error_seen/6_final.def``                 5689d7ef648b3efe
``release_1_4/6_final.v``                  6759956fa76b8f5e
``release_1_4/6_final.def``                8f1b3b1aa53a42c6
``release_1_4/6_final.sdc``                8e16ab9f6665dc39
``release_1_4/6_final.gds``                c5ddeeed88fb0e5c
=========================================  ================

8. Own scripts and picture
--------------------------

On the release 1.4 database the floorplan, pin, Vt, chain and utilization
check, the reset simulation of the patched RTL, the scan shift through all
16 chains, the spare check with the used list of both ECOs (74 spares
taken), the BIST test on the final netlist, the live-net check on release
1.3's final netlist and its failing case passed, each run as its own make
target. ``runs/release_1_4.png`` is the final database (``make picture``),
with the spares that either ECO took in magenta.

9. Found and fixed on the way
-----------------------------

The first sign-off (commit 0d21835, release 1.3's bench) failed `equiv` and
`gatesim` on the patched synthesis netlist alone (4 of 9,032 next states,
12 of 24 gate runs, every run on the ECO netlist passing); the second, with
the fix below, gave SIGNOFF FAIL on `record` alone, since the configuration
had no row yet. Its moved pins
and the spare flops' D took the plan's live names as new, undriven nets,
because ``scripts/eco_netlist.py`` had only moved pins onto new nets
before. The script now maps each name to its net, and release 1.3's patched
netlist is byte for byte the same. ``scripts/cycles_paths.tcl`` crashed
(signal 11) while reading a slack from a path that a later search had
freed, and now reads each slack at once. A check target started from the
build folder without the trial's stage began the trial's route beside the
ECO's. The trial's route was killed when memory ran out, and the ECO's
route went on to its end.

10. Planted faults
------------------

No mutant of the sign-off's draw fell in the new logic, so three faults
were planted in the repaired RTL by hand and the bench was run on each
(``signoff run --only design,bench``). A discard flag set by every BIST
start failed three runs, and a `cycles_select` that never sets failed four
(`BIST_CYCLES` reads 0). A discard flag that a stale beat does not set
passed all 15 items at first, because the random cell interrupted in the
stale-beat case had no accepted header in chunk 12. The case now builds
that cell with a header there, and the fault fails `error_seen`::

   fail run/test=error_seen: BENCH FAIL cycle 4707: lane 0 unexpected line write to 0x0eef89, after: stale beats in a cell: 3 stale credits at a cell boundary, DISCARDS 8

With that case release 1.3's RTL fails the same four runs as in section 3,
and the repaired RTL passes every run.

11. Not checked
---------------

The sign-off runs of the base, the trial and release 1.3, and the whole
``make -j4 signoff`` with the new parts and their order, were not run in
this folder. The bench cases were written for the behaviour in the
specification and show the defects on release 1.3's RTL; the repaired
parser was not run against a fabric that finishes a cell after an engine
reset.
