.. ============================================================================
.. spare_plan.rst: spare-cell islands of release 1.2
.. ============================================================================

Spare-Cell Islands of Release 1.2
=================================

1. Plan
-------

Release 1.2 adds islands of spare cells to the base layers of release 1.1
(Vienne-ERE specification, section 14). Each island is one row of 16 fixed
cells: two `NAND2x1`, one `NOR2x1`, one `AOI22x1`, two `AO22x1`, one
`XOR2x2`, two `INVx2`, a `BUFx2`, a `BUFx4f`, two `HB1xp67` and a
`SDFHx1`, all LVT but the RVT delay cells, with a tie-high and a tie-low
cell of its own. `flow/spares.tcl` places them after the first global
placement and before the chains are stitched, so that the spare flops join
the 16 chains.

2. Density trial on the release 1.1 placement
---------------------------------------------

The script was first run alone on the first global placement of release
1.1, which has the same cells, to size the islands. With clusters of 1,000
cells in the write stage, context unit, completion queue and register block
and 2,000 elsewhere, within 80 um, it placed 73 islands (56 at cluster
centres, 17 for reach, 124.5 um2). The plan's review found that this gave
the four units fewer islands per cell than the rest (one per 919 cells
against one per 618), because the span limit cut the scattered logic into
small clusters (design review, finding R3). Clusters of 500 and 4,000
cells within 120 um gave the lines below on the same placement::

   Spare clusters: dense units, 31259 cells in 64 clusters, 488 cells an island
   Spare clusters: other units, 13597 cells in 11 clusters, 1236 cells an island
   Spare reach: round 1, 163 row points uncovered, 13 islands added
   Spare islands: 88 (75 at cluster centres, 13 for reach), 1408 cells, 150.1 um2

3. Islands of the base run
--------------------------

In run ``signoff_eighth`` (``make signoff`` on a clean clone of commit
89e23c2) the placement stage gave::

   Spare clusters: dense units, 31259 cells in 64 clusters, 488 cells an island
   Spare clusters: other units, 13613 cells in 11 clusters, 1238 cells an island
   Spare reach: round 1, 165 row points uncovered, 14 islands added
   Spare islands: 89 (75 at cluster centres, 14 for reach), 1424 cells, 151.8 um2
   Scan stitching: 9033 flops in 16 chains of 564 to 565

The 16 more cells on the other side come from the tie cells of the 16
`scan_out` ports, which the stitching removes after the islands are placed.
The timing-driven global placement removed 3,254 buffers, as in release
1.1, and left every spare in place.

4. Spare check
--------------

`scripts/spare_check.tcl` (``make spare-check``) reads a database and checks
the islands' contents, the reach from every functional cell to the nearest
complete island, the tie-off of every spare gate, the connections of every
spare flop and the placement of every spare. On the placed database of the
base run it gave::

   PASS masters: 12 of 12 island masters in the libraries
   PASS islands: 89 complete of 89 found
   PASS reach: worst 20.68 um (input1572, island 32), 0 of 48119 cells beyond 30 um, mean 5.15 um
   PASS gate_inputs: 0 inputs of 1157 spare gates not on a tie net
   PASS gate_outputs: 0 of 1157 spare gate outputs loaded
   PASS tie_nets: 0 faults on 178 tie nets of 89 islands
   PASS flop_d: 0 of 89 spare flops with D not on a tie net
   PASS flop_se: 0 of 89 spare flops with SE not on scan_en
   PASS flop_clk: 0 of 89 spare flops with CLK not on the free clock tree
   PASS flop_si: 0 of 89 spare flops with SI not on a scan link
   PASS flop_qn: 0 of 89 spare flops with QN not on its scan link alone
   PASS placement: 0 of 1424 spare cells not placed FIRM
   PASS macros: 0 spare cells within 1.08 um of 22 macros
   PASS keepout: 0 spare cells on 1 placement blockages

The failing case (``make spare-check-bad``) removes island 42 and leaves
one input of a spare `AOI22` floating. Island 42 was chosen by removing
each island in turn from the placed database: it is the only one whose
loss leaves cells beyond 30 um (32.6 um), since it alone serves the west
edge above the CRC units. The check fails on exactly those two rules::

   edit remove spare_42_*: 16 changed
   edit disconnect spare_30_aoi22_0 B1: 1 changed
   FAIL reach: worst 32.56 um (_74778__27, island 43), 9 of 48119 cells beyond 30 um, mean 5.36 um
   FAIL gate_inputs: 1 inputs of 1144 spare gates not on a tie net (spare_30_aoi22_0/B1)
   spare_check rejects the bad case as expected

On the final database of the run, which ``make signoff`` checks, every
rule passed again, with the repair and clock cells that the later stages
added among the cells measured::

   PASS islands: 89 complete of 89 found
   PASS reach: worst 20.79 um (hold15147, island 32), 0 of 57642 cells beyond 30 um, mean 5.19 um
   SPARES area 151.8 um2 of spare cells, 1.84% of 8266.3 um2 of standard cells

The spares raised the placed cell area from 8,061.5 um2 (release 1.1) to
8,266.3 um2, of which 151.8 um2 are the islands, and the sign-off's
utilization from 58.8% to 59.7%.

CI runs both on its placed database. The bad case names the island by its
number, so a change to the placement that renumbers the islands must
choose it again.

5. Not checked
--------------

The spare check traces the scan links through buffers, not the chain
order, which the scan shift simulation covers. It does not time the
spares. An island removed from the chains' middle also breaks a chain,
which only the shift simulation would show.
