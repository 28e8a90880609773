========================
Vienne-ERE Design Review
========================

The plan was reviewed before design work, with only the requirements and
the plan as input. Each finding below comes with a case that makes the plan
fail, and the plan was changed to remove it. Findings R1 to R9 are serious
and m1 to m7 minor. Cases C1 to C4 were found when the revised plan went
through the same review. Bench runs are named by their plusargs, and flow
runs by the check or run record that shows them. The table marks which flow
runs exist and which have not been run yet.

1. Findings on the first plan
=============================

The findings on the first plan are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Cells of sixteen one-chunk packets at full load post four records per
       beat into staging that drains two per cycle. Credits that counted only
       the 256 queue entries let staging overflow, or would have needed
       about 150 staging entries.
     - serious
     - Staging of 32 entries, reserved in the credit rule for every credited
       or in-flight beat. Full rate is promised only for at most one
       completion per beat. The reserve was corrected again by C4.
     - `test=credits_completion`
   * - R2
     - The initialization sweep needed free-line pointers while free-line
       credits waited for the sweep, so it never finished. A register read
       and a `cq_credit` pulse in the first cycle after reset were lost.
     - serious
     - Only fabric credits wait for the sweep. The register, free-line and
       `cq_credit` ports work from the first cycle after reset, with that
       cycle's transfer held until the internal reset ends. Enable and BIST
       start are refused until the sweep is done.
     - `test=reset`, `test=registers`
   * - R3
     - After BIST the FIFOs held march data. Left at 32 entries they gave
       line 0 to every context, and emptied without new credits they starved
       the sweep.
     - serious
     - BIST runs only while disabled, idle and drained. The FIFOs are then
       emptied, 32 credits per lane are returned as after reset and the
       sweep runs again. The buffer manager initializes its pool with the
       engine. The credit restart was corrected by C3.
     - `test=bist`, `test=bist_fault`
   * - R4
     - An enable written during BIST, or beats sent on credits granted
       before it, reached macros owned by the collars. March data became
       line pointers and false failures were logged.
     - serious
     - BIST clears `init_done` and holds fabric credits off, and enable is
       refused until the sweep ends. Beats on older credits are discarded,
       counted and their credits retired, also after BIST ends.
     - `test=bist`, `test=registers`
   * - R5
     - Four contexts hold open packets, and one beat then brings four
       one-chunk first-and-last fragments on them. That needs eight records
       against four reserved.
     - serious
     - A piece posts at most one record. A first-and-last fragment on an
       open context posts the old packet as truncated and is itself dropped
       and counted.
     - `test=errors`
   * - R6
     - A packet reaching 16,384 bytes wrapped the 14-bit count to zero,
       looked closed, and lost its last fragment and lines. A single sticky
       error bit could not carry three error classes.
     - serious
     - The open flag and the CRC, length and sequence flags live in the flop
       table beside the live-value table and are bypassed with the context
       word. The count saturates at 16,383 and sets the length flag.
     - `test=errors`, `test=same_context`
   * - R7
     - M6 is the only horizontal layer over the array. The beat, the far
       copies' read data, the far lanes' S3 and S4 state and the lane
       descriptors made about 1,840 crossing nets against about 1,580
       tracks.
     - serious
     - Array columns are organized by read port, so reads stay in their
       channel. Only the beat and the four S3 results (about 300 nets)
       cross, and part of the beat may pass south of the array.
     - global route without an M6 reserve ends with no overflow, but
       1,263 of 1,855 M6 tracks are used at mid-array, mostly by the lanes'
       logic, and clock nets detour round it (run records in runs/); the
       routed design keeps 2,400 router violations, so still open
   * - R8
     - The grid pitch was derived from the 35 mW of the macros alone.
       About 25 mW of cells brings the static drop to about 5%.
     - serious
     - The grid is derived for 60 mW (about 3 W/mm2) and checked again at
       the workload's activity. Extra metal goes on M7 to M9, none on M6
       over the array.
     - `signoff ir` on the routed design at the workload's 204.8 mW
       (168.4 mW of macros): 8.07 % on VDD and 7.87 % on VSS at the
       free-line FIFOs (run record in runs/), so still open
   * - R9
     - `rst_n` reached the D input of every flop, so all 6,700 flops were
       port registers held to 45 ps of the mean clock, and the reset had
       about 290 ps to reach them.
     - serious
     - `rst_n` is captured in one register beside its pin and distributed
       with a full cycle through registered fanout.
     - reset paths on the placed trial (run record in runs/): `rst_n`
       reaches one register, the fanout has 93 ps of slack at SS;
       `signoff clocks port_skew` not run yet
   * - m1
     - A clock-gated register sees a synchronous reset only while its gate
       is open.
     - minor
     - Every clock-gate enable includes reset.
     - `test=reset`
   * - m2
     - A fabric that restarts its sequence after reset or BIST has the
       first packet of every context flagged.
     - minor
     - A first fragment on a closed context sets the expected sequence
       without a check.
     - every run, because the bench starts each context at a random
       sequence, and `test=reset`, `test=bist`
   * - m3
     - A length error marked the open packet of a context taken from a
       header already known to be corrupt.
     - minor
     - The error is counted, no context is marked and the rest of the cell
       is discarded.
     - `test=errors`
   * - m4
     - An outline sized from the netlist before scan starts placement
       about 2.5 points above 53%.
     - minor
     - The outline is sized with every flop counted as its scan cell.
     - placement run of the trial netlist in runs/ (exists)
   * - m5
     - The completion port sends one record per cycle, so traffic of very
       small packets cannot run at one beat per cycle.
     - minor
     - The throughput goal is stated for packets of 64 bytes or more.
     - `test=workload`
   * - m6
     - The array's east column ended 11 um from the keep-out, and the FIFO
       row left a 3.7 um strip above the array.
     - minor
     - The array moves west where needed and the FIFOs abut its halo, so no
       row under 14 um is left beside a macro.
     - placement run of the trial netlist in runs/ (exists)
   * - m7
     - `ere_write` was given a data alignment step although `lw_data`
       carries one copy of the beat.
     - minor
     - The alignment was removed.
     - none needed

2. Cases on the revised plan
============================

The cases found on the revised plan are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - A discarded cell takes with it the last fragment of one packet and
       the first fragment of the next on the same context. With 4-bit
       sequence numbers restarting in every packet, the next surviving
       fragment can carry the expected number, and two packets are joined
       with no flag.
     - serious
     - Header bit 20 becomes sequence bit 4, and the fabric numbers the
       fragments of each context continuously across packets, modulo 32.
       A cell holds at most 16 fragments, so any loss shows as a sequence
       error or a truncation.
     - `test=errors`
   * - C2
     - A lane pops its fresh pointer before the update stage decides to
       drop the piece. The dropped piece neither writes the line nor gives
       the pointer back, so every drop loses one line for good.
     - serious
     - A dropped or unwritten piece consumes no line. Its pointer goes back
       to its lane at edge 4, straight into the fresh-pointer register when
       that loads and the return queue is empty, and otherwise into a
       two-entry return queue, which is used before the FIFO.
     - `test=drops`, `test=errors`
   * - C3
     - After BIST the engine granted 32 free-line credits per lane while the
       buffer manager still owed pushes on credits granted before BIST. The
       late pushes overflow the FIFOs.
     - serious
     - Each lane counts its outstanding credits. Pushes during BIST are
       discarded but answer their credits, and after BIST credits resume
       up to 32 minus those outstanding. The buffer manager keeps its
       credits through BIST and resets them only with the engine.
     - `test=bist`
   * - C4
     - The staging reserve of two entries per beat misses the first beat.
       Staging can be empty when a beat of four records arrives, so nothing
       drains in that cycle, and n such beats leave 2n + 2 entries.
     - serious
     - The credit rule requires staging + 2 (reserved + 1) + 2 <= 32.
     - `test=credits_completion`

3. Causes found in the first routed pass
========================================

The first pass went from RTL to GDS and through the whole sign-off (run
``signoff_first``). Reading its run records gave one root cause and several
missing closure stages, listed below as findings on the plan as it stood.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - Four context macros abut in each column from the free-line row to
       20 um above the south edge, so over 140 of the core's 166 um of
       height M6 is the only horizontal layer. At the back-to-back middle
       columns it carried 1,263 of 1,855 tracks, mostly the lanes' own logic
       placed on both sides of the array. Clock nets detoured round it, which
       gave 119 ps of port-register skew, 224 ps of clock slew and -112 ps
       of hold, and the router's leftover violations lay in the dense logic
       beside it.
     - serious
     - The array is split round a band across the core (specification,
       section 12.2), chosen by the floorplan study at global route.
     - Floorplan study record
   * - P2
     - Flat synthesis dropped the unit and lane of every mapped gate, so
       neither a cut analysis nor a placement region could tell lanes apart.
     - serious
     - Units are synthesized as kept modules and flattened after mapping,
       and the context unit's gates that serve one lane carry the lane in
       their names.
     - Floorplan study record (owners of the crossing nets)
   * - P3
     - The clock tree had a mean latency of 425.6 ps at SS and 219.7 ps of
       skew in a 132 x 166 um block. With 5% OCV on both branches, the
       latency alone costs tens of ps between distant branches.
     - serious
     - The tree is built of SLVT buffers and reported by group (port
       registers, macros, each lane's S3 registers). The mean latency is
       still about 400 ps, so this stays open.
     - Clock tree record
   * - P4
     - No stage repaired hold, slew or capacitance on the routed database,
       and the detailed router was stopped after three iterations with
       2,685 violations.
     - serious
     - Detailed routing now runs to convergence unless told to stop. A
       scripted ECO stage on the routed database (hold at SS and FF, slew
       and capacitance, routed change) is still open.
     - Not yet covered: no route of the new floorplan has been finished
   * - P5
     - The grid was derived for 60 mW, but the sign-off computes 204.8 mW at
       the workload, 168.4 mW of it in the macros, and the drop reached
       8.07% at the lane-2 FIFO.
     - serious
     - The grid is derived again for the computed power and for the kit's
       layer and via resistances (specification, section 12.6).
     - Power grid record, `signoff` ir

4. Review of the floorplan revision
===================================

The revision of the array was reviewed against the floorplan and power
budgets, with the requirements, the plan and the first pass's run records.
The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - A band of two rows of eight columns (four face-to-face pairs with
       16.2 um channels) needs 140.3 um, or 168.3 um with the 14 um end
       rows, against a 132.4 um core. Shrunk to fit, each channel keeps
       5 um of rows for a lane's loop logic.
     - serious
     - That candidate is dropped.
     - Floorplan study record, x budgets
   * - F2
     - A third channel between the pairs widens the array from 70.2 to
       84.2 um. With the completion stack's 14 um row kept, the array's west
       halo lands 10.7 um from the core edge, which leaves 9.6 um of rows for
       515 port registers, the parser and the CRC terms.
     - serious
     - Both candidates keep two channels. Each states an x and y budget that
       includes the west logic's area.
     - Floorplan study record, budgets and placed pictures
   * - F3
     - With three streets the array leaves the same 27 um of free height as
       the first pass, about 381 M4 tracks, where the beat alone needs about
       41 um of M4 at 60%. The completion stack and the keep-out leave no
       full-width band near either edge.
     - serious
     - Candidate C splits the array round a mid-block band and moves the
       completion macros side by side into the southeast corner.
     - Floorplan study record, global-route use at every column and channel
   * - F4
     - The revision's first acceptance tests (M6 at three fixed cuts, clock
       nets within their pins' box, setup no worse than before) would pass
       the first pass's own misses.
     - serious
     - Candidates are judged at global-route parasitics after the tree and
       its repair: port skew, clock slew, macro offsets, hold at FF,
       ideal-clock setup and M6 at every column and channel.
     - Floorplan study record
   * - F5
     - At about 7.4 mW per macro, a FIFO draws about 104 uA/um2. Its M5
       straps drop about 16 mV between M6 straps 10.8 um apart, so metal on
       M8 and M9 alone cannot bring a FIFO to 3%.
     - serious
     - M5 over every macro at 1.35 um per net, M6 over the FIFO row at
       5.4 um, M7 everywhere at 5.4 um, and M8 and M9 at 7.2 um.
     - Power grid record, `signoff` ir

5. Review of the clock plan of release 1.1
==========================================

The clock plan of release 1.1 (Vienne-ERE specification, section 11.1) was
reviewed with the requirements and the specification alone, before its
first full run. The findings are listed below. Findings K3 to K5 describe
skew that the plan leaves to hold repair, and the run that covers each is
named.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - K1
     - Gated registers are expected within about 50 ps of the mean, and the
       limit for port registers is 45 ps. A gated port register, such as an
       `lw_*` register behind a write-stage gate, could miss it.
     - serious
     - No change to the plan. The gates are hung against the free
       registers' arrival, and the port registers are measured at every
       corner.
     - `signoff` clocks (port skew), `make clock-report` (ports)
   * - K2
     - The level table leaves out the gates and macro buffers hung on the
       free tree after it is built. A 40 um stub and a gate pin add 6 to
       8 fF to a branch net of 15 to 20 fF, unevenly, and slow every
       register below that net.
     - serious
     - The tree stage measures the arrivals again after each pass of
       hanging, chooses taps against the measured delays, and sizes every
       driver for its sinks' slew. Gates as sinks of the tree builder were
       tried and rejected (clock tree record of release 1.1, attempt 4).
     - Tree hook's branch offsets, `make clock-report`
   * - K3
     - Copies with no logic between a free and a gated register (S3 state
       into S4, S4 into S5) see up to about 72 ps of skew at SS with OCV,
       more than a flop's clock to output.
     - serious
     - Hold repair to 22 ps at the tree and global-route stages and to
       10 ps after routing, at SS and FF, covers such paths. Hold cells
       are counted in the run's area and power.
     - `signoff` slack (hold), run `signoff_seventh`
   * - K4
     - Scan links are stitched by location, not by clock cluster, so links
       between branches are K3's case in every mode.
     - serious
     - The same hold repair covers every SI pin in every mode. No SI pin is
       excepted.
     - `signoff` slack (hold, shift mode), `make scan-shift`
   * - K5
     - The macros' 40 ps offset is set at SS. At FF it is about 20 to 24 ps,
       and a gated launch register late by 50 ps removes it, so macro
       inputs still need delay cells. The plan names `DFFHQNx1`, which scan
       replacement removes.
     - minor
     - Delay cells from hold repair remain the plan for macro inputs
       (section 11.2). The cell name is a synthesis figure and stands as
       such.
     - `signoff` slack (hold at macro inputs)
   * - K6
     - The text named four or five branch levels while the table summed
       three or four, and the level-4 delay was one figure over a load of
       20 to 50 fF.
     - minor
     - Corrected: the free registers sit four or five buffers below the
       tree root, that is two or three `BUFx12` levels and one `BUFx16f`
       level above the leaf. The spread is stated as a range.
     - Specification, section 11.1
   * - K7
     - `bist_select` is held by case analysis in both `func` and `bist`, so
       its path to the 22 collars' selects is timed in no mode.
     - minor
     - Not part of the clock plan. The case analysis is unchanged since
       release 1.0 and carries its reason in the SDC. Whether the select
       may switch during traffic is left open.
     - Open item in the README
   * - K8
     - The clock pin lies over a context bank, so a root buffer cannot
       stand right beside it.
     - minor
     - The buffer is legalized into the nearest row, and its input net runs
       over the bank on M5, where the macros leave the layer free. The port
       driver's delay to it was 29 ps at SS on the trial placement.
     - Tree hook, clock path of attempt A

6. Review of the spare-cell plan of release 1.2
===============================================

The spare-cell plan of release 1.2 (Vienne-ERE specification, section 14)
was reviewed twice. The first review was held on the work order, before
any design work, and its findings S1 to S5 were fixed in the plan. The
second was held on the written plan and its script, with cases worked on
the first placed database that carried the islands, before the first full
run. Both sets are listed below with the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A spare clock gate with its output unconnected stops the tree stage,
       whose gate-clone and tree steps take every `ICG` cell, and would
       otherwise be cloned, moved and hung on the live tree.
     - serious
     - No spare clock gate. The clock-gate steps skip `spare` cells.
     - Tree stage lines of run `signoff_eighth` (69 gates of the RTL
       cloned into 228, no spare among them)
   * - S2
     - Spare flops behind a gate held off by a tied enable see no rising
       edge in `func` and `bist`, so their SI pins and the next flops' SI
       pins are unconstrained.
     - serious
     - Spare flops are clocked from the free register tree as free
       registers, with D tied, and stitched into the chains.
     - CI mode check and `signoff run --early` on the placed database,
       sign-off constrained
   * - S3
     - The ECO trial's configuration can include the limits but not the
       base configuration with its files, so the release goals would not
       bind the ECO, and it had no targets of its own.
     - serious
     - The five goals moved to one goals file that both configurations
       include. The trial adds its own goals (no cell added, removed,
       moved or resized) and its own slew targets, and has rows in the
       recorded figures.
     - Trial sign-off with frozen judged and the goals listed
   * - S4
     - A spare check that demands every input tied and every output
       unloaded fails every stitched scan flop, and a `MUX2` per island
       does not exist in the library.
     - serious
     - Flop rule: D tied, SI, SE and CLK on chain, `scan_en` and clock,
       QN only on its scan link. `ao22` with an `inv` serves as a
       multiplexer.
     - Own spare check, seen failing on an island removed and an input
       left floating
   * - S5
     - A trial of only a buffer and a gate pair leaves the riskiest steps
       of a functional ECO untried, and the islands held no delay cell.
     - serious
     - Trial step (c): a spare flop's D on a live net with its QN on its
       scan link only, and any hold miss repaired with a spare `HB1xp67`,
       which every island holds.
     - Trial sign-off with the spare flop's paths in its record
   * - R1
     - The metal-only steps of section 14.4 stop at their first command:
       disconnecting `spare_0_nand2_0/A` gives ODB-0370 (dont_touch
       instance), and moving the spare flop's D off its tie gives ODB-0372
       (dont_touch net `spare_0_lo`).
     - serious
     - The ECO releases exactly the spare that it uses and the tie nets
       it touches, rewires them, and holds them dont_touch again before
       routing (section 14.4).
     - ECO trial stage
   * - R2
     - Section 14.4 had a spare register take D from the live net and
       drive its loads from QN. For an RTL register with a synchronous
       reset that gives the inverted value and no reset, which
       equivalence and the reset simulation would reject.
     - minor
     - Section 14.4 builds such a register as a `nand2` of the inverted
       next state and the active-low reset into D, or an `inv` into D
       where there is no reset.
     - The first functional change on this base
   * - R3
     - The plan claimed twice the island density in the four named units,
       but with clusters of 1,000 and 2,000 cells and an 80 um span, they
       got one island per 919 cells against one per 618 elsewhere.
     - minor
     - Clusters of at most 500 cells in the four units and 4,000
       elsewhere, within 120 um: one island per 488 cells against one
       per 1,236 at cluster centres, plus the islands for reach.
     - `Spare clusters` lines of the placement log
   * - R4
     - Delay and slew figures of section 14.1 were short of the library's:
       117 ps of slew at 9 fF for `NAND2x1` and `AOI22x1`, 74 ps for
       `AO22x1`, RVT 23 to 31% slower, and the delay cell's figure was
       given only at SS, where hold is not judged.
     - minor
     - Figures corrected, and the delay cell's 40 to 55 ps at FF added.
     - Specification, section 14.1
   * - R5
     - The tie-off text claimed that one new input leaves every output
       still, which is false for `xor2` and the one-input kinds, and the
       table gave OR as a `nand2` with an inverter, which needs two.
     - minor
     - The claim is limited to `nand2`, `nor2`, `aoi22` and `ao22`, and
       OR is given as `nor2` with an inverter.
     - Specification, sections 14.1 and 14.3
   * - R6
     - No island holds a clock gate, so the three `spare` guards in the
       clock-gate steps never match.
     - minor
     - Kept: the work order has the clock-gate steps skip `spare` cells,
       so that a gate added to the islands later is never cloned or hung
       on the tree.
     - None needed
   * - R7
     - The 5 um between the planned 25 um and the 30 um reach was said to
       cover the cells' later moves, but the islands are fixed and the
       rows are covered. The row sampling and the island's half length
       take about 5.2 um of it instead.
     - minor
     - Section 14.2 says so. The reach is measured on every placed cell
       by the own spare check, which read 23.1 um at worst on the first
       placed database.
     - Own spare check on the placed and final databases


7. Review of the functional ECO plan of release 1.3
===================================================

The plan of release 1.3 (the `ERROR_SEEN` register in metal through the
spares of the 1.2 base, Vienne-ERE specification, section 14.5) was reviewed
twice: first on the work order, before any design work, with findings E1 to
E5 fixed in the plan, and then on the written plan, the patch, the ECO
script and its sign-off configuration, with cases worked on the base's
final netlist and database before the first full ECO run (findings R13-1 to
R13-5). Both sets are listed below with the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 33 8 33 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A spare register with synchronous reset built as a `nand2` of the
       inverted next state and the active-low reset inverts the flag, so a
       flag with no event reads 1 after the first edge and then toggles. A
       reset from `rst_n` would break the rule that the raw reset reaches
       only its capture register.
     - serious
     - D = NAND(next, not reset), loads on QN, and the specification's
       section 14.4 is corrected. The flags reset from `register_reset`
       (live nets `reset_low` and `reset_high`, checked by function).
     - `rtl` and `equiv` of the ECO, the patched bench on the ECO netlist
       (`gatesim`), `make eco-nets`
   * - E2
     - The common file set `design`, which an including file can't
       override, so `rtl` would compare the ECO with the base RTL and the
       bench would never read 0x068.
     - serious
     - `design` is in each configuration. make writes the patched copy's
       own design file (`scripts/design_copy.py`).
     - ECO sign-off with `design`, `bench`, `rtl` and `equiv` judged on the
       patched copy
   * - E3
     - The reset simulation read the root design file only and checked no
       register, so it would pass a flag without reset.
     - serious
     - `--design` names the patched copy, and every word from 0x000 to
       0x08C is read after each reset, so an unreset register reads
       unknown.
     - `make reset-sim-error-seen` and its failing case (flags without
       reset, every run fails on `reg_rdata`), both in CI
   * - E4
     - The interface document said that a read right after a write to the
       same address returns the written value, which a write-1-to-clear
       register contradicts.
     - serious
     - The row is limited to RW registers, and two rows give the outcome
       for `ERROR_SEEN` (interface document, section 11).
     - Patched bench run `error_seen`: clear then read, clear and event at
       one edge, write of 0
   * - E5
     - A second bench, coverage and mutant run in series would take CI
       from 19 to about 24 to 29 minutes.
     - minor
     - CI runs the base's bench only and the patched copy's coverage and
       mutants, since the copy holds every base module. `make signoff`
       keeps the base's coverage and mutants.
     - CI time in the release record
   * - R13-1
     - The first patch held the RTL only, so the copy ran the locked bench,
       which never reads 0x068: bench, `gatesim`, coverage and mutants
       would pass whatever the flags did.
     - serious
     - The patch carries the reference model's flags and the bench run
       `error_seen`, and the flags are checked in the random runs.
     - Patched bench, coverage and mutants in CI and in the ECO sign-off
   * - R13-2
     - The worst endpoint, `scan_in[15]` into the first flop of chain 15,
       has 131 ps of setup at SS before the edit, under the 150 ps guard
       of the hold repair, so it would be skipped and hold would stay at
       +8.9 ps. The guard took the delay cell's 121 ps into a 40 um net,
       where next to one pin it takes 39 to 53 ps.
     - serious
     - Each pin is timed with its delay cell in place, and the cell is
       taken out only where setup falls under 40 ps. The delay figures
       name their load (specification, section 14.5.4).
     - Hold lists before and after the ECO in its run record, `goals` of
       the ECO sign-off (hold at least 10 ps)
   * - R13-3
     - The failing case of the patched reset simulation did not exist,
       and its recipe passed with the expected list missing.
     - serious
     - The case exists (flags without reset), and both reset cases fail
       when their expected list is missing or empty.
     - `make reset-sim-error-seen-bad` and `make reset-sim-bad` in CI
   * - R13-4
     - The live-net check judged the read data registers' old D only
       without a read, not at a read of 0x01A, which the OR relies on.
     - minor
     - It also checks old D at a read of 0x01A, and fails when no vector
       reads that word.
     - `make eco-nets`
   * - R13-5
     - The specification said that a hold miss on a new path is repaired,
       but the script repairs the base's endpoints only.
     - minor
     - The specification says that new endpoints are timed after routing
       and listed with every other endpoint. Before routing they had +31
       to +75 ps of hold at FF.
     - Hold list after the ECO in its run record

The review could not show whether `equiv` matches each spare flop to its
register of the resynthesized netlist, whose stored value has the opposite
polarity. In the first full ECO run (run record ``error_seen_eco``) `equiv`
against that netlist left 122 next states of the CRC's XOR terms undecided,
since the resynthesis mapped those XOR trees otherwise than the base's
synthesis, which the ECO keeps. From release run ``signoff_tenth`` on, the
reference is the base's synthesis netlist with the plan applied
(specification, section 14.5.5), in which each flag is a register under its
spare flop's name and of the same polarity.
