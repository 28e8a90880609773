.. ============================================================================
.. power_grid.rst: static drop of the revised grid by level and macro
.. ============================================================================

Power Grid: Static Drop by Level and Macro
==========================================

1. Run
------

The revised grid of ``flow/pdn.tcl`` (M5 at 1.35 um per net over the macros,
M6 at 10.8 um with two extra straps over the free-line row, M7 at 5.4 um, M8
and M9 at 7.2 um) was analysed on the placed database of context array plan C
from run ``floorplan_study``. The figures come from the project's own PSM
estimate with placement parasitics, not from the sign-off. The estimate uses
the kit's sheet and via resistances, feeds each rail from its M9 block pins
and gives each macro its Liberty power plus the macro figure of the
specification. The ``signoff`` ir check on the final database is the judge. The
macro views are typical-only, so every figure here is an estimate::

   PLACED_ODB=/var/cache/vienne/study/C/flow/results/asap7/vienne_ere/base/3_place.odb \
   openroad -no_init -threads 2 -exit flow/ir_estimate.tcl

At the script's activity of 0.2 the cells draw 31.9 mW at TT and the 22
macros 168.8 mW, about 201 mW in all. Both rails stay inside the 3% limit
(21 mV) with about 6 mV to spare. The tool's own lines::

   IR_ESTIMATE macros 22, 168.8 mW
   Net              : VDD
   Total power      : 6.69e-02 W
   Worstcase IR drop: 1.50e-02 V
   Percentage drop  : 2.14 %
   Net              : VSS
   Worstcase IR drop: 1.51e-02 V
   Percentage drop  : 2.16 %

Note that the "Total power" line counts each macro's set figure in place of
its Liberty power, while the solved currents carry both.

For the breakdown by level, a driver outside the repository sourced a copy of
``flow/ir_estimate.tcl`` on the same database. After the estimate's
solve, it divided one level's sheet resistance (or resistance per cut) by
1,000, solved both rails again and restored the kit value, one level at a
time. Two such runs of six levels each took about five minutes on two
threads. The first solve of both runs matched the estimate's voltage files
byte for byte. That driver is not kept, and plan C's study database no
longer exists, so the figures of sections 2 and 3 cannot be regenerated as
quoted. ``scripts/ir_levels.tcl`` (``make ir-levels``) now does the same
work from the repository: it sources ``flow/ir_estimate.tcl``, takes each
macro group's worst drop, the M6 straps over it and the worst cells from the
estimate's voltage files, and then solves both rails again with one level at
a time near-ideal. Section 7 compares its figures on the placed database of
release 1.0 with those quoted here.

2. Drop by Macro and Cell
-------------------------

The worst drop of each macro group is listed below, from the macro pin
voltages of ``ir_VDD.csv`` and ``ir_VSS.csv``, with the number of M6 straps
per net that cross the group. Of the two extra straps per net of the
free-line row, one crosses the FIFOs and one the top of context row 3.

=====================  =========  ===================  ===================
Macros                 M6 straps  VDD worst (mV)       VSS worst (mV)
=====================  =========  ===================  ===================
Context row 0          3          10.1 (g_read[1])     9.7 (g_read[2])
Context row 1          3          9.3 (g_read[1])      9.7 (g_read[2])
Context row 2          2          13.5 (g_read[2])     13.4 (g_read[2])
Context row 3          4          9.4 (g_read[1])      8.1 (g_read[2])
Free-line FIFOs        3          12.6 (lane 1)        13.5 (lane 1)
Completion             4          9.3 (bank 1)         7.5 (bank 0)
=====================  =========  ===================  ===================

Context row 2 is the worst macro group on both rails. It starts at y = 89.66
um, just above the band, and the 10.8 um M6 pitch puts only two straps per
net over its 28 um (VDD at y = 99.18 and 109.98 um). The other rows get three
or four, so their M5 straps carry the macro current a shorter way. The
FIFOs, with three straps per net at 5.4 um, come next. The best context macro
drops 9.0 mV on VDD and 7.5 mV on VSS.

The worst standard cells are the four write-stage clock gates (ICGx1) and the
cells on the same rails beside them. The gated clock of stage 4 reaches 932
sinks and that of each other stage 512, and each is counted as a running
clock. Away from these four gates no cell drops more than 6.2 mV. The cells
are listed below with their VDD pin location.

===============================================  ==========  ==============  ========  ========
Cell                                             Power (uW)  Location (um)   VDD (mV)  VSS (mV)
===============================================  ==========  ==============  ========  ========
``u_write.g_stage[4].u_gate.u_cell``             248         97.09, 78.57    15.0      15.1
``u_write.g_stage[1].u_gate.u_cell``             137         25.92, 105.57   11.8      10.7
``u_write.g_stage[2].u_gate.u_cell``             137         67.34, 79.11    8.2       9.6
``u_write.g_stage[3].u_gate.u_cell``             137         66.69, 79.65    6.8       7.6
``u_completion.g_entry[8].u_gate_entry.u_cell``  18          118.64, 93.15   6.2       5.2
===============================================  ==========  ==============  ========  ========

Nine cell pins exceed 10 mV on VDD and eight on VSS, and none exceeds 21 mV.

Both tables of this section come from the driver outside the repository on
plan C's study database (section 1). Section 7 gives what
``scripts/ir_levels.tcl`` finds on release 1.0: the macro figures agree
within 0.1 mV, the cell figures do not.

3. Drop by Level
----------------

The share of each level is the fall of the drop at one instance when that
level alone is made near-ideal. It is taken at the worst macro of each rail
(context row 2 g_read[2] on VDD, FIFO lane 1 on VSS) and at the worst cell,
the stage 4 clock gate. The last column is the worst drop of the whole block
in the same solve. Shares are in mV. The V1-V4 row includes V4, which is also
listed alone.

============  ===========  ===========  ===========  ===========  ==============
Level         VDD macro    VDD cell     VSS macro    VSS cell     Worst VDD/VSS
============  ===========  ===========  ===========  ===========  ==============
None          13.5 (drop)  15.0 (drop)  13.5 (drop)  15.1 (drop)  15.0 / 15.1
M1 + M2       0.0          12.9         0.1          12.7         13.6 / 13.5
V1-V4         1.1          13.4         1.8          13.2         12.5 / 12.3
M4            2.9          0.0          2.6          0.0          15.0 / 15.1
V4            1.1          0.9          1.7          0.9          14.1 / 14.2
M5            3.6          0.8          1.9          1.3          14.2 / 13.8
V5            0.7          0.2          0.7          0.2          14.8 / 14.9
M6            4.8          0.5          5.5          0.5          14.4 / 14.6
V6            3.4          0.3          2.4          0.3          14.6 / 14.8
M7            1.5          -0.1         1.9          0.1          15.1 / 15.0
V7            0.3          0.0          0.3          0.0          15.0 / 15.1
M8            0.3          0.0          0.7          0.0          14.9 / 15.1
V8            0.1          0.0          0.2          0.0          15.0 / 15.1
============  ===========  ===========  ===========  ===========  ==============

The shares overlap and do not add up to the drop (18.8 mV at the VDD macro
against 13.5 mV), because current that can no longer use one level spreads
through the others. A small negative share means that the current moved
towards that instance.

At the macros the drop is spread over M4 to M7. M6 is the largest single
level (4.8 and 5.5 mV), followed by M5, V6 and the M4 pin bars (1.9 to 3.6
mV each), M7 and V4. V7, M8 and V8 add at most 1.2 mV together, and the cell
levels (M1, M2, V1 to V3) at most 0.1 mV. With M6 ideal the worst
macro falls to 8.7 mV on VDD and 8.2 mV on VSS.

At the clock gate the drop is local. Its current reaches the two nearest M5
straps (VDD at x = 93.37 and 98.77 um) through the M1 and M2 rails and the
stacks from M2 to M5, each of 3 V2, 2 V3 and 2 V4 cuts (about 20 ohm). Either
ideal rails or ideal stacks let the current spread along the row, and the
gate then drops about 2 mV. The block's worst then moves to the macros
(12.3 to 13.6 mV). Splitting the gate's load or placing it next to an M5
strap would act on this spot. Neither was run.

The shares in the table above come from the driver outside the repository
and cannot be regenerated on their database. Section 7 gives the shares that
``scripts/ir_levels.tcl`` finds on release 1.0.

4. Comparison with the First Pass
---------------------------------

The drop of the first pass and of the revised grid is compared below. The
first row is the sign-off's result, and the others come from the estimate on
placed databases.

====================  ==========  ============  ============  ==================================
Run                   Grid        VDD           VSS           Worst at
====================  ==========  ============  ============  ==================================
signoff_first         first pass  8.07%, 56.5   7.87%, 55.1   free-line FIFO, lane 2
First-pass placement  first pass  8.06%, 56.4   not taken     not taken
First-pass placement  revised     3.19%, 22.3   3.49%, 24.4   cells near the array (macros 13.8)
Plan C placement      revised     2.14%, 15.0   2.16%, 15.1   stage 4 clock gate (macros 13.5)
====================  ==========  ============  ============  ==================================

Drops are in mV. On the first-pass placed database the estimate came within
0.01% of the sign-off's VDD figure.

The three estimate rows are ``flow/ir_estimate.tcl``'s figures on placed
databases that are not kept. The first-pass placement with the revised grid
was a trial that no committed flow step rebuilds, and the first-pass
placement itself comes from a floorplan that the flow no longer builds, so
these rows cannot be regenerated. Section 7 gives the estimate on release
1.0's placement.

5. Not Checked
--------------

The ``signoff`` ir check has not run on a database with the revised grid, so
none of these figures is signed off. The cells' power comes from a uniform
activity of 0.2 instead of the workload, and the clock gates are counted with
their clocks always running. Detailed routing, which may move the clock gates,
had not run on plan C when the estimate was made. M3 and M9 were not varied.

6. Sign-off
-----------

The ``signoff`` ir check on the routed database of run ``signoff_second``,
at the workload's 205.1 mW, gave a worst drop of 18.8 mV (2.68%), inside the
3% limit, against 8.07% in run ``signoff_first``. Its figure lies 3.8 mV above
this estimate, which used a uniform activity and placement parasitics.

7. Regenerated on Release 1.0
-----------------------------

``scripts/ir_levels.tcl`` ran on the placed database of the release 1.0
build (run record ``release``), which has plan C's macro placement and the
grid of section 1, on two threads::

   PLACED_ODB=build/route/results/asap7/vienne_ere/base/3_place.odb \
   openroad -no_init -threads 2 -exit scripts/ir_levels.tcl

Its estimate gave the macros 168.7 mW (168.8 mW quoted) and the cells 29.6
mW at TT (31.9 mW quoted). The figures below set the quoted ones, from plan
C's study database, against release 1.0's. Like every figure of this record
they are estimates.

.. list-table:: Estimate and macro groups, quoted against release 1.0 (mV)
   :header-rows: 1

   * - Figure
     - VDD, quoted / 1.0
     - VSS, quoted / 1.0
   * - Block worst
     - 15.0 (2.14%) / 17.4 (2.49%)
     - 15.1 (2.16%) / 16.6 (2.37%)
   * - Context row 0
     - 10.1 / 10.1
     - 9.7 / 9.7
   * - Context row 1
     - 9.3 / 9.3
     - 9.7 / 9.7
   * - Context row 2
     - 13.5 / 13.6
     - 13.4 / 13.4
   * - Context row 3
     - 9.4 / 9.4
     - 8.1 / 8.1
   * - Free-line FIFOs
     - 12.6 / 12.6
     - 13.5 / 13.5
   * - Completion
     - 9.3 / 9.2
     - 7.5 / 7.4
   * - Stage 4 clock gate
     - 15.0 / 17.4
     - 15.1 / 16.6
   * - Stage 1, 2, 3 clock gates
     - 11.8, 8.2, 6.8 / 9.3, 11.7, 10.5
     - 10.7, 9.6, 7.6 / 9.9, 12.0, 10.1
   * - Cell pins over 10 mV
     - 9 / 16
     - 8 / 15

The M6 strap counts per group are the same (3, 3, 2, 4, 3 and 4). The
macro figures agree within 0.1 mV, since the macros and the grid have not
moved. The cells have: the stage 4 clock gate now sits at (84.24, 136.89)
um instead of (97.09, 78.57) um, and draws 242 uW instead of 248 uW. It is
still the block's worst cell, but it drops 2.4 mV more on VDD and 1.5 mV
more on VSS, and the block's estimate rises from 2.14% to 2.49%, still
inside the 3% limit. The cells beside it on the same rails take the next
places.

The shares by level, measured as in section 3, are listed below as quoted /
release 1.0. The reference points are the same macros (context row 2
g_read[2] on VDD, FIFO lane 1 on VSS) and the stage 4 clock gate at its new
place.

.. list-table:: Share of each level, quoted against release 1.0 (mV)
   :header-rows: 1

   * - Level
     - VDD macro
     - VDD cell
     - VSS macro
     - VSS cell
     - Worst VDD/VSS
   * - M1 + M2
     - 0.0 / 0.0
     - 12.9 / 10.2
     - 0.1 / 0.1
     - 12.7 / 9.7
     - 13.6/13.5 / 13.6/13.5
   * - V1-V4
     - 1.1 / 1.1
     - 13.4 / 12.7
     - 1.8 / 1.8
     - 13.2 / 12.2
     - 12.5/12.3 / 12.5/12.3
   * - M4
     - 2.9 / 2.9
     - 0.0 / 0.0
     - 2.6 / 2.6
     - 0.0 / 0.0
     - 15.0/15.1 / 17.4/16.6
   * - V4
     - 1.1 / 1.1
     - 0.9 / 1.0
     - 1.7 / 1.7
     - 0.9 / 0.9
     - 14.1/14.2 / 16.5/15.7
   * - M5
     - 3.6 / 3.6
     - 0.8 / 3.5
     - 1.9 / 1.9
     - 1.3 / 3.2
     - 14.2/13.8 / 13.9/13.3
   * - V5
     - 0.7 / 0.7
     - 0.2 / 0.2
     - 0.7 / 0.7
     - 0.2 / 0.2
     - 14.8/14.9 / 17.3/16.4
   * - M6
     - 4.8 / 4.9
     - 0.5 / 0.3
     - 5.5 / 5.5
     - 0.5 / 0.3
     - 14.4/14.6 / 17.1/16.3
   * - V6
     - 3.4 / 3.4
     - 0.3 / 1.0
     - 2.4 / 2.3
     - 0.3 / 0.9
     - 14.6/14.8 / 16.4/15.7
   * - M7
     - 1.5 / 1.5
     - -0.1 / 0.5
     - 1.9 / 1.9
     - 0.1 / 0.4
     - 15.1/15.0 / 17.0/16.2
   * - V7
     - 0.3 / 0.3
     - 0.0 / 0.1
     - 0.3 / 0.3
     - 0.0 / 0.1
     - 15.0/15.1 / 17.3/16.5
   * - M8
     - 0.3 / 0.3
     - 0.0 / 0.1
     - 0.7 / 0.7
     - 0.0 / 0.1
     - 14.9/15.1 / 17.3/16.5
   * - V8
     - 0.1 / 0.1
     - 0.0 / 0.0
     - 0.2 / 0.2
     - 0.0 / 0.0
     - 15.0/15.1 / 17.4/16.5

At the macros every share agrees within 0.1 mV, so the conclusions of
section 3 on M4 to M7 stand. At the clock gate the rails and the stacks from
M2 to M5 still carry most of the drop, and M5 now takes 3.5 mV on VDD
instead of 0.8 mV. With ideal rails or stacks the block's worst moves to the
macros, as quoted.
