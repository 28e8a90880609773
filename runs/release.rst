.. ============================================================================
.. release.rst: release 1.0 sign-off from a clean checkout
.. ============================================================================

Release 1.0
===========

1. Run
------

Release 1.0 is commit f0b55f7. A fresh clone of that commit, with an empty
``build`` folder, ran ``make signoff`` and then ``signoff run
signoff/vienne_ere.toml --release`` on the same machine as run
``signoff_sixth``, with the same thread counts. The stage times were::

   synth 90 s, floorplan 70 s, place 434 s, cts 200 s, grt 593 s

Every stage's content hash, and so every stamp, equals run
``signoff_sixth``'s. The detailed router went through the same 13
iterations (18995 to 0 violations), the final netlist is identical byte for
byte, and the two GDS files differ only in the library's time stamp. Every
figure of the two sign-off reports is the same, except the seconds that the
RTL simulation took.

2. Verdicts
-----------

``make signoff`` ran the whole sign-off and then the project's own scripts::

   SIGNOFF PASS vienne_ere: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   reset_sim: 0 failure(s)
   scan_shift: 0 failure(s)

The floorplan and scan check passed every item (outline, utilization 53.20%
at the start, keep-out, pins, macros, rows, 16 chains of 559 flops, SLVT
5.1%, signal layers). The lock check had no locked copy beside the clone to
compare with, so it had nothing to judge there; in the working checkout of
run ``signoff_sixth`` it passed.

The release run on the same database gave::

   SIGNOFF PASS vienne_ere: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Before the clone was made, the same ``--release`` run on run
``signoff_sixth``'s database in the working checkout, where the lock check
has its copy, gave SIGNOFF PASS with 29 checks passed (lock among them) and
the same figures.

The figures of both runs are those of run ``signoff_sixth`` (run record
``signoff_sixth``, section 6).
