.. ============================================================================
.. signoff_seventh.rst: make signoff of the rebuilt clock tree
.. ============================================================================

Seventh Sign-off Run: Rebuilt Clock Tree
========================================

1. Run
------

``make signoff`` ran in an empty ``build`` folder of a clean clone of
commit 986c698, seven threads a stage and fourteen in the detailed router,
on the machine of run ``signoff_sixth``. RTL, floorplan, pins and grid are
those of release 1.0, and only the tree, the hold margins and the
post-route targets changed (clock-tree record of release 1.1). The stage
times were::

   synth 101 s, floorplan 80 s, place 450 s, cts 231 s, grt 557 s
   route 1866 s, eco 1127 s, final 222 s

The synthesis, floorplan and placement hashes differ from run
``signoff_sixth``'s only because the hold margin moved from
``flow/config.mk`` to ``flow/backend.mk``. The tree and global-route stages
repeated tree attempt B of the clock-tree record figure for figure.

2. Tree stage
-------------

The hook's lines at SS with placement parasitics::

   Gate clones: 69 gates, 46 of them cloned into 174 clones of ICGx3_ASAP7_75t_SL, at most 36 sinks a gate
   Gated branches: 243 gates hung on the free tree, free register mean 229.5 ps at slow
   Clock drivers: 375 size steps against a sink slew of 60 ps at the slow corner, 2 drivers still over it (worst 60.1 ps)
   Clock split: 3 buffers given 6 new buffers
   Gated branch offset against the register mean at slow: -10.8 to 49.4 ps (mean 259.9 ps)
   Macro clock offset against the register mean at slow: -45.3 to 11.1 ps
   [INFO RSZ-0032] Inserted 436 hold buffers.
   CTS slow setup WNS     -0.8 ps  TNS       -0.8 ps  hold WNS     38.5 ps  TNS        0.0 ps
   CTS fast setup WNS    221.8 ps  TNS        0.0 ps  hold WNS     21.7 ps  TNS        0.0 ps

Release 1.0 gave 396.9 ps of mean arrival, -1.1 ps of setup and +14.2 ps
of hold at this stage, with 298 hold buffers at a margin of 15 ps.

3. Global and detailed route
----------------------------

The global route had no overflow (M2 43.3%, M3 49.0%, M4 27.7%, M5 25.2%,
M6 34.1%, M7 14.6%)::

   GRT slow setup WNS     10.3 ps  TNS        0.0 ps  hold WNS     38.3 ps  TNS        0.0 ps
   GRT fast setup WNS    212.7 ps  TNS        0.0 ps  hold WNS     22.0 ps  TNS        0.0 ps

The detailed router converged after 12 iterations in 31 minutes (57 in
run ``signoff_sixth``)::

   18701, 3801, 3004, 309, 87, 20, 16, 16, 1, 1, 1, 0

Wire 562,728 um and 657,184 vias, against 563,163 um and 672,771 vias in
release 1.0.

4. Post-route stage
-------------------

With the router's wires extracted, setup read -89.0 ps at SS (-61.4 ps in
release 1.0) and hold +9.7 ps at FF, and one leaf net of the completion
area gave a register 94.3 ps of clock slew at SS. The fix step split the
two leaves over 60 ps (3 buffers), repaired hold to 10 ps at both corners
(11 cells) and routed the 27 changed nets. The threshold-voltage swap took
setup to its 16 ps target with 669 cells::

   ECO vt: 669 cells swapped, worst setup endpoint 16.9 ps, threshold voltages R 38546 L 21003 SL 2477
   ECO after   slow setup WNS     16.9 ps  TNS        0.0 ps  hold WNS     33.3 ps  TNS        0.0 ps
   ECO after   fast setup WNS    218.4 ps  TNS        0.0 ps  hold WNS     14.4 ps  TNS        0.0 ps
   ECO after   worst register clock slew 63.6 ps, cell area 12921.9 um2, 62048 instances

5. Sign-off
-----------

The whole ``signoff run`` on the final database, and the project's own
scripts after it, gave::

   SIGNOFF PASS vienne_ere: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   reset_sim: 0 failure(s)
   scan_shift: 0 failure(s)

The floorplan and scan check passed every item (outline, 53.20% at the
start, keep-out, pins, macros, rows, 16 chains of 559 flops, SLVT 4.3%,
signal layers). The clone's lock check had no locked copy beside it, so it
had nothing to judge. Every goal of release 1.1 passed. The main figures
are listed below against release 1.0 (run ``signoff_sixth``).

.. list-table:: Sign-off figures, release 1.0 against run signoff_seventh
   :header-rows: 1

   * - Figure
     - 1.0
     - signoff_seventh
   * - Mean register latency, SS / TT / FF (ps)
     - 385.4 / 285.3 / 232.4
     - 247.1 / 189.8 / 159.5
   * - Register skew at SS (ps)
     - 50.6
     - 76.5
   * - Port registers from the mean (ps)
     - 20.7
     - 35.3 at SS (``lw_data[179]``, early)
   * - Register clock slew at TT (ps)
     - 32.5
     - 53.3
   * - Setup at SS, func and bist (ps)
     - +13.0
     - +16.9
   * - Hold, every mode, at FF / TT / SS (ps)
     - +3.7 / +14.8 / +23.6
     - +14.4 / +25.7 / +33.3
   * - Clock power at TT (mW)
     - 10.22
     - 7.30
   * - Workload power at TT (mW)
     - 205.19
     - 202.10
   * - Leakage at TT (mW)
     - 2.94
     - 2.91
   * - Static drop (worst rail)
     - 2.68% VSS
     - 1.93% VDD
   * - Placed cells, cell area
     - 58,097, 8,194.8 um2
     - 57,059, 8,061.5 um2
   * - Worst electrical slew, SS (ps)
     - 297.5
     - 317.6

Hold at FF is the same in every mode. The worst VSS drop of release 1.0
(18.8 mV at a buffer, ``place9963``) is gone, and both rails now peak at
13.5 mV at macros, as release 1.0's VDD did. The cause of the change was not
analysed. The power figures rest on the typical-only macro views and are
estimates.

6. Not checked
--------------

The chip-level flat timing of eight instances was not run, so the 8 ps
hold margin that it needs is a target of this block, not a measured
figure. The DRC deck ran on 48 of the die's 238 windows, as in every run.
