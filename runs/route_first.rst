.. ============================================================================
.. route_first.rst: first clock tree and route of the placed design
.. ============================================================================

First Route of the Placed Design
================================

1. Run
------

The placed database of commit 60eae93 (``3_place.odb``, placed at 16:53) was
copied into ``build/route`` and taken through the clock tree, global routing
and detailed routing with eight threads. The clock tree is built by
``flow/cts.tcl`` and ``flow/post_cts.tcl`` as ORFS hooks, and global routing
reads ``flow/grt.tcl``. Each stage's time is listed below.

===================================  ===========  ==============================
Stage                                Time         Result
===================================  ===========  ==============================
Clock tree, repair at SS and FF      5 min 49 s   WNS -2.6 ps, hold met
Global route, stock 25% reserve      27 min       stopped, overflow 9,836
Global route, M6 reserve 5%          29 min 48 s  overflow 40 (GRT-0116)
Detailed route from those guides     over 52 min  24,972 violations after pass 0
===================================  ===========  ==============================

2. Clock tree
-------------

The builder splits the clock at the pin into a tree for the 69 clock gates and
one for the 3,744 free registers, and inserts 26 delay buffers to balance
them. On a trial of the same flow the registers behind the gates still came
about 45 ps ahead of the free ones, spread over 80 ps, so
``flow/post_cts.tcl`` measures each gate's branch and puts delay stages ahead
of the gate. The macros' 44 clock pins are taken off before the tree is built,
and each macro is then clocked by a buffer of its own, fed from the tree net
whose arrival is 40 ps ahead of the mean register arrival. The tool's own
lines::

   [INFO CTS-0011]  Clock net "clk" for macros has 69 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 3744 sinks.
   [INFO CTS-0036]  inserted 26 delay buffers
   Gated branches: 70 delay stages of 15.8 ps, 0 more in the trim, branch means -6.0 to 12.8 ps from the free mean
   Register tree: mean arrival 413.7 ps at slow, macro target 373.7 ps, 268 free tree nets
   Macro clock offset against the register mean at slow: -61.5 to -19.1 ps
   Macro clock offset against the register mean at fast: -38.8 to -6.1 ps
   [INFO RSZ-0094] Found 18 endpoints with setup violations.
   [INFO RSZ-0046] Found 9351 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1802 hold buffers.
   CTS slow setup WNS     -2.6 ps  TNS       -2.7 ps  hold WNS     21.9 ps  TNS        0.0 ps
   CTS fast setup WNS    175.7 ps  TNS        0.0 ps  hold WNS     12.2 ps  TNS        0.0 ps

With placement parasitics the registers arrive from 73 ps before to 22 ps
after the mean at SS, and the port registers within 17.6 ps (SS) and 19.0 ps
(FF) of it, inside the 45 ps of the specification. The design area after the
tree and repair is 12,956 um2, 59% of the core.

The flow SDC leaves ``scan_en`` and ``test_mode`` free, and timed them at
909 ps with 500 ps of input delay. Their trees to every scan flop and macro
enable gave a placement TNS of -623 ns and a worst path of -162 ps into the
macros' read enables, although every sign-off mode either holds them by case
analysis or runs at 10 ns. ``flow/post_cts.tcl`` gives both ten cycles after
the SDC is read again, and 18 setup endpoints were left for repair. Of the
9,351 hold endpoints (15 ps margin) most are scan links from a flop's QN
straight to its neighbour's SI, which need about 25 ps at FF. The delay cells
(``HB*xp67``) are freed for that repair.

3. Global route
---------------

The first global route, with the platform's 25% reserve on every layer,
overflowed only horizontally: over the two macro columns in the middle of the
context array, over the east column, and in the strip south of the array near
the clock pin. Macros block M1 to M4, so M6 is the one horizontal layer over
the array. Its overflow after each five passes was 22,530, 6,185, 2,149 and
9,836, and the run was stopped. With a 5% reserve on M6 alone it fell to
10,297, 588, 58, 558, 9 and finally 40, in five tiles over the free-line FIFO
of lane 3, the east column and the north edge::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4              464831        164892           35.47%             1 /  0 /  2
   M6              500284        172725           34.53%             3 /  0 / 38
   Total          2854369       1150288           40.30%             4 /  0 / 40
   [INFO GRT-0018] Total wirelength: 793490 um
   [ERROR GRT-0116] Global routing finished with congestion.

Pin access took 355 s to 504 s of each global route. Slack was not measured
at this stage, because the stage stops at GRT-0116 before its repair. A second
run with ``-allow_congestion`` on the first route found electrical misses with
global-route parasitics and then stopped at the same error in its incremental
route, whose arguments do not carry the option::

   [INFO RSZ-0034] Found 606 slew violations.
   [INFO RSZ-0036] Found 16 capacitance violations.
   [INFO RSZ-0038] Inserted 1247 buffers in 606 nets.
   Error: global_route.tcl, 121 GRT-0116

4. Detailed route and finishing
-------------------------------

The committed flow stops at the global route's error, as it should. To learn
what the detailed router makes of 40 overflow, its guides were taken from
``5_1_grt-failed.odb`` by hand. The detailed router refuses guides that carry
the congestion flag (``DRT-0352 Input route guides are congested``), so a
scratch hook wrote the 695,467 guides again without it, and ``do-5_2_route``
was run on that database. Its first pass reported::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 5680 violations.
       Completing 60% with 10620 violations.
       Completing 90% with 14944 violations.
       Completing 100% with 17659 violations.
   [INFO DRT-0199]   Number of violations = 24972.
   [INFO DRT-0195] Start 1st optimization iteration.

The first pass took 45 minutes after six of pin access, slowing from 2.5 to
about 7 minutes per tenth over the array. Detailed routing was stopped during
its second pass, so the final report, the GDS and the sign-off run were not
reached. None of their figures (DRC, LVS, IR, power, extracted slack) exists
yet.

5. Sign-off
-----------

``signoff run signoff/vienne_ere.toml --out build/signoff/full`` was not run,
because no routed database exists. ``signoff/vienne_ere.toml`` now names the
results in ``build/route``, and its sign-off is the first step once a route
completes.

6. Diagnosis and next fix
-------------------------

The overflow is a shortage of horizontal tracks over the context array. The
macros block M1 to M4, so only M6 crosses the columns, and the congestion
stood over the back-to-back pair of columns 1 and 2 (19 um of macro without a
gap), over column 3 and over the FIFO row above them. The picture below shows
the cells of the globally routed database, with the overflowing tiles of the
stock run after ten passes in red. The update logic of the context lanes
(orange) sits largely south of the array instead of in the two channels, so the
1,024 read-data nets of the context macros and the lanes' results run along
and across the columns. Of the 2,207 nets in overflowing tiles at pass 10,
232 are macro read data and most of the rest are repair buffers and
synthesized logic between them.

.. image:: route_first.png
   :width: 420

The next fixes, in order, are:

* Placement that keeps each lane's update logic and S3 and S4 registers in
  its channel (a region per channel), so that read data stays local and only
  the beat and the lanes' results cross the columns.
* A global route of the same database with the M6 reserve at 0%, which the
  router itself proposes (GRT-0704), to see whether the last 40 clear.
* Part of the beat routed south of the array, as the specification allows in
  section 12.5, by placing its pipeline registers there.

The M6 straps of the core grid take about 7% of M6 over the array, and the
sparser pitch that the specification gives there would return only about 1.5%,
so they are not the cause.

The clock tree needs one more change. The macro clock offsets spread from
-61.5 to -19.1 ps against the 40 ps planned, because the second pass takes
each buffer's measured delay with the input wire of its first tap. Adding the
input wire's delay by distance to the choice narrows that spread.

Whatever failed or was not checked: global routing ended with 40 overflow
(GRT-0116); detailed routing, the final report, the GDS, the layout picture of
routed wires and the sign-off run are not done; slack was measured only after
the clock tree, with placement parasitics and the flow SDC, not per sign-off
mode.
