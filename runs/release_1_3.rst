.. ============================================================================
.. release_1_3.rst: release 1.3 run, the 1.2 base and the ERROR_SEEN ECO
.. ============================================================================

Release 1.3
===========

1. Run
------

Run ``signoff_ninth`` is ``make signoff`` in an empty ``build`` folder of a
clean clone of commit 1809446, started at 21:16. To fit the session, the
ECO stage and the patched synthesis (``make eco-error-seen
error-seen-synth``) were started by hand in the same clone and build as
soon as the base's final stage was done, while ``make signoff`` ran the
base's sign-off, and the ECO's sign-off likewise; ``make signoff`` found the
stage built when it came to it. No file of the clone was changed. The
commits after 1809446 add run records, recorded figures and documents, and
no stage input.

2. The base, stage by stage
---------------------------

Every stage of the base came out equal to run ``signoff_eighth`` (release
1.2), whose post-route and final stages had run on a second commit. The
stage hashes are the same (``synth-9ace54feb799ceed`` to
``final-e3a620a1a2aaabac``). The placed database is the same byte for byte,
the synthesized netlist differs only in the clone's path in its source
attributes, the tree, global-route and detailed-route logs differ only in
run times (the detailed router gave the same violation count at each of its
iterations and the same wire length, 570,865 um), and the final netlist,
DEF and SDC are the same byte for byte, and the SPEF but for its date. The
stage times on fourteen cores, beside other runs, are listed below.

======================  ========  =================
Stage                   Time (s)  signoff_eighth (s)
======================  ========  =================
Synthesis               111       82
Floorplan               83        68
Placement               462       405
Clock tree              283       221
Global route            866       728
Detailed route          3765      2626
Post-route              2389      1961
Final                   233       182
======================  ========  =================

3. Verdicts
-----------

The run gave, in this order::

   SIGNOFF PASS vienne_ere: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vienne_ere_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF FAIL vienne_ere_error_seen (not signed off): 27 passed; failed: record; open: equiv

The base passed with its recorded figures. The ECO failed `record` because
commit 1809446 held no recorded figures of its configuration; they were
recorded afterwards from run ``error_seen_eco``, whose ECO netlist and DEF
are the same byte for byte as this run's. `equiv` stands open on its
``tool:`` row (run record ``error_seen_eco``, section 5). Every own script
passed: on the base, the floorplan check, the reset simulation, scan shift,
the spare check, the BIST test and the live-net check with its failing
case; on the ECO, the same checks, the patched reset simulation and its
failing case, the spare check with the used list, and the next-state
comparison (8,948 pairs, 0 differ) with its failing case. The spare
check's used-list case failed as expected. The trial's stage time includes
eight minutes in which it was held stopped while the ECO routed, since two
detailed routes do not fit in memory together. ``signoff run --release``
was not run on this database, because the session ended; with `equiv`
open it would not pass. ``make handoff`` passed on the identical database
of run ``error_seen_eco``.
