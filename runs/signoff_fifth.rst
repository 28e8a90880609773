.. ============================================================================
.. signoff_fifth.rst: a build from an empty folder, not yet signed off
.. ============================================================================

Fifth Sign-off Run: Resistance-aware Route, Fix and Threshold-voltage Swap
==========================================================================

This run did not reach its whole sign-off: the make run was still in the
post-route stage's route of the changed nets when its work was landed
(section 2.4). Sections 2.3 and 3 give what was signed off in part.

1. Run
------

``make signoff`` ran in an empty ``build`` folder on a new machine, on
commit 66d469d (flow of commit 003cab9), seven threads a stage and fourteen
in the detailed router. It was stopped and started again twice, each time
on a newer commit and without a stamp set by hand: when the route stage's
stamp appeared, on commit 5dbc3c4, so that the post-route stage ran under
that commit's make rule; and during the first fix step (section 2.2), on
commit 62d5da8. The stages before the post-route stage have the same
inputs in all three commits, and their stamps were kept. The stage times
were::

   synth 154 s, floorplan 125 s, place 766 s, cts 384 s, grt 1089 s, route 9483 s

What changed against run ``signoff_fourth`` (run record ``eco``, sections 7
and 8):

* The global-route stage routes resistance-aware, also in the incremental
  routes of its repairs, and repairs slew and capacitance to 80% of the
  library limits. At its own estimates it gave -7.1 ps of setup at SS and
  +14.5 ps of hold at FF, against -57.7 ps and +5.1 ps for run
  ``signoff_third``'s plain global route of the same placement and tree
  (the tree stage's figures are the same in both runs: -1.1 ps and +14.2
  ps). No overflow.
* The detailed router converged after 22 iterations (158 minutes)::

     18810, 3893, 2830, 235, 42, 37, 37, 15, 13, 13, 13, 5, 2, 2, 1, 1, 1, 1, 1, 1, 1, 0

  From the fifteenth iteration one short or spacing violation on M6 near
  (73.5, 97) um moved between iterations before it cleared. Wire 561,576
  um.
* The post-route stage no longer routes the whole design again: a fix step
  with a route of the changed nets alone and the threshold-voltage swap
  take its place.

2. Post-route stage
-------------------

2.1 The router's database
~~~~~~~~~~~~~~~~~~~~~~~~~

Extracted (OpenRCX, read for each corner)::

   ECO before  slow setup WNS    -75.2 ps  TNS    -2579.1 ps  hold WNS     19.7 ps  TNS        0.0 ps
   ECO before  fast setup WNS    211.5 ps  TNS        0.0 ps  hold WNS      4.1 ps  TNS        0.0 ps
   ECO before  violations  setup 107  hold 0  slew 0  capacitance 0
   ECO before  worst register clock slew 86.0 ps, cell area 13059.4 um2, 63216 instances

The worst path runs from ``u_context.s3_prior[4]`` to the write data of the
lane-2 row-1 context macro (-75.2 ps): an INVx1 (SLVT) driving 19 fF with
207 ps of slew, an AO21x1 driving 14 fF and a BUFx5 driving 35 fF into the
macro pins, with the launch clock at 407.4 ps and the macro's at 307.3 ps.

2.2 First fix, with margins (stopped)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fix step of commit 5dbc3c4 split the far clock sinks of four write-stage
gated-clock buffers (5 buffers, register clock slew 86.0 to 60.3 ps at SS),
split five nets of 20 to 107 loads whose far loads were over 256 ps (13
buffers; the worst, 298.8 ps, still under the library's 320), repaired slew
and capacitance to 80% of the limits (38 slew violations at that margin: 43
buffers in 29 nets, 9 cells resized) and hold to 5 ps (2 endpoints). The
72 new or resized cells legalized at a radius of 0 um, and 121 nets were to
be routed. The route's violations by iteration were::

   2010, 584, 522, 11, 11, 5, 4, 4, 2, 2, 2, 1, 1, 1, 1, 1, 3, 3, 1, ... 1

and from the twelfth iteration to the 44th, when the run was stopped, one
short stayed on M6 near (73.6, 97.8) um, where nets of the lane-2 write
data cross the pin edge of context macro ``g_write[2].g_read[2]`` (its east
edge at x = 73.8 um) between the M6 supply straps at y = 98.6 and 99.0 um;
the route stage's lone violation of section 1 sat at the same place.

2.3 Threshold-voltage swap alone, and a partial sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While that route ran, the swap step was run alone on the router's database
in a scratch folder outside the repository (the stage's own ``ECO_STEP=vt``
and ``ECO_STEP=extract`` sessions, then fill, the final stage and the GDS
with the stock steps). The swap took three rounds (599, 32 and 7 cells, 638
in all, none left alone for hold; SLVT 2,955 of 63,216 cells)::

   ECO trial   slow setup WNS     11.7 ps  TNS        0.0 ps  hold WNS     19.7 ps  TNS        0.0 ps
   ECO trial   fast setup WNS    211.6 ps  TNS        0.0 ps  hold WNS      4.1 ps  TNS        0.0 ps
   ECO trial   violations  setup 0  hold 0  slew 0  capacitance 0

``signoff run`` with ``--only slack,clocks,electrical`` on a copy of the
configuration whose ``[files]`` point at that database (not a sign-off)
gave setup +11.718 ps at SS and hold +4.065 ps at FF, the extraction's own
figures; no electrical miss; and the clock check failed only on the
register clock slew at TT: 82.73 ps against 60 on 4 of 8,944 pins
(``u_write.stage_data[950]`` and three more), in every mode. The slack and
electrical checks failed only on their pending rows, under which nothing
failed any more. Port registers were 18.9 ps from the mean clock, and the
clock latency 381.7 ps with 81.1 ps of skew at SS.

So the stage's extraction reads as the sign-off does, and the margins of
the first fix bought nothing but 121 nets to route. The fix step of commit
62d5da8 repairs only what misses the limits (fanout split over 320 ps,
electrical repair at no margin, hold at 0 ps), and keeps the clock split at
60 ps at SS, since the stage has no TT corner. Both pending rows were
removed before the whole sign-off.

2.4 Fix and swap of the stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Under commit 62d5da8 the fix step split the same four gated-clock buffers'
far sinks (5 BUFx12 of SLVT; register clock slew 86.0 to 60.3 ps at SS, hold
at FF 4.1 to 5.8 ps), found no net of 16 loads or more over 320 ps, and
repaired nothing else (no slew, capacitance or hold miss at the limits). Four
nets lost their wires and 9 were to be routed; 7,709 nets got their old
guides back. The router's first iteration, which visits every tile however
few nets are routed, took about 25 minutes and left 552 violations; its
second was running at 19:22 UTC, when the work was landed. The extraction
after the fix, the swap, the extraction after it, fill, the final stage, the
whole sign-off and the own scripts of this database have not run.

The build folder of this run was lost with its machine before the route of
the changed nets ended. Run ``signoff_sixth`` built the flow again from an
empty folder, with the clock split moved into the tree stage.

3. Sign-off
-----------

No whole sign-off ran on this build. The partial run of section 2.3 is the
only sign-off evidence from it:

.. list-table:: Partial run on the swap-alone database against the fourth sign-off
   :header-rows: 1

   * - Figure
     - signoff_fourth (whole)
     - signoff_fifth, partial (slack, clocks, electrical)
     - Limit
   * - Setup at SS
     - -48.2 ps in func (36), -27.8 ps in bist (13)
     - +11.7 ps, met in every mode
     - 0
   * - Hold, worst mode and corner
     - +8.2 ps
     - +4.1 ps at FF, met
     - 0
   * - Electrical slew
     - 21 pins at FF, worst 328.0 ps
     - met
     - 320 ps
   * - Register clock slew at TT
     - 34.1 ps, met
     - 82.73 ps on 4 pins (before the clock split)
     - 60 ps
   * - Port registers from the mean clock
     - 17.4 ps
     - 18.9 ps, met
     - 45 ps
   * - Clock latency, skew at SS
     - 389.3 ps, 49.6 ps
     - 381.7 ps, 81.1 ps
     -

In ``signoff/pending`` the setup and electrical rows keep the fourth
sign-off's figures and say what the partial run found, and a clock slew row
holds the partial run's four pins, until a whole sign-off of the flow of
commit 62d5da8 judges them.

4. Picture
----------

``runs/signoff_fifth.png`` is the final database of the partial run (the
swap alone on this build's router database, without the clock split), drawn
by ``scripts/layout_dump.tcl`` and ``scripts/layout_picture.py``: macros
hatched, the keep-out in the northeast corner, cells coloured by unit and
the context lanes in red (0 and 1) and blue (2 and 3).
