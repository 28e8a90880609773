.. ============================================================================
.. signoff_tenth.rst: release run of 1.3 with the patched synthesis netlist
.. ============================================================================

Run signoff_tenth (release 1.3)
===============================

1. Run
------

Run ``signoff_tenth`` is ``make -j4 signoff`` in an empty ``build`` folder
of a clean clone of commit f40848f (release 1.3), started at 04:06 and ended at 07:52
(3 hours 46 minutes) on fifteen cores and 47 GB. Nothing was started by
hand and no file of the clone was changed. Every part of the target ran
and its sign-off runs and own scripts passed (sections 3 to 6), but the
target's last step, which reads each part's status file, found three of
them missing and failed: the recipe ran a part's commands in braces, so the
``exit`` that ends the base's checks, the trial's and the ECO's checks also
ended the recipe before it wrote the file. make saw each of those parts
exit with 0.

Release 1.3 is therefore commit f40848f, whose one ``make -j4 signoff``
gave every verdict below and whose target ends with exit status 1 from that
recipe alone. Commit 740e1e3 runs each part's commands in a subshell, so
that the file is written whatever they exit with (a case whose commands
fail writes 1, and one that passes writes 0), and records the ECO's
``synth_cells`` from this run (section 5). ``make -j4 signoff`` on a clean
clone of commit 740e1e3, on this run's ``build`` folder, found every stage
built under the same content hashes and rebuilt nothing, but then started
four parts at once, among them the sign-off runs of the base and of the
ECO and both sets of own scripts: the machine ran out of memory, the
kernel killed the ECO's two sign-off runs, the reset simulation of the
patched RTL timed out at 600 s, and the run was stopped. It gives no
verdict. The next commit orders the parts so that at most two sign-off
runs and two sets of own scripts run at once; that order has not been run.

A first attempt on commit 0ac5649, at 04:03, stopped in synthesis after
four minutes: under ``make -j4`` the flow's makefile started its two
synthesis goals side by side. Commit f40848f runs each call of the flow's
makefile with ``-j1``, which no stage's content hash reads.

2. The base, stage by stage
---------------------------

The stage hashes are those of runs ``signoff_eighth`` and ``signoff_ninth``
(``synth-9ace54feb799ceed`` to ``final-e3a620a1a2aaabac``, each hash
chained from the one before, so that an equal final hash means equal
inputs at every stage). The build folders of those runs were not kept on
this machine, so their files could not be compared byte for byte. The
detailed router went through the same 23 iterations with the same
violation counts as in ``signoff_eighth``::

   19079, 4069, 2868, 326, 133, 96, 49, 44, 41, 41, 38, 38, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0

and every figure of the base's sign-off equals its recorded value to the
last digit that ``runs/signoff.csv`` holds: setup +16.455 ps, hold
+8.877 ps, power 202.367 mW, wire 571,050 um, 61,922 timed endpoints,
44,874 synthesis cells, cell area 8,266.32 um2. Stage times on fifteen
cores, with the later parts side by side:

======================  ========  =================
Stage                   Time (s)  signoff_ninth (s)
======================  ========  =================
Synthesis               101       111
Floorplan               79        83
Placement               517       462
Clock tree              274       283
Global route            824       866
Detailed route          3404      3765
Post-route              2709      2389
Final                   231       233
Spare trial             1934      -
ERROR_SEEN ECO          1437      -
======================  ========  =================

The ECO's time counts from its edit step; its hold lists on the base,
four sessions, ran before it. The trial ran beside the base's sign-off and
its release run, and the ECO's stage after the trial's (order-only), so
that no two detailed routes ran together; one reading during the trial showed 40 GB in use, with
the trial's route at 26 GB.

3. Verdicts of the release run
------------------------------

::

   SIGNOFF PASS vienne_ere: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vienne_ere (--release): 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vienne_ere_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS vienne_ere_error_seen: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS vienne_ere_error_seen (--release): 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

These are the verdicts of the run on commit f40848f, in the order in
which they came. The lock check had no locked copy beside the clone; the
base freezes nothing; the kit has no antenna rules; and no view, hardened block or
project fault is listed. `record` passed in all five, since commit
f40848f holds recorded figures of all three configurations.

4. Own scripts
--------------

On the base's final database: the floorplan, pin, Vt, chain and
utilization check (all items pass, 2,428 of 59,066 cells SLVT), the reset
simulation (0 failures), scan shift through all 16 chains (9,033 flops,
0 failures), the spare check (89 islands complete, worst reach 20.79 um),
the BIST test on the final netlist (all 22 macros in two marches, 1,286
cycles) and the live-net check of the plan (27 of 27), with the live-net
check's failing case, which failed as expected. On the trial's database,
the spare check's used-list case failed as expected. On the ECO's
database: the same floorplan check, the reset simulation of the patched
RTL and its failing case, scan shift, the spare check with the used list,
the BIST test on the ECO netlist, and ``make handoff`` with its check.
The spares' power is 0.125 mW in the base and 0.128 mW in the ECO
(0.077% of cell power, estimate). 

5. The ECO against the patched synthesis netlist
------------------------------------------------

``make error-seen-netlist`` wrote the patched synthesis netlist from the
base's synthesis netlist and ``eco/error_seen_plan.tcl`` (26 gates and 4
flops added, 4 read data pins moved, 10 live nets by their synthesis
source) and found all 27 live nets of the plan with their functions in it.
It holds 44,904 cells, 30 more than the base's synthesis netlist; the
recorded figure before this run, 44,935, was that of the full resynthesis
of the patched RTL, which the build no longer makes, and the row now holds
this run's figure.

`equiv` proved the ECO's final netlist equal to it: 6 of 6 items in 211 s,
with ``points.txt`` empty, so no point was left undecided. `rtl` proved the
ECO netlist equal to the patched RTL, with 128 of 31,589 compare points
(``u_crc.chunk_term`` and ``u_crc.carried_state``) resting on 20,000
random cycles, as in the base's own `rtl`. `gatesim` passed all 24 items,
the patched bench from three random starts and from all ones, on both netlists. `frozen` kept all 7
items: 0 cells added, removed, moved or resized, 147 nets rerouted.

6. The ECO against run error_seen_eco
-------------------------------------

The ECO took the same 26 gates, 4 flops and 28 delay cells, routed its 137
touched nets with no violation at the first attempt, and every new net's
routed length in the specification's spare map, made again from this
run's logs, equals that of run ``error_seen_eco``, whose ECO netlist and
DEF ``signoff_ninth`` reproduced byte for byte (run record
``release_1_3``). Every recorded figure of the ECO's sign-off equals its
value: setup +16.462 ps, hold +11.281 ps at FF, power 202.347 mW, wire
572,081 um, 61,934 timed endpoints. After the ECO no endpoint is under
+10 ps of hold in any mode (4 under +12 ps in ``func`` and ``bist``, none
in ``shift``). The trial's figures equal its record as well.

7. Checksums
------------

The first 16 hexadecimal digits of each file's SHA-256, for the next run
to compare against:

=========================================  ================
File (route results)                       SHA-256
=========================================  ================
``base/6_final.v``                         64709c5d8f610d55
``base/6_final.def``                       6897bd6c9f21fb6c
``base/6_final.sdc``                       8e16ab9f6665dc39
``base/6_final.gds``                       95dfbace05eb116f
``spare_eco/6_final.v``                    0255925d2af21c0e
``spare_eco/6_final.def``                  d7767e5427f46fff
``error_seen/6_final.v``                   bd285979ac25665b
``error_seen/6_final.def``                 5689d7ef648b3efe
``error_seen/6_final.gds``                 0b9ffba1fb09e269
=========================================  ================

8. Picture
----------

``runs/signoff_tenth.png`` is the ECO's final database (``make picture``),
with the 58 spares that the ECO took in magenta over the free islands in
green, and the legend beside the die.
