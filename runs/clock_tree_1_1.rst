.. ============================================================================
.. clock_tree_1_1.rst: clock tree of release 1.1, before and after
.. ============================================================================

Clock Tree of Release 1.1
=========================

1. Release 1.0
--------------

The tree of release 1.0 (run ``signoff_sixth``) was read with
``scripts/clock_report.tcl`` (``make clock-report``) on the final database
of the release build and its sign-off's extracted parasitics and workload
activity. Its figures agree with the sign-off's: a mean register latency of
385.4 ps at SS (sign-off 385.36 ps), a register skew of 50.6 ps (50.63 ps),
20.7 ps between the port registers and the mean at FF (20.72 ps), a worst
register clock slew of 32.5 ps at TT (32.5 ps) and 10.221 mW in the clock
cells at TT (``clock_power_mw`` 10.2213).

The tree's cells were 756 tree buffers (403 `BUFx12`, 348 `BUFx16f` and 5
`BUFx24`, all SLVT), 69 clock gates, 52 delay buffers (21 from the tree
builder's balancing and 31 ahead of early gates), 22 macro clock buffers
and 263 dummy loads. Registers sat 9 to 12 cells below the clock pin. The
clock power at TT split as follows.

.. list-table:: Clock power of release 1.0 at TT, workload activity (mW)
   :header-rows: 1

   * - Part
     - Power
   * - Tree buffers
     - 8.795
   * - Clock gates
     - 0.051
   * - Delay buffers
     - 0.426
   * - Macro clock buffers
     - 0.767
   * - Dummy loads
     - 0.182
   * - Clock cells, the sign-off's ``clock_power_mw``
     - 10.221
   * - of which switching into the clock wire
     - 1.610
   * - Register clock pins, internal (counted by the sign-off as sequential power)
     - 11.078

The clock gates cost little, because their internal power is small and
their outputs toggle only when enabled. Nearly all of the clock power is in
the tree buffers, and a third of those served the gated subtrees and the
delay chains.

2. Design
---------

The new tree is described in the specification's clocking section (Vienne-ERE
specification, section 11.1). The gates are cloned per register cluster
before the tree is built (``flow/gate_clones.tcl``), and the tree builder
sees only the free registers, with every gate's and macro's clock pin taken
off (``flow/cts.tcl``). After the tree is built, a root buffer is placed
beside the clock pin, and every gate and macro clock buffer is hung on the
free tree net whose arrival best matches the free register mean less its
own delay, in two passes (``flow/post_cts.tcl``).

3. Attempts
-----------

Each attempt ran the tree stage on the placed database of release 1.0
(unchanged RTL, floorplan and placement) in a scratch folder, with the
tree scripts of the work tree that led to commit 986c698. The figures are
the tree hook's own, at SS with placement parasitics, unless a global
route is named.

.. list-table:: Tree attempts at the tree stage
   :header-rows: 1

   * - Attempt
     - Gates after cloning
     - Mean latency (ps)
     - Gated branches from the mean (ps)
     - Macros from the mean (ps)
     - Setup, hold at FF (ps)
     - Hold buffers
   * - 1: clusters of 24 sinks within 30 um
     - 483
     - not reached
     - not reached
     - not reached
     - stopped (script fault)
     - none
   * - 2: clusters of 28 within 45 um, gates on any tree net within 25 um
     - 338
     - 258.4
     - -15.4 to +44.2
     - -43.0 to +40.6
     - +1.0, +20.5
     - 737
   * - 3: as 2, gates only on nets that drive leaf buffers
     - 338
     - 278.0
     - -85.7 to +88.3
     - -57.3 to +90.6
     - not recorded
     - not recorded
   * - 4: gates as sinks of the one tree (``-no_insertion_delay``), moved up beside their leaf buffers
     - 338
     - 276.3
     - -57.5 to +106.2
     - -63.8 to +42.0
     - hold repair at -119.4 ps and not converging, stopped
     - not finished
   * - 5: as 2, macros hung after the far-sink split
     - 338
     - 259.8
     - -16.7 to +55.0
     - -52.9 to +9.7
     - -2.6, +20.4
     - 869
   * - A: as 5, gates reach 40 um at 0.5 ps per um
     - 338
     - 259.2
     - -16.1 to +52.1
     - -52.2 to +11.5
     - -2.0, +21.0
     - 799
   * - B: as A, clusters of 40 within 60 um
     - 243
     - 259.9
     - -10.8 to +49.4
     - -45.3 to +11.1
     - -0.8, +21.7
     - 436
   * - C: as B, gates against the free mean, a second far-sink split
     - 243
     - 258.2
     - -17.2 to +58.6
     - -51.3 to +72.2
     - -3.8, +5.8
     - 6,501

Attempt 1 cloned the gates into 483 of about 11 registers each, and its
second pass stopped because the search had not been updated after the
gates were hung, so a gate's registers showed no arrival. Attempt 3 put
every gate on the few nets that drive leaf buffers, and where gated
registers crowd out free ones those nets were far away or crowded, so its
spread doubled. Attempt 4 let the tree builder take the gates as sinks of
one tree, which sizes the tree for them, but a gate moved up beside its
leaf buffer then came early or late by up to a level, and the scan links
between such branches needed more hold repair than converged. In attempt 2
the macro clock buffers were split for slew after their taps had been
chosen, which made some macros 40 ps late, so attempt 5 hangs the macros
after the split.

Attempt C, after commit 986c698, hung the gates in the second pass against
the free registers' mean instead of the mean of all registers, and split far
sinks once more after it. The split took the macro clock buffers too, and
made some macros up to 72 ps late at SS, so hold repair at the macro inputs
(50 ps of hold each) inserted 6,501 buffers and still left only +5.8 ps at
FF against its 22 ps margin::

   Gated branch offset against the register mean at slow: -17.2 to 58.6 ps (mean 258.2 ps)
   Macro clock offset against the register mean at slow: -51.3 to 72.2 ps
   [INFO RSZ-0032] Inserted 6501 hold buffers.
   CTS fast setup WNS    218.0 ps  TNS        0.0 ps  hold WNS      5.8 ps  TNS        0.0 ps

Its changes were withdrawn, and it was stopped before the global route.

Attempts A and B were routed globally, with the repair of the global-route
stage, and compared with release 1.0 at the same stage.

.. list-table:: Global route, attempts A and B against release 1.0
   :header-rows: 1

   * - Figure
     - Release 1.0
     - A
     - B
   * - Setup WNS at SS (ps)
     - -13.4
     - +1.4
     - +10.3
   * - Hold WNS at FF (ps)
     - +14.8
     - +21.8
     - +22.0
   * - Overflow
     - 0
     - 0
     - 0
   * - Mean register latency at SS (ps), ``scripts/clock_groups.tcl``
     - 383.3
     - not read
     - 251.9
   * - Register skew at SS (ps)
     - 50.6
     - not read
     - 76.8
   * - Port registers from the mean at SS (ps)
     - -5.1 to +16.1
     - not read
     - -34.6 to +5.5
   * - Worst register or macro clock slew at SS (ps)
     - 47.5
     - not read
     - 68.7

B gives 9 ps more setup with 363 fewer hold buffers and 95 fewer gates, so
its clusters (40 sinks within 60 um) went into commit 986c698. Its global
route lines were::

   GRT slow setup WNS     10.3 ps  TNS        0.0 ps  hold WNS     38.3 ps  TNS        0.0 ps
   GRT fast setup WNS    212.7 ps  TNS        0.0 ps  hold WNS     22.0 ps  TNS        0.0 ps
   CLOCK_GROUPS slow mean register latency 251.9 ps
   CLOCK_GROUPS slow ports      1570 registers  offset   -34.6 to    5.5 ps  skew   40.0 ps  0 beyond 45 ps

The gated branches still spread by up to 60 ps. The late ones are the
completion entries' gates, 64 of them in about 25 by 50 um where few free
registers are, whose nearest tree nets are leaves that arrive a gate's
delay late. That spread costs setup and hold margin on paths between those
registers and the rest, and its cure (a branch buffer of their own for such
crowds of gates) was not tried.

4. Release 1.1
--------------

Run ``signoff_seventh`` (``make signoff`` on a clean clone of commit
986c698, run record ``signoff_seventh``) built the tree of attempt B and
ended SIGNOFF PASS. ``make clock-report`` read its final database with the
sign-off's extracted parasitics and workload activity. Its figures agree
with the sign-off's (247.1 ps of mean latency at SS, 76.5 ps of skew,
35.3 ps at the port registers, 53.3 ps of clock slew at TT, 7.303 mW). The
figures by group are listed below, each group's mean against the mean of
all registers, with release 1.0 beside them.

.. list-table:: Latency by group at SS, release 1.0 against 1.1 (ps)
   :header-rows: 1

   * - Group
     - Sinks
     - 1.0 mean
     - 1.0 from the mean
     - 1.1 gates
     - 1.1 mean
     - 1.1 from the mean
   * - All registers
     - 8,944
     - 385.4
     - -26.1 to +24.6
     - 243
     - 247.1
     - -36.5 to +40.1
   * - Free registers
     - 3,744
     - 389.5
     - -6.1 to +18.9
     - none
     - 225.1
     - -36.5 to +22.8
   * - Port registers
     - 1,570
     - 390.2
     - -6.0 to +18.9
     - mixed
     - 226.8
     - -35.3 to +22.2
   * - Macros (``rclk``)
     - 22
     - 361.8
     - -53.7 to +32.5
     - none
     - 220.4
     - -44.5 to +14.5
   * - Write stage 1
     - 512
     - 372.7
     - -24.2 to +5.8
     - 27
     - 259.0
     - -6.4 to +34.3
   * - Write stage 2
     - 512
     - 375.0
     - -26.1 to +17.4
     - 30
     - 259.7
     - -5.5 to +29.9
   * - Write stage 3
     - 512
     - 380.8
     - -24.2 to +7.7
     - 31
     - 261.5
     - -4.7 to +33.4
   * - Write stage 4
     - 909
     - 382.7
     - -22.3 to +11.3
     - 37
     - 262.2
     - -10.9 to +35.3
   * - Parser
     - 143
     - 391.5
     - +2.5 to +13.2
     - 11
     - 257.7
     - -5.7 to +28.3
   * - CRC terms
     - 128
     - 396.4
     - +9.4 to +12.3
     - 4
     - 259.3
     - +0.8 to +20.1
   * - Completion entries (32 gates)
     - 47 each
     - 368.1 to 385.7
     - group means -17.3 to +0.3
     - 64
     - 253.0 to 278.1
     - group means +5.9 to +31.0

Over all 69 gate groups the means lie -4.3 to +31.0 ps from the register
mean at SS (-21.9 to +23.6 ps in release 1.0), and -3.1 to +27.8 ps at FF.
The gated registers arrive about 38 ps after the free ones on average,
because the second pass hangs the gates against the mean of all registers,
which the first pass had already moved late, and a gate's tap is chosen
among discrete tree levels and, round the completion entries, among leaves
only. The derivation of the specification
(section 11.1) expected 240 to 270 ps for the free registers and a mean
near 250 ps. The run gave 225.1 ps for the free registers, at placement
parasitics 229.5 ps before the gates were hung, and a mean of 247.1 ps.

The tree is built from fewer cells, and none of them is a delay buffer.
Registers sit six or seven cells below the clock pin (4,032 and 4,912 of
them), against 9 to 12 in release 1.0.

.. list-table:: Clock cells, release 1.0 against 1.1
   :header-rows: 1

   * - Kind
     - 1.0
     - 1.1
   * - Tree buffers (`BUFx12`, `BUFx16f`, `BUFx24`, SLVT)
     - 756 (403, 348, 5)
     - 227 (203, 21, 3), the root buffer among them
   * - Clock gates
     - 69 (`ICGx1`)
     - 243 (70 `ICGx3`, 34 `ICGx4`, 71 `ICGx5`, 68 `ICGx8DC`, SLVT)
   * - Delay buffers
     - 52
     - 0
   * - Macro clock buffers
     - 22
     - 22
   * - Dummy loads
     - 263
     - 16
   * - Clock nets, routed clock wire
     - 900, 26,556 um
     - 493, 22,330 um

The clock power at TT with the workload activity splits as listed below.
The gates now drive the registers directly, so their own power rose from
0.05 to 1.96 mW, while the tree buffers' fell from 8.80 to 4.54 mW.

.. list-table:: Clock power at TT, release 1.0 against 1.1 (mW)
   :header-rows: 1

   * - Part
     - 1.0
     - 1.1
   * - Tree buffers
     - 8.795
     - 4.539
   * - Clock gates
     - 0.051
     - 1.957
   * - Delay buffers
     - 0.426
     - 0.000
   * - Macro clock buffers
     - 0.767
     - 0.768
   * - Dummy loads
     - 0.182
     - 0.039
   * - Clock cells (``clock_power_mw``)
     - 10.221
     - 7.303
   * - of which switching into the clock wire
     - 1.610
     - 1.438
   * - Register clock pins, internal (sequential power in the sign-off)
     - 11.078
     - 11.162

The enables of the cloned gates are timed as the gates' clock-gating
setup checks at SS. The worst is +28.8 ps at
``u_write.g_stage[1].u_gate.u_cell_clone_24/ENA``, whose enable reaches 27
gates through 9 buffers. The other write stages' enables keep +163.5 to
+240.6 ps. No ENA pin is untimed.

5. Not checked
--------------

A branch buffer of their own for the completion entries' gates was not
tried. The free registers' mean as the second pass's target was tried only
together with the second far-sink split of attempt C, whose macro lateness
decided that attempt, so its own effect is not known. The chip-level
flat timing of eight instances, for which the 8 ps hold target stands, was
not run.
