.. ============================================================================
.. runs.rst: table of flow runs
.. ============================================================================

Vienne-ERE Runs
===============

Each row is one run of the flow on the commit named. Setup figures are at the
slow corner (SS, 0.63 V, 100 C) and hold figures at the fast corner, in the
``func`` mode, from each mode's own SDC. Placement figures use ideal clocks and
placement parasitics, and every figure rests on the typical-only macro views,
so all of them are estimates until sign-off extraction.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - place_trial
     - 7d67eba
     - detailed placement
     - -42.1
     - -72.3
     - -13.2
     - not routed
     - not routed
     - 7,158.8
   * - route_first
     - 60eae93
     - clock tree (flow SDC)
     - -2.6
     - -2.7
     - 12.2
     - not routed
     - not routed
     - 8,240.4
   * - route_first
     - 60eae93
     - global route, stock reserve (stopped)
     - not timed
     - not timed
     - not timed
     - 9,836 at pass 20
     - not routed
     - 8,240.4
   * - route_first
     - 60eae93
     - global route, M6 reserve 5%
     - not timed
     - not timed
     - not timed
     - 40 (GRT-0116)
     - not routed
     - 8,240.4
   * - route_first
     - 60eae93
     - detailed route, first pass (unfinished)
     - not timed
     - not timed
     - not timed
     - 40 (guides)
     - 24,972 (router)
     - 8,240.4
   * - route_first
     - 60eae93
     - detailed route, first pass (stopped in the second)
     - not timed
     - not timed
     - not timed
     - 40 (GRT-0116)
     - 24,972 router violations
     - 8,240.4
   * - route_second
     - 322f107
     - clock tree, local macro taps (flow SDC)
     - 1.5
     - 0.0
     - 11.5
     - not routed
     - not routed
     - 8,230.0 (routed)
   * - route_second
     - 322f107
     - global route, M6 reserve 0%, setup repair only
     - -0.9
     - -1.9
     - -121.3 (TNS -35,672)
     - 0
     - not routed
     - 8,230.0 (routed)
   * - signoff_first
     - 38571c2
     - detailed route (three iterations), GDS, sign-off (extracted, func)
     - -44.5
     - -924.9
     - -107.1 at FF (-111.7 at SS)
     - 0
     - 2,400 router, 48 DRC markers, 143 LVS shorts
     - 8,230.0
   * - floorplan_study, plan A
     - a57575e (study netlist)
     - clock tree, then global route (repair stopped)
     - -81.8 (tree, flow SDC)
     - -913.8
     - -49.0
     - 125 (99 on M6)
     - not routed
     - 8,820.1 (tree, no taps)
   * - floorplan_study, plan C
     - a57575e (study netlist)
     - global route with repair (flow SDC)
     - 0.9
     - 0.0
     - -84.2 (not repaired)
     - 0
     - not routed
     - 8,788.9 (no taps)
   * - route_third, regions at 0.25
     - 5bac988
     - global route (repair stopped)
     - -35.8 (tree, flow SDC)
     - -95.6
     - 12.7
     - 126 (110 on M6)
     - not routed
     - not measured
   * - route_third
     - 5bac988
     - global route with repair (flow SDC)
     - -25.4
     - -45.8
     - -47.1 (not repaired)
     - 0
     - not routed
     - 8,151.1 (no taps)
   * - signoff_second
     - 5bac988
     - detailed route (four iterations), GDS, sign-off (extracted, func)
     - -85.4
     - -2,393
     - -40.6 at FF (-27.2 at SS)
     - 0
     - 98 router, 4 DRC markers, 12 LVS shorts
     - 8,151.1
   * - signoff_third
     - 9edb165
     - clock tree with sized gates and buffers (flow SDC)
     - -1.1
     - -1.2
     - 14.2
     - not routed
     - not routed
     - not measured
   * - signoff_third
     - 9edb165
     - global route with setup and hold repair (flow SDC)
     - -57.7
     - -281.2
     - 5.1
     - 0
     - not routed
     - not measured
   * - signoff_third
     - 9edb165
     - detailed route to convergence (nine iterations), GDS, sign-off (extracted, func)
     - -69.8
     - -1,548.6
     - -11.4 at FF
     - 0
     - 0 router, 0 DRC markers, 0 LVS shorts
     - 8,256.9
   * - eco (on signoff_third)
     - d406a00
     - post-route repair, before re-routing (OpenRCX, global-route estimates on changed nets)
     - +2.6
     - 0.0
     - +15.0 at FF
     - 0
     - re-route killed (out of memory) in its second iteration
     - not measured
   * - eco (second run, on signoff_third)
     - b7f989a
     - post-route repair with only new and resized cells legalized and old guides given back (OpenRCX, global-route estimates on changed nets), before re-routing
     - +2.6
     - 0.0
     - +15.0 at FF
     - 0
     - re-route of 1,302 nets: two stops with DRT-1231; third attempt at 59 router violations after its sixth and seventh iterations when this table was written
     - not measured
   * - eco (plain full route, on signoff_third)
     - 783d522 without its resistance-aware route and repair
     - post-route repair of the second run, then a plain full route, extracted (OpenRCX)
     - -131.2
     - -2,240.4
     - -10.6 at FF
     - 0
     - 0 router violations (converged after eight iterations)
     - 13,180.2 by the stage's own count
   * - eco (full route, on signoff_third)
     - 783d522
     - post-route repair of the second run, then a resistance-aware full route with a repair at its global-route estimates, extracted (OpenRCX)
     - -48.2
     - -531.4
     - +8.1 at FF
     - 0
     - 0 router violations (converged after eight iterations)
     - 13,234.8 by the stage's own count (13,117.4 for the router's database by that count)
   * - signoff_fourth
     - 9edb165, repair stage of 783d522
     - repair stage's full route, fill, GDS, sign-off (extracted, func)
     - -48.2
     - -531.4
     - +8.2 at FF
     - 0
     - 0 router, 0 DRC markers, 0 LVS shorts
     - 8,374.3
   * - signoff_fifth
     - 003cab9
     - clock tree with sized gates and buffers (flow SDC)
     - -1.1
     - -1.2
     - 14.2
     - not routed
     - not routed
     - not measured
   * - signoff_fifth
     - 003cab9
     - resistance-aware global route with setup and hold repair, slew and capacitance to 80% (flow SDC)
     - -7.1
     - -9.8
     - 14.5
     - 0
     - not routed
     - not measured
   * - signoff_fifth
     - 003cab9
     - detailed route to convergence (22 iterations), extracted (OpenRCX, read per corner)
     - -75.2
     - -2,579.1
     - +4.1 at FF
     - 0
     - 0 router violations
     - 13,059.4 by the stage's own count
   * - eco vt trial (on signoff_fifth's router database)
     - 752a5d7
     - threshold-voltage swap alone (three rounds, 638 cells), extracted in a session of its own
     - +11.7
     - 0.0
     - +4.1 at FF
     - 0
     - no wire changed
     - 13,059.4 by the stage's own count
   * - signoff_fifth, partial (swap alone on its router database)
     - 752a5d7
     - swap alone, fill, final stage, GDS by the stock steps in a scratch folder; ``signoff run --only slack,clocks,electrical`` (extracted, func)
     - +11.7
     - 0.0
     - +4.1 at FF
     - 0
     - not judged; clock slew 82.73 ps at TT on 4 pins
     - not measured
   * - signoff_fifth
     - 62d5da8
     - post-route fix (5 clock buffers, 9 nets to route): route in its second iteration (552 violations after the first) when the build folder was lost with its machine
     - not measured
     - not measured
     - not measured
     - 0
     - not finished
     - not measured
   * - signoff_sixth
     - 6eda71e
     - clock tree with the far-sink split (8 buffers), placement parasitics
     - -1.1
     - -1.2
     - +14.2 at FF
     - not routed
     - not routed
     - not measured
   * - signoff_sixth
     - 6eda71e
     - global route, resistance-aware, with repair
     - -13.4
     - -13.4
     - +14.8 at FF
     - 0
     - not routed
     - not measured
   * - signoff_sixth
     - 6eda71e
     - detailed route to convergence (13 iterations), extracted (OpenRCX, read per corner)
     - -61.4
     - -2,552.8
     - +3.7 at FF
     - 0
     - 0 router violations
     - 13,055.3 by the stage's own count
   * - signoff_sixth
     - 4ded924
     - post-route stage: nothing to fix, threshold-voltage swap (697 cells), extracted
     - +13.0
     - 0.0
     - +3.7 at FF
     - 0
     - 0 router violations
     - 13,055.3 by the stage's own count
   * - signoff_sixth
     - e19f9a1
     - whole ``signoff run``: SIGNOFF PASS in func, bist and shift at SS, TT and FF
     - +13.0
     - 0.0
     - +3.7 at FF
     - 0
     - 0 (DRC clean, LVS clean)
     - 8,194.8 (placement check)
   * - release (1.0)
     - f0b55f7
     - ``make signoff`` from a fresh clone, then ``signoff run --release``: SIGNOFF PASS in both, every stage identical to signoff_sixth
     - +13.0
     - 0.0
     - +3.7 at FF
     - 0
     - 0 (DRC clean, LVS clean)
     - 8,194.8 (placement check)
   * - tree attempt 1 (clock_tree_1_1)
     - work tree before 986c698
     - clock tree: gates cloned into 483 (24 within 30 um), stopped in the tree hook (script fault)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
   * - tree attempt 2 (clock_tree_1_1)
     - work tree before 986c698
     - clock tree: gates cloned (28 within 45 um) and hung on the free tree, placement parasitics
     - +1.0
     - 0.0
     - +20.5 at FF
     - not routed
     - not routed
     - not measured
   * - tree attempt 3 (clock_tree_1_1)
     - work tree before 986c698
     - clock tree report only: gates on branch nets alone, gated branches -85.7 to +88.3 ps
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not measured
   * - tree attempt 4 (clock_tree_1_1)
     - work tree before 986c698
     - clock tree, gates as sinks of one tree: hold repair at -119.4 ps not converging (stopped)
     - not recorded
     - not recorded
     - -119.4 at FF
     - not routed
     - not routed
     - not measured
   * - tree attempt 5 (clock_tree_1_1)
     - work tree before 986c698
     - clock tree, macros hung after the far-sink split
     - -2.6
     - -3.8
     - +20.4 at FF
     - not routed
     - not routed
     - not measured
   * - tree attempt A (clock_tree_1_1)
     - work tree before 986c698
     - global route with repair, clusters of 28 within 45 um
     - +1.4
     - 0.0
     - +21.8 at FF
     - 0
     - not routed
     - not measured
   * - tree attempt B (clock_tree_1_1)
     - 986c698
     - global route with repair, clusters of 40 within 60 um
     - +10.3
     - 0.0
     - +22.0 at FF
     - 0
     - not routed
     - not measured
   * - tree attempt C (clock_tree_1_1)
     - work tree after 986c698
     - clock tree, gates against the free mean and a second far-sink split: 6,501 hold buffers (withdrawn)
     - -3.8
     - -4.2
     - +5.8 at FF
     - not routed
     - not routed
     - not measured
   * - signoff_seventh
     - 986c698
     - global route, resistance-aware, with repair (tree of attempt B)
     - +10.3
     - 0.0
     - +22.0 at FF
     - 0
     - not routed
     - not measured
   * - signoff_seventh
     - 986c698
     - detailed route to convergence (12 iterations), extracted
     - -89.0
     - -2,967.7
     - +9.7 at FF
     - 0
     - 0 router violations
     - 12,920.1 by the stage's own count
   * - signoff_seventh
     - 986c698
     - post-route stage: 2 leaves split, hold to 10 ps (11 cells), threshold-voltage swap (669 cells), extracted
     - +16.9
     - 0.0
     - +14.4 at FF
     - 0
     - 0 router violations
     - 12,921.9 by the stage's own count
   * - signoff_seventh
     - 986c698
     - ``make signoff`` from a clean clone: SIGNOFF PASS in func, bist and shift at SS, TT and FF, own scripts pass
     - +16.9
     - 0.0
     - +14.4 at FF
     - 0
     - 0 (DRC clean, LVS clean)
     - 8,061.5 (placement check)
   * - release (1.1)
     - 5a19bba
     - ``make signoff`` from a fresh clone, then ``signoff run --release``: SIGNOFF PASS in both, every stage identical to signoff_seventh
     - +16.9
     - 0.0
     - +14.4 at FF
     - 0
     - 0 (DRC clean, LVS clean)
     - 8,061.5 (placement check)
   * - spare trial (spare_plan)
     - work tree after c74dbf3
     - global route, 73 islands, platform layer RC, with repair
     - +10.5
     - 0.0
     - +22.0 at FF
     - 0
     - not routed
     - not measured
   * - signoff_eighth
     - 89e23c2
     - global route, 89 islands, fitted layer capacitance, with repair
     - -46.3
     - -120.9
     - +22.0 at FF
     - 0
     - not routed
     - not measured
   * - signoff_eighth
     - 89e23c2
     - detailed route to convergence (23 iterations), extracted
     - -33.5
     - -175.2
     - +12.0 at FF
     - 0
     - 0 router violations
     - 13,121.1 by the stage's own count
   * - signoff_eighth
     - 89e23c2
     - post-route stage, first pass: threshold-voltage swap (174 cells); sign-off failed port skew (48.8 ps) and record
     - +16.5
     - 0.0
     - +12.0 at FF
     - 0
     - 0 router violations
     - 8,260.6 (placement check)
   * - signoff_eighth
     - 4dee817
     - post-route stage, second pass: 2 port-register gates up a tree level, hold fixed in two rounds (33 and 23 cells), swap of 227 cells; ``make signoff``: SIGNOFF PASS after ``--record``, own scripts pass
     - +16.5
     - 0.0
     - +8.9 at FF
     - 0
     - 0 (DRC clean, LVS clean)
     - 8,266.3 (placement check)
   * - spare_eco
     - 6e7f483
     - metal-only ECO trial on a copy of the signoff_eighth base, own sign-off
     - +16.5
     - 0.0
     - +8.9 at FF
     - 0
     - 0 (SIGNOFF PASS (28 checks passed, 6 not applicable))
     - 8,266.3, no cell added, removed, moved or resized
   * - error_seen_eco
     - 02f4e4c
     - ERROR_SEEN in metal on a copy of the signoff_eighth base (26 spare gates, 4 spare flops, 28 spare delay cells for hold), own sign-off: SIGNOFF OPEN after ``--record``, equiv open on its tool row, own scripts pass
     - +16.5
     - 0.0
     - +11.3 at FF
     - 0
     - 0 (DRC clean, LVS clean)
     - 8,266.3, no cell added, removed, moved or resized
   * - signoff_tenth
     - f40848f
     - ``make -j4 signoff`` from an empty build: the 1.2 base stage by stage equal to signoff_eighth, the spare trial, and ERROR_SEEN in metal with equiv against the patched synthesis netlist; SIGNOFF PASS for all three, ``--release`` PASS for base and ECO, own scripts pass
     - +16.5
     - 0.0
     - +11.3 at FF
     - 0
     - 0 (DRC clean, LVS clean)
     - 8,266.3, no cell added, removed, moved or resized
   * - release_1_4
     - 7ccc741
     - release 1.4 repairs in metal on release 1.3's final database (10 spare gates, 2 spare flops, 4 spare delay cells for hold), base and release 1.3 rebuilt with signoff_tenth's netlists and DEFs; SIGNOFF PASS, ``--release`` PASS, own scripts and hand-off pass
     - +16.5
     - 0.0
     - +11.5 at FF
     - 0
     - 0 (DRC clean, LVS clean)
     - 8,266.3, no cell added, removed, moved or resized
