.. ============================================================================
.. place_trial.rst: first placement of the trial netlist
.. ============================================================================

Placement of the Trial Netlist
==============================

1. Run
------

The full RTL at commit 7d67eba was synthesized, floorplanned and placed with
``make -f flow/flow.mk flow-place`` (eight threads). Each mode's SDC was then
read alone on the placed database at both corners (``flow-modes``), and
``scripts/check_floorplan.tcl`` held the database to the floorplan and scan
targets. ``signoff run signoff/vienne_ere.toml --early`` on ``3_place.odb``
passed lock, placement (taps), exceptions, constrained and sdc.

.. image:: place_trial.png
   :width: 420

The picture shows the macros hatched, the keep-out in the northeast corner, and
the flops coloured by unit: context (orange), write pipeline (purple),
completion staging (brown), free line (green), registers (olive), parser and
CRC (blue and cyan). Combinational cells are grey.

2. Results
----------

The tool's own lines, from the mode checks and the floorplan check::

   MODE_CHECK func  slow setup WNS    -42.1 ps  TNS      -72.3 ps  hold WNS     22.9 ps
   MODE_CHECK func  fast setup WNS    242.6 ps  TNS        0.0 ps  hold WNS    -13.2 ps
   MODE_CHECK bist  slow setup WNS    -42.1 ps  TNS      -72.3 ps  hold WNS     22.9 ps
   MODE_CHECK bist  fast setup WNS    242.6 ps  TNS        0.0 ps  hold WNS      6.0 ps
   MODE_CHECK shift slow setup WNS   6712.9 ps  TNS        0.0 ps  hold WNS     23.0 ps
   MODE_CHECK shift fast setup WNS   6833.6 ps  TNS        0.0 ps  hold WNS    -13.2 ps
   PASS utilization: 53.23% at start, target 53 +-1
   PASS chains: 16 chains of 559 to 559 flops (0.0%), 0 scan flops outside, 0 plain flops,
   check_floorplan: every target met

The main figures are listed below.

.. list-table:: Placement of the trial netlist
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized cells
     - 44,896 (planned 48,000), 8,944 flops
   * - Synthesized area
     - 10,673.6 um2, of which 4,715.6 um2 are macros
   * - Die
     - 134.568 x 168.210 um (core 132.408 x 166.050 um)
   * - Utilization
     - 53.23 % at the end of floorplan, 54.01 % placed
   * - Placed cells
     - 52,895, 7,158.8 um2
   * - SLVT share
     - 8.3 % of cells at synthesis, 3.2 % placed
   * - Setup, func, SS
     - WNS -42.1 ps, TNS -72.3 ps (target: no worse than -45 ps)
   * - Hold, func, FF
     - WNS -13.2 ps before any hold repair
   * - Scan
     - 16 chains of 559 flops
   * - Run time
     - synthesis 176 s, floorplan 161 s, placement 1,036 s

3. Diagnosis
------------

Setup at SS is within the 45 ps allowed before the clock tree. The ORFS report
of the same database reads -75.8 ps, because the flow's SDC leaves ``scan_en``
free and times its 500 ps input budget into the clock gates' test pins; the
``func`` SDC holds ``scan_en`` at 0 and those paths are not functional.

The context flops spread south of the array, because the live-value table (64
entries) and the lane registers are shared by all four channels, and the
write-stage beat pipeline is split between the west and east edges. M6 across
the array was measured in a scratch global route of the previous revision,
stopped after three congestion iterations with the clock still unbuffered:
349, 1,008 and 451 M6 guides crossed cut lines at 25 %, 50 % and 75 % of the
array's width, against 1,855 tracks over its height, with an overflow of 4,081
(3,126 on M4). Congestion is judged again after the clock tree, in the routed
run.

4. Not checked
--------------

Hold is not repaired at this stage. Unconstrained endpoints in ``bist`` (16
registers behind a clock gate held open by the BIST select) and ``shift`` are
counted and not failed, because OpenSTA passes no edge through a clock gate
whose enable is held at 1. The sign-off command does not time them in those
modes either. Its ``constrained`` check accepts them because ``func`` times
their D pins, so the ``BIST_CYCLES`` increment, which only ``bist`` enables,
was timed in no mode up to release 1.3 (run record release_1_4).
