.. ============================================================================
.. signoff_sixth.rst: make signoff from an empty build folder
.. ============================================================================

Sixth Sign-off Run: Clock Split in the Tree Stage
=================================================

1. Run
------

``make signoff`` ran in an empty ``build`` folder on a new machine of the
same kind (15 cores, 47 GB), on commit 6eda71e, seven threads a stage and
fourteen in the detailed router. The build folder of run ``signoff_fifth``
was lost with its machine. The stage times were::

   synth 112 s, floorplan 74 s, place 428 s, cts 193 s, grt 602 s

What changed against run ``signoff_fifth``: the split of far register clock
sinks moved from the post-route stage into the tree stage
(``flow/post_cts.tcl``), so that the router takes the new buffers with the
rest of the design. In run ``signoff_fifth`` the post-route split of five
buffers cost a route of the changed nets whose first iteration visited every
tile (about 25 minutes) and left 552 violations, and that route had not
ended when the build was lost.

2. Tree stage
-------------

After the tree, ``flow/clock_gates.tcl`` stepped the clock drivers up their
ladders (10 steps against 60 ps at SS with placement parasitics), and five
level-two buffers of the write stage's gated subtrees stayed over it at
BUFx24, as in the earlier runs::

   clkbuf_2_3_0_u_write.g_stage[1].u_gate.gated_clk  166.8 ps
   clkbuf_2_1_0_u_write.g_stage[2].u_gate.gated_clk  158.3 ps
   clkbuf_2_3_0_u_write.g_stage[3].u_gate.gated_clk  106.6 ps
   clkbuf_2_0_0_u_write.g_stage[2].u_gate.gated_clk   69.0 ps
   clkbuf_2_0_0_u_write.g_stage[3].u_gate.gated_clk   62.9 ps

The new split (``flow/clock_split.tcl``, sinks over 45 ps at SS, clusters of
16 sinks and 20 um) found six drivers with one or two register sinks over
45 ps (the five above and ``clkbuf_2_1_0_u_write.g_stage[1]`` at 58.1 ps)
and gave them 8 BUFx12 (SLVT) buffers beside those registers. The second
sizing pass after the branch balance found no clock driver over 60 ps. The
stage's figures at SS with placement parasitics::

   Gated branches: 30 delay stages of 16.6 ps, 1 more in the trim, branch means -8.3 to 21.8 ps from the free mean
   Register tree: mean arrival 396.9 ps at slow, macro target 356.9 ps, 259 free tree nets
   Macro clock offset against the register mean at slow: -57.8 to 26.8 ps
   Macro clock offset against the register mean at fast: -40.1 to 20.5 ps
   CTS slow setup WNS     -1.1 ps  TNS       -1.2 ps  hold WNS     22.3 ps  TNS        0.0 ps
   CTS fast setup WNS    207.6 ps  TNS        0.0 ps  hold WNS     14.2 ps  TNS        0.0 ps

The first start of the stage stopped at the split, which asked for the
driver of a macro clock pin while the macros are off the tree; the split now
skips pins without a net (commit 6eda71e).

3. Global route
---------------

Resistance-aware, with slew and capacitance repaired to 80% of the library
limits, as in run ``signoff_fifth``. No overflow on any layer (use M2 43.9%,
M3 49.4%, M4 28.3%, M5 24.2%, M6 33.1%, M7 16.4%), 667,790 um of wire, 53
endpoints repaired::

   GRT slow setup WNS    -13.4 ps  TNS      -13.4 ps  hold WNS     26.3 ps  TNS        0.0 ps
   GRT fast setup WNS    194.8 ps  TNS        0.0 ps  hold WNS     14.8 ps  TNS        0.0 ps

Run ``signoff_fifth`` gave -7.1 ps and +14.5 ps at this stage.

4. Detailed route
-----------------

The router converged after 13 iterations in 57 minutes on fourteen threads
(run ``signoff_fifth``: 22 iterations, 158 minutes, on the earlier
machine)::

   18995, 4045, 2885, 211, 49, 40, 40, 7, 6, 6, 2, 2, 0

Wire 563,163 um, 672,771 vias. Where the last violations of the later
iterations lay was not read.

5. Post-route stage
-------------------

Extracted (OpenRCX, read for each corner), on the router's database::

   ECO before  slow setup WNS    -61.4 ps  TNS    -2552.8 ps  hold WNS     22.4 ps  TNS        0.0 ps
   ECO before  fast setup WNS    201.3 ps  TNS        0.0 ps  hold WNS      3.7 ps  TNS        0.0 ps
   ECO before  violations  setup 121  hold 0  slew 0  capacitance 0
   ECO before  worst register clock slew 54.8 ps, cell area 13055.3 um2, 63086 instances

The worst register clock slew is 54.8 ps at SS, against 86.0 ps in run
``signoff_fifth`` before its post-route split, so the tree stage's split
holds through routing. The fix step found nothing to change: no register
clock pin over 60 ps at SS, no net of 16 loads or more over 320 ps, no slew,
capacitance or hold miss at the limits, and no leftover router violation.
It wrote the database unchanged, and no net was routed again.

Its first start stopped in the placement check (DPL-0033): the regions step
adopted four hold buffers of the global-route stage's repair
(``hold20494`` and three more, at x = 44 to 81 um) into a lane region that
they lie outside of, and the legalizer kept them locked there. The stage now
adopts only its own new cells (commit 4ded924).

The threshold-voltage swap took two rounds (655 and 42 cells, none left
alone for hold; SLVT 2,972 of 63,086 cells)::

   ECO vt: 697 cells swapped, worst setup endpoint 13.0 ps, threshold voltages R 39024 L 21068 SL 2972
   ECO after   slow setup WNS     13.0 ps  TNS        0.0 ps  hold WNS     22.4 ps  TNS        0.0 ps
   ECO after   fast setup WNS    201.3 ps  TNS        0.0 ps  hold WNS      3.7 ps  TNS        0.0 ps
   ECO after   violations  setup 0  hold 0  slew 0  capacitance 0

Stage times: eco 397 s, final 230 s.

6. Sign-off
-----------

Before the whole run, the figures of the record were renewed on this
database (``signoff run --only slack,routing,placement,power --record``),
because the setup slack had moved from -48.2 ps (run ``signoff_fourth``) to
+13.0 ps, and the three rows of ``signoff/pending`` were removed. The whole
run then ended::

   SIGNOFF PASS vienne_ere: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The main figures against the last whole sign-off are listed below. Timing,
power and drop rest on the typical-only macro views and are estimates.

.. list-table:: Whole sign-off of signoff_sixth against signoff_fourth
   :header-rows: 1

   * - Figure
     - signoff_fourth
     - signoff_sixth
     - Limit
   * - Setup, worst mode, SS
     - -48.2 ps (func), -27.8 ps (bist)
     - +13.0 ps (func and bist)
     - 0
   * - Hold, worst mode and corner
     - +8.2 ps
     - +3.7 ps (func and shift, FF)
     - 0
   * - Electrical slew, worst pin
     - 328.0 ps at FF (21 pins over)
     - 297.5 ps at SS, 294.6 ps at FF
     - 320 ps
   * - Register clock slew at TT
     - 34.1 ps
     - 32.5 ps
     - 60 ps
   * - Port register farthest from the mean
     - 17.4 ps
     - 18.9 ps at SS, 20.7 ps at FF
     - 45 ps
   * - Mean clock arrival at SS, TT and FF
     - 389.3 ps at SS
     - 385.4, 285.3, 232.4 ps
     -
   * - Clock skew over all registers, SS
     - 49.6 ps
     - 50.6 ps
     -
   * - Router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean (0 shorts, 0 of 59,941 nets open)
     - clean
   * - Static drop, VDD and VSS
     - 2.75% (VSS)
     - 1.93% (13.5 mV), 2.68% (18.8 mV)
     - 3%
   * - Power at the workload, TT
     - 205.6 mW
     - 205.2 mW (168.4 mW of macros)
     -
   * - Wire length
     - 570,993 um
     - 563,163 um
     -

7. Own scripts
--------------

``make signoff`` ran the project's scripts on the final database after the
command. All passed: the floorplan check (outline, utilization 53.20% at
the start, keep-out, pins, macro orientations, rows, 16 chains of 559 flops
with none outside, SLVT 2,972 of 58,097 cells or 5.1%, signals on M1 to M7),
the four-state reset simulation (four starts, every rule held) and the scan
shift simulation (16 chains, 256 bits each after 559 shifts, none wrong).

``make handoff`` wrote the views and its check passed every item (clock to
output 396.2 to 660.7 ps at SS and 254.3 to 420.3 ps at FF over 844 arcs,
insertion delay late 319.6 ps at SS and 222.9 ps at FF, 1,636 pin shapes on
their edges, the keep-out obstructed on M1 to M7 and open on M8 and M9).
``make bist-netlist`` passed all 22 macros in two marches on the final
netlist. ``make pin-table`` wrote the integration notes' pin table.

8. Picture
----------

``runs/signoff_sixth.png`` is the final database, drawn by
``scripts/layout_dump.tcl`` and ``scripts/layout_picture.py``: macros
hatched, the keep-out in the northeast corner, cells coloured by unit and
the context lanes in red (0 and 1) and blue (2 and 3).
