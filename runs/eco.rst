.. ============================================================================
.. eco.rst: the repair stage on the routed database
.. ============================================================================

Repair on the Routed Database
=============================

1. The stage
------------

``flow/eco.tcl`` runs after detailed routing as the ``eco`` stage of
``flow/route.mk`` (``make flow-eco``; ``make flow-final`` and ``make
signoff`` include it). The router's database is kept as ``5_2_drt.odb``, and
the stage writes ``5_2_route.odb``, which fill and the final stage read. Until
commit 003cab9 it ran the four OpenROAD sessions below; section 8 gives
the stage since then:

#. ``extract`` on the router's database: OpenRCX with the platform's rules,
   the SPEF written, and the figures before the repair. This one is a file
   target of its own, redone only when the route stage is.
#. ``repair`` on the router's database with that SPEF read for each corner:
   far-reaching clock buffers given a buffer per sink cluster
   (``flow/clock_split.tcl``), slew and capacitance repair to 80% of the
   library limits, setup repair with 10 ps of margin (5 ps until commit
   4ce89c4), hold repair at SS and FF with 15 ps, new cells into their lane
   regions, and legalization of the new and resized cells only (every
   unchanged cell farther than a radius from them is locked; the radius grows
   from 0 to 20 um until the detailed placer succeeds). Writes
   ``5_2_eco_placed.odb``.
#. ``reroute`` on that database: every signal net loses its wire and
   guides, and the global and detailed routers route the whole design again
   with the settings of their own stages (section 6). Until then the stage
   routed only the changed nets, in place (sections 2 and 5).
#. ``extract`` on the result, and the figures after.

Each session prints its figures on lines that start with ``ECO``, and the
stage's make rule fails unless each session printed its closing line.

The ``ECO`` lines quoted in this record were printed by ``flow/eco.tcl`` as
committed at the commits named with them, and the router and resizer lines
come from the same sessions' logs. The databases of runs ``signoff_third``
and ``signoff_fourth`` are no longer kept, and the flow as committed now
builds neither of them, so none of these figures has been regenerated. The
trials and analyses below that ran by hand or by scripts outside the
repository are marked where they are quoted. Section 7.5 gives the figures
that the repository's own scripts regenerate on release 1.0.

2. How the stage was made to route
----------------------------------

The steps were tried on the platform's ``gcd`` example, routed by the stock
flow in a scratch folder, before the block's run. What was seen there decided
the stage's shape:

* The detailed router on the routed ``gcd`` with nothing changed kept the
  route and ended clean (4, 4, 4, 0 violations).
* After repair, legalization and the incremental global route, the resizer
  had removed the wires of 141 nets itself, 29 more nets had changed pins,
  and 93 nets had new guides. Removing the wires of the 29 alone left the
  router with pins unconnected on nets that the repair had not touched
  (DRT-0206, "pin not visited"). Removing the wires of every net whose pins
  or guides changed routed clean (43, 13, 10, 0).
* With OpenRCX run in the same session, the same repair failed again with
  DRT-0206; reading a SPEF written by another session routed clean (40, 8,
  4, 0). Extraction therefore has sessions of its own.
* Clock buffers created through the database left the estimator
  inconsistent (EST-0104 at the next repair). The resizer's
  ``insert_buffer`` keeps it consistent, but stopped with signal 8 in the
  detailed placer (``pointOffMacro``) until the detailed placer had run once
  in the session; the stage runs it first.
* OpenSTA's fanout violation count stopped with signal 11
  (``CheckFanouts::check``), so the stage leaves fanout out of its figures;
  fanout is not a sign-off limit.

* Legalization with every unchanged cell locked found no site for three of
  ``gcd``'s new clock buffers (DPL-0036); with the cells within 3 um of the
  changed ones free it succeeded. Hence the growing radius.
* With the old guides given back to the nets that the incremental global
  route had ripped up without a change (57 nets, with the setup repair left
  out and hold repaired to 40 ps), the nets kept their wires, and the re-route
  of the other 192 nets ended with no violation (63, 12, 7, 0): DRT-0206 did
  not return.
* A route session of its own on the repaired database, with one cell's nets
  unrouted through ``ECO_REROUTE``, routed clean (67, 12, 10, 0).

On ``gcd`` with a 20 ps clock slew limit, the complete stage added 10 clock
buffers (worst register clock slew 28.2 to 11.1 ps), re-routed 276 nets and
ended with no router violation. ``gcd`` is far from timing on this platform
(about -250 ps), so its setup figures say nothing about the repair.

These trials ran by hand in a scratch folder that is not kept, and no script
in the repository repeats them, so the figures of this section cannot be
regenerated.

3. Clock slew behind the write stage's clock gates
--------------------------------------------------

The clock tree builder gives each of the write stage's clock gates a subtree
of its own. In this run (``signoff_third``) the level-two buffers of those
subtrees (``clkbuf_2_*_0_u_write.g_stage[k].u_gate.gated_clk``) each drive 8
to 15 loads, mostly leaf buffers, spread over boxes of 33.7 x 40.2 um to
94.9 x 61.8 um, and a few write-stage registers hang on them directly. Those
registers are the clock slew misses of the earlier sign-offs.

* After the tree, ``flow/clock_gates.tcl`` stepped 10 gates and buffers up
  their ladders; five level-two buffers reached BUFx24 and still gave 62.9 to
  166.8 ps at SS with placement parasitics.
* A trial of the tree stage with ``CTS_BUF_DISTANCE = 40`` (the builder's
  ``-distance_between_buffers``, on the same placement, one thread) left the
  same five drivers at the same figures, so the builder does not buffer
  these wires by distance; the trial was stopped after the hook's first
  report.
* In the repair stage, with extracted parasitics, six such drivers had one or
  two register sinks over 60 ps at SS (worst 114.2 ps).
  ``flow/clock_split.tcl`` gave them 8 BUFx12 (SLVT) buffers beside those
  registers, which brought the worst register clock slew to 51.0 ps at SS
  before re-routing.

The lasting fix belongs in the tree stage: those registers' clock gates
should get subtrees whose level-two buffers sit among their sinks. It was
not run here.

The subtree figures and the ``CTS_BUF_DISTANCE`` trial were taken by hand on
run ``signoff_third``'s tree database, which is not kept, so they cannot be
regenerated.


4. The block's run
------------------

The stage ran on the router's database of run ``signoff_third`` (flow of
commit 9edb165, the stage itself of commit d406a00). Two earlier attempts
stopped in the repair session with EST-0104 at the first clock buffer: the
SPEF was read once for both corners, and then a clock driver's master was
swapped through the database. The stage now reads the SPEF for each corner
and leaves driver sizing to the tree (commit d406a00). The figures of the
third attempt are listed below: OpenRCX's extraction before the repair, and
after the repair the extracted parasitics with global-route estimates on the
nets that the repair changed.

.. list-table:: Repair on the routed database of signoff_third
   :header-rows: 1

   * - Figure
     - Global route estimate
     - Extracted, before
     - After clock buffers
     - After repair
   * - Setup WNS at SS (TNS)
     - -57.7 ps (-281.2 ps)
     - -69.8 ps (-1,548.6 ps)
     - -69.8 ps
     - +2.6 ps (0)
   * - Hold WNS at FF (TNS)
     - +5.1 ps
     - -11.4 ps (-11.4 ps)
     - -11.4 ps
     - +15.0 ps (0)
   * - Setup and hold endpoints missed
     - 10, 0
     - 76, 1
     - 76, 1
     - 0, 0
   * - Slew violations (library limit, SS)
     - 5
     - 212
     - 212
     - 0
   * - Worst register clock slew at SS
     - 123.6 ps
     - 114.2 ps
     - 51.0 ps
     - 51.0 ps
   * - Instances
     - 64,058
     - 64,058
     - 64,066
     - 64,608

The extracted figures before the repair equal the sign-off's on the same
database (setup -69.76 ps, hold -11.41 ps at FF, 195 slew violations at SS in
the sign-off, which counts pins once per mode and corner). The repair
inserted 100 buffers in 69 nets and resized 17 cells for slew, resized 66
cells (46 of them to another threshold voltage), swapped pins on 4 and
inserted 23 buffers for setup, and inserted 74 hold buffers for 429 hold
endpoints under the 15 ps margin.

The repair removed the wires of 4,232 nets, and 7,524 more nets had new
pins or guides, so 12,306 nets were routed again. The detailed router's
first iteration left 18,877 violations, about as many as the first
iteration of the full route, and took 37 minutes. In its second iteration,
at 80% with 6,705 violations, the kernel killed it for lack of memory (29
GB resident) while a sign-off ran beside it. The stage was not run again in
this session: its route would have taken about as long as the full route.
So the repair's figures above stand before re-routing, and the block's
routed database is still the router's, signed off as run ``signoff_third``.

Two findings bear on the next run. The incremental global route gives new
guides to more nets than the repair touches (7,524 against 4,232 here), and
every such net is routed again under the stage's rule; a narrower rule needs
a check that the trial's DRT-0206 does not return. And the detailed router
needs close to 30 GB here, so nothing large may run beside it.

5. Second run on the same database
----------------------------------

The stage ran again on the router's database of run ``signoff_third``
(``5_2_drt.odb``, kept in ``build``; the tree stage's inputs have changed
since only by a shared procedure in ``flow/clock_gates.tcl`` that gives the
same result, and a rebuild from a clean clone gave a bit-identical placed
and tree database and the same global-route figures, -57.7 ps and +5.1 ps).
The repair was the same as in section 4, with the changes of commits
4ce89c4, 7330721 and b7f989a:

* Legalization of the new and resized cells only: 644 cells, with 58,981
  unchanged cells locked at a radius of 0 um, which succeeded (total
  displacement 1,281.9 um, at most 17.2 um, all of it new or resized cells).
  The nets whose wires the repair removed fell from 4,232 to 746.
* The incremental global route ripped up 7,788 nets whose pins had not
  changed. Under commit 4ce89c4 they were all to be routed again (9,090
  nets); that run was stopped by hand in the router's first iteration, once
  the guides could be given back. With their old guides (commit 7330721),
  1,302 nets were left to route. The router's first iteration still took 32
  minutes, since it visits every region, and left 7,448 violations; the
  second left 1,255.
* The setup margin was 10 ps; the repair ended at +2.6 ps, as with 5 ps.

Its figures before re-routing equal those of section 4 (setup +2.6 ps at SS,
hold +15.0 ps at FF, no slew or capacitance violation, worst register clock
slew 51.0 ps at SS), with 29 setup buffers and 76 resized cells in place of
23 and 66.

The detailed router stopped twice in its third iteration with DRT-1231,
a pin without an access point inside a worker's box:

* under commit 7330721, at ``u_freeline.g_lane[1].g_pair[0].pointer_b[4]$_DFF_P_/SI``
  (a scan input behind a hold buffer of the global-route stage), with 1,255
  violations left by the second iteration;
* under commit b7f989a, whose make rule runs the route again with the
  failing pin's cell's nets unrouted, at ``u_write.stage_data[816]$_DFF_P_/D``
  in the same iteration (1,256 violations left by the second), with the
  first pin's cell's five nets unrouted.

The run under commit b7f989a repeated the repair to the same figures, and
its first route attempt, expected to repeat the first stop on the same
database at the same thread count, was stopped by hand as it began. The
second and third attempts were run by a shell script outside the repository
that repeats the make rule's commands from the second attempt on, with the
first pin already listed in ``eco_reroute.txt``. Each attempt costs about 70
minutes to the stop.

The third attempt passed the third iteration. Its router violations by
iteration were::

   7480, 1249, 1105, 180, 88, 59, 59

and it was still running when this record was written (wire length 568,732
um against 567,332 um in the router's database). Its result, the
extraction after it, fill, the final stage and the sign-off of that database
are not in this record. Three findings bear on the next run:

* The router's first iteration costs about 32 minutes however few nets are
  re-routed, so each stop with DRT-1231 costs over an hour. Both stops were
  on pins of re-routed nets, in the third iteration; a check of each
  changed cell's pin access before routing, or a route with the failing
  pins' neighbours unrouted too, may avoid them.
* 7,788 of the nets that the incremental global route touched had not
  changed; the guide restore keeps their wires, and no DRT-0206 was seen.
* A whole ``make signoff`` from a clean checkout takes about six hours here
  with this stage, so the release run needs a session of its own from the
  start.

6. Full route of the repaired database
--------------------------------------

The detailed router's first iteration visits every tile whatever the number
of nets to route, so the incremental route of section 5 cost as much time as
a full route and converged worse. The stage's route step was therefore
replaced by a full route of the repaired database (``ECO_STEP=reroute``):
every signal net loses its wire and guides, and the global and detailed
routers route the whole design with the settings of their stages. The
repair step lost its guide restore, which only served the incremental route;
its placement, cells and figures are those of section 5, and its database
(``5_2_eco_placed.odb`` of section 5, kept in ``build``) was the input of both
runs below. Both ran by a shell script outside the repository that repeats
the make rule's commands from the reroute step on, on fourteen threads, so
their ``ECO`` lines are those of ``flow/eco.tcl``'s reroute and extract
steps. Neither database is kept (section 1).

6.1 Plain full route
~~~~~~~~~~~~~~~~~~~~

Global route: no overflow, 681,568 um. The detailed router converged after
eight iterations in 126 minutes (wire 571,550 um against 567,332 um before
the repair)::

   20072, 4160, 3193, 116, 15, 8, 8, 0

But the figures extracted after it were far from the repair's::

   ECO after   slow setup WNS   -131.2 ps  TNS    -2240.4 ps  hold WNS     15.9 ps  TNS        0.0 ps
   ECO after   fast setup WNS    197.1 ps  TNS        0.0 ps  hold WNS    -10.6 ps  TNS      -77.5 ps
   ECO after   violations  setup 83  hold 23  slew 51  capacitance 0
   ECO after   worst register clock slew 47.8 ps, cell area 13180.2 um2, 64614 instances

The worst path runs from ``u_context.s3_prior[4]`` through an AO21x1 whose
net (``_16096_``) carried 12.9 fF in the router's database and 23.7 fF
after the new route, with a slew of 402 ps, into the write data of a row-1
context macro. Comparing the two extractions net by net: the total
capacitance is the same (106.7 and 106.1 pF), but 129 nets gained 5 fF or
more, 461 gained 2 fF or more and 548 lost 2 fF or more. That comparison
was made by commands outside the repository on two SPEF files that are not
kept, so its figures cannot be regenerated. The global route,
made again without regard to timing, gives other nets the detours, and some
of them are on the critical paths that the repair had just closed.

6.2 Global-route trials
~~~~~~~~~~~~~~~~~~~~~~~

The global route of the same repaired database was run three times, side by
side on four threads each, by a trial script outside the repository, and
judged by the global route's own estimates (SS setup, FF hold). The script
and the database are not kept, so the figures of the table below cannot be
regenerated:

.. list-table:: Global route of the repaired database
   :header-rows: 1

   * - Global route
     - Setup WNS, TNS
     - Hold WNS at FF
     - Slew violations
     - Wire (um)
   * - as the stage (plain)
     - -107.9 ps, -489.1 ps (20)
     - -8.4 ps (26)
     - 34
     - 681,568
   * - ``-critical_nets_percentage 30``
     - -67.2 ps, -337.1 ps (15)
     - -26.1 ps (44)
     - 21
     - 681,271
   * - ``-resistance_aware``
     - -2.3 ps, -2.3 ps (1)
     - -11.2 ps (17)
     - 25
     - 679,043

The plain global route already shows most of the loss that the extraction
found (-107.9 against -131.2 ps). The resistance-aware route keeps the
critical nets off the detours and was taken. The reroute step now routes
resistance-aware and then repairs at the global route's estimates, as the
global-route stage does, with the stage's margins (setup 10 ps, hold 15 ps,
slew and capacitance to 80% of the limits), legalizes the changed cells as
the repair step does, and routes in detail.

6.3 Resistance-aware full route with repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures at the global route's estimates, before and after its repair::

   ECO routed  slow setup WNS     -2.3 ps  TNS       -2.3 ps  hold WNS     -3.5 ps  TNS       -6.2 ps
   ECO routed  fast setup WNS    190.0 ps  TNS        0.0 ps  hold WNS    -11.2 ps  TNS      -73.1 ps
   ECO routed  violations  setup 1  hold 17  slew 25  capacitance 0
   ECO repaired slow setup WNS     10.7 ps  TNS        0.0 ps  hold WNS     25.6 ps  TNS        0.0 ps
   ECO repaired fast setup WNS    195.0 ps  TNS        0.0 ps  hold WNS     15.0 ps  TNS        0.0 ps
   ECO repaired violations  setup 0  hold 0  slew 0  capacitance 0
   ECO placement: 548 new or resized cells, radius 0 um, 59601 unchanged cells locked

The legalization succeeded at a radius of 0 um and changed no figure.

The detailed router converged after eight iterations (158 minutes with the
global route and repair; the detailed route on fourteen threads, beside a CI
rehearsal at low priority for its first hour)::

   19967, 4418, 3473, 210, 54, 17, 17, 0

Extracted after it (OpenRCX)::

   ECO after   slow setup WNS    -48.2 ps  TNS     -531.4 ps  hold WNS     22.5 ps  TNS        0.0 ps
   ECO after   fast setup WNS    191.1 ps  TNS        0.0 ps  hold WNS      8.1 ps  TNS        0.0 ps
   ECO after   violations  setup 36  hold 0  slew 0  capacitance 0
   ECO after   worst register clock slew 48.2 ps, cell area 13234.8 um2, 65138 instances

Hold, slew, capacitance and the register clock slew are met on the routed
database, and the router left no violation; setup is not. Against the
router's database of run ``signoff_third`` (-69.8 ps, 76 endpoints, -1.55 ns)
the setup miss is smaller but still 58.9 ps worse than the global route's
estimate after repair (+10.7 ps). The worst path runs from
``u_context.s3_prior[9]`` through two placement buffers (24 loads, 35.9 fF)
and the lane-3 write-data logic into the write data of a row-1 context
macro: 783 ps of data path, with the launch clock at 411.5 ps and the
macro's clock at 312.5 ps. The 99 ps by which the macro's clock arrives
before the context registers' clock is the largest term; the five worst
endpoints are all context macros' write data. This record first read that
as a call for the tree stage's macro clock balance (the macros' clocks
later, or the registers' earlier); section 7.1 shows that a clock shift
alone cannot close these macros, since their read paths lack the slack.

The final stage and a whole sign-off of this database are run record
``signoff_fourth``: SIGNOFF OPEN, with setup (-48.2 ps in ``func``, -27.8
ps in ``bist``) and 21 pins of electrical slew at FF open, and hold, clock
slew, routing, DRC and LVS passing.

7. Analysis of run signoff_fourth's misses, and trials on its database
-----------------------------------------------------------------------

The analyses and trials below ran by scripts outside the repository on the
routed database of section 6.3 and its extracted parasitics, read for each
corner. The machine that held that database and the trial logs was lost
before the trials were complete, so the figures are those written down
while they ran; the stage that they led to (section 8) ran afresh. No
figure of sections 7.1 to 7.4 can be regenerated, because no committed flow
step rebuilds that database. The measurement of section 7.1 is now
``scripts/macro_slack.tcl``, and the trials of sections 7.2 to 7.4 became
the split and vt steps of ``flow/eco.tcl``. What these give on release 1.0
is in section 7.5.

7.1 Setup at the context macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each macro on a failing path, the worst setup slack into its write
pins (data, address, enables) and the worst setup slack out of its read
data were taken at SS. A later macro clock by d ps improves the first by
d and worsens the second by d, so the clock alone can close a macro only
where the sum of the two is positive:

.. list-table:: Worst setup slack at SS into and out of the failing macros (ps)
   :header-rows: 1

   * - Macro
     - Write side
     - Read side
     - Sum
   * - context row 0, lane 0 (w0r0)
     - -10.9
     - +10.4
     - -0.5
   * - context row 0, lane 3 (w0r3)
     - -31.0
     - +14.2
     - -16.8
   * - context row 3, lane 1 (w3r1)
     - -48.2
     - +24.8
     - -23.4
   * - completion bank 0
     - -17.5
     - +352.0
     - +334.5

The three context macros have negative sums, so no macro clock balance
closes them: their write paths and their read paths together need about
0.5 to 23 ps more than one cycle allows, and the data paths themselves must
get faster. Only the completion bank could be closed by its clock alone.

The table was taken by a script outside the repository on the lost
database, so it cannot be regenerated. ``scripts/macro_slack.tcl`` (``make
macro-slack``) now takes the same two slacks and their sum for every macro;
section 7.5 gives its figures on release 1.0.

7.2 Slew at FF
~~~~~~~~~~~~~~

The 21 pins over 320 ps at FF all hang on one net: the QN output of
``u_completion.even_index[1]`` drives a BUFx10 that drives 107 loads in a
column 25 um wide, from y = 35 to 60 um at x = 112 to 118 um. The net has
only 17 fF of wire, but its routes on M2 and M3 are resistive enough that
the wire adds about 106 ps of delay to the far loads; its slew is 17.8 ps
at the buffer and 328 ps at the far loads at FF. A probe for nets of 16
loads or more over 256 ps (80% of the limit) found two more below the
limit: a net of 41 loads at 276.6 ps and one of 51 loads at 269.4 ps.

The extraction step of section 6.3 read its SPEF once for all corners and
showed no slew violation and a hold WNS of 8.1 ps at FF; with the same SPEF
read for each corner by name, it showed the 21 slew violations that the
sign-off found and a hold WNS of 10.2 ps at FF (the sign-off: 8.2 ps). The
extraction step now reads it for each corner.

The net figures, the probe at 256 ps and the comparison of the two ways of
reading the SPEF ran on the lost database and cannot be regenerated. The
split step of ``flow/eco.tcl`` now looks for such nets at the library's 320
ps (section 7.5). The probe at 256 ps is not part of any committed script.

7.3 Threshold-voltage swap
~~~~~~~~~~~~~~~~~~~~~~~~~~

The platform's R, L and SL cell LEFs are the same but for their implant
layers, so a swap between them changes no pin and needs no route. One
round of a swap trial took every cell on the worst path of each endpoint
under +10 ps at SS one threshold voltage faster, swapping a cell back where
its output's hold slack fell under 5 ps: 272 cells were swapped (SLVT
2,792 to 2,883 cells, RVT 41,462 to 41,281, LVT 20,862 to 20,952), after
which ``report_checks`` showed every endpoint at +10.0 ps or more at SS and
the hold WNS at FF stayed at 10.2 ps. In that session the corner's worst
slack read -1,309.6 ps at SS after ``replace_cell``, against the endpoints'
own reports, so the stage takes its figures from an extraction in a
session of its own. The SLVT share stays far below the specification's 25%
of cells.

The trial's figures (272 cells, the cell counts by threshold voltage and
the -1,309.6 ps reading) cannot be regenerated. Its committed form is the
vt step of ``flow/eco.tcl`` (``ECO_STEP=vt``), with up to 12 rounds and SLVT
held under 20% of cells; section 7.5 gives its lines on release 1.0.

7.4 Fanout split
~~~~~~~~~~~~~~~~

The split trial put a BUFx6f at the centre of each cluster of at most 24
loads and 20 um whose worst load was over 256 ps: 13 buffers on the three
nets of section 7.2 (six on the completion net, five on the 41-load net,
two on the 51-load net). At the extracted parasitics with the new nets
estimated, setup stayed at -48.2 ps and no slew violation was left; the
new cells legalized at a radius of 0 um, three nets lost their wires in
the split, 7,813 nets whose guides the incremental global route had changed
got their old guides back, and 16 nets were left to route. Its detailed
route was in its first iteration, with 258 violations at 40% of it, when
the machine was lost.

These figures cannot be regenerated. The committed form of the split is
the split step of ``flow/eco.tcl`` (``ECO_STEP=split``, ``eco_fanout_split``),
at the library's 320 ps instead of 256 ps.

7.5 Regenerated on release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/macro_slack.tcl`` ran on the final database of the release 1.0
build (run record ``release``) with the sign-off's extracted parasitics at
SS, two threads::

   SLACK_ODB=build/route/results/asap7/vienne_ere/base/6_final.odb \
   SLACK_SPEF=build/signoff/vienne_ere/parasitics/SS.spef \
   openroad -no_init -threads 2 -exit scripts/macro_slack.tcl

It read a setup WNS of +13.0 ps at SS in ``func``, the sign-off's own
figure. The macros of the table in section 7.1 are compared below. The
figures differ because the database differs: the quoted ones are run
``signoff_fourth``'s, the new ones release 1.0's.

.. list-table:: Worst setup slack at SS into and out of the macros of section 7.1 (ps)
   :header-rows: 1

   * - Macro
     - Write side, quoted / 1.0
     - Read side, quoted / 1.0
     - Sum, quoted / 1.0
   * - context row 0, lane 0 (w0r0)
     - -10.9 / +59.3
     - +10.4 / +49.8
     - -0.5 / +109.1
   * - context row 0, lane 3 (w0r3)
     - -31.0 / +42.9
     - +14.2 / +46.6
     - -16.8 / +89.5
   * - context row 3, lane 1 (w3r1)
     - -48.2 / +16.7
     - +24.8 / +63.0
     - -23.4 / +79.7
   * - completion bank 0
     - -17.5 / +50.7
     - +352.0 / +353.1
     - +334.5 / +403.9

On release 1.0 every one of the 22 macros has a positive sum. The smallest
is that of w3r1 (+79.7 ps), and the smallest write-side slack is also
w3r1's (+16.7 ps), followed by completion bank 1 (+21.2 ps).

The split and vt steps of ``flow/eco.tcl`` ran in the release build's own
post-route stage, and their lines are in its logs (``5_2_eco_split.log``
and ``5_2_eco_vt.log``)::

   ECO split: 0 nets over 320 ps with at least 16 loads, 0 buffers added
   ECO vt: round 1, 166 endpoints under 10.0 ps (worst -61.4 ps), 655 candidates, 655 swapped, 0 left alone for hold
   ECO vt: round 2, 8 endpoints under 10.0 ps (worst -22.0 ps), 42 candidates, 42 swapped, 0 left alone for hold
   ECO vt: 697 cells swapped, worst setup endpoint 13.0 ps, threshold voltages R 39024 L 21068 SL 2972

The vt step swapped 697 cells on release 1.0 against 272 in the trial of
section 7.3, on a different database, and found no cell to leave alone for
hold. SLVT cells make up 4.7% of the 63,064 cells that the step counts by
threshold voltage.

8. The stage from commit 003cab9
--------------------------------

The trials above gave the stage its present form:

* The route stage's global route and the incremental routes of its repairs
  are resistance-aware, with slew and capacitance repaired to 80% of the
  limits (``flow/grt.tcl``), as the full route of section 6.3 was.
* The full route of the repaired database, which costs about three hours,
  becomes optional (``ECO_FULL_ROUTE=1``). By default the stage runs:
  extraction of the router's database; the fix (``ECO_STEP=split``) with a
  route of the changed nets alone, retried after DRT-1231; its extraction;
  the swap of section 7.3 (``ECO_STEP=vt``, target +10 ps at SS, hold floor
  5 ps, up to 12 rounds, SLVT under 20% of cells); and the extraction of
  the result.
* Under commits 003cab9 to 5dbc3c4 the fix split far clock sinks at 60 ps
  at SS, split fanout over 256 ps, and repaired slew and capacitance to 80%
  of the limits and hold to 5 ps. On run ``signoff_fifth``'s router
  database that changed 121 nets, and their route held one short beside a
  context macro's pin edge from its twelfth iteration to its 44th, when it
  was stopped. Since commit 62d5da8 the fix repairs only what misses the
  limits (fanout over 320 ps, slew, capacitance and hold at no margin) and
  keeps the clock split at 60 ps at SS, since the stage has no TT corner:
  the extraction read per corner gave the sign-off's own setup, hold and
  slew figures on that database, and the sign-off found only four register
  clock pins over their limit there (run record ``signoff_fifth``, sections
  2.2 and 2.3).

Run record ``signoff_fifth`` is the first build of this stage from an empty
build folder; it had not finished when this record was written.
