.. ============================================================================
.. release_1_1.rst: release 1.1 sign-off from a clean checkout
.. ============================================================================

Release 1.1
===========

1. Run
------

Release 1.1 is commit 5a19bba. A fresh clone of that commit, with an empty
``build`` folder, ran ``make signoff`` and then ``signoff run
signoff/vienne_ere.toml --release`` on the machine of run
``signoff_seventh``, with the same thread counts, while the continuous
integration ran beside it for its first 16 minutes. The stage times were::

   synth 101 s, floorplan 82 s, place 494 s, cts 281 s, grt 676 s
   route 2206 s, eco 1416 s, final 227 s

Every stage's content hash, and so every stamp, equals run
``signoff_seventh``'s. The detailed router went through the same 12
iterations (18701 to 0 violations), the post-route stage swapped the same
669 cells, the final netlist is identical byte for byte, and every figure of
the two sign-off reports is the same, except the seconds that the RTL
simulation took. The stages took longer than in run ``signoff_seventh``
because the continuous integration shared the machine at the start, so the
figures of the release are those of run ``signoff_seventh`` (run record
``signoff_seventh``, section 5).

2. Verdicts
-----------

``make signoff`` ran the whole sign-off and then the project's own
scripts::

   SIGNOFF PASS vienne_ere: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   reset_sim: 0 failure(s)
   scan_shift: 0 failure(s)

The release run on the same database gave::

   SIGNOFF PASS vienne_ere: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had no locked copy beside the clone, so it had nothing to
judge there. The ``--record`` run of run ``signoff_seventh``, in the
working checkout where the lock has its copy, passed it among 28 checks.

3. Continuous integration
-------------------------

``.ci/run`` on a clean clone of commit 5a19bba with an empty ``HOME``
passed in 15 minutes 38 seconds (13 minutes 44 seconds on commit 986c698
beside the synthesis of run ``signoff_seventh``).

4. Rebuilding
-------------

Release 1.0 stays buildable from commit f0b55f7, and release 1.1 from commit
5a19bba: ``git checkout COMMIT`` and ``make signoff`` with an empty
``build`` folder.
