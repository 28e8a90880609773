.. ============================================================================
.. release_1_2.rst: release 1.2 sign-off on the spare-cell base
.. ============================================================================

Release 1.2
===========

1. Run
------

Release 1.2 is the commit that the README's release section names. Its
base was built by run ``signoff_eighth``: ``make signoff`` in an empty
``build`` folder of a clean clone of commit 89e23c2, brought to commit
4dee817 for the post-route stage and everything after it (run record
``signoff_eighth``). The commits after 4dee817 change the ECO trial's
script, the recorded figures and documents, and no stage of the base.
The base's recorded figures were written by ``signoff run --record`` on
that database (runs/signoff.csv), and the release run followed on the same
database, beside the continuous integration's rehearsal and the ECO
trial.

2. Verdicts
-----------

The release run on the base gave::

   SIGNOFF PASS vienne_ere: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had no locked copy beside the clone, the base freezes
nothing, the kit has no antenna rules, and no view, hardened block or
project fault is listed. The trial ECO's own sign-off on its copy of the
base, recorded with ``--record``, gave the verdict of run record
``spare_eco``, section 3.

3. Not repeated
---------------

The base was not rebuilt a second time from a fresh clone of the release
commit, as release 1.1 was. Its stages up to the route stage come from
commit 89e23c2 and the rest from commit 4dee817, whose flow inputs the
release commit keeps unchanged.
