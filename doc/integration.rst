======================
Vienne-ERE Integration
======================

Vienne-ERE is delivered as one hard block, `vienne_ere`, and the chip carries
eight instances of it, one per 400G egress port. The instances are identical.
Each has its own clock pin, reset, register port, scan chains and memory BIST,
and each is one clock domain at 1.1 GHz. The ports and registers are specified
in the Vienne-ERE interface document, and the design behind them in the
Vienne-ERE specification.

Every figure below names the run it comes from. Run `signoff_seventh`
(release 1.1, built by `make signoff` from an empty build folder on a clean
clone of commit 986c698) is the latest routed database and the source of the
hand-off views described here. It is signed off: the sign-off command gave
SIGNOFF PASS on its final database, and the project's own checks, which
`make signoff` runs after it, passed (section 10). Timing, power and drop
figures rest on the typical-only views of the SRAM macros and are estimates.

Release 1.1 differs from release 1.0 (run `signoff_sixth`) in its clock tree
(Vienne-ERE specification, section 11.1). The clock gates are cloned per
register cluster and hung on the free register tree, a `BUFx24` root buffer
is placed at the `clk` pin, and the tree has no delay chains. The post-route
stage of run `signoff_seventh` swapped the threshold voltage of 669 cells for
setup (run record `signoff_seventh`).


1. Block
========

The outline is frozen, so it holds for every run. The other figures of one
instance, and of the eight that the chip carries, are listed below. Placed
cells are the standard cells of the final database without fill and tap
cells, as the sign-off counts them.

====================================  ====================  ===============  =================
Item                                  One instance          Eight instances  Run
====================================  ====================  ===============  =================
Die, x by y                           134.568 x 168.210 um                   frozen outline
Die area                              22,635.7 um2          181,085 um2      frozen outline
Core, inset 1.08 um on every side     132.408 x 166.050 um                   frozen outline
SRAM macros                           22                    176              all runs
Placed cells                          57,059                456,472          `signoff_seventh`
Standard-cell area                    8,061.5 um2           64,492 um2       `signoff_seventh`
Power at the workload, TT (estimate)  202.1 mW              1.62 W           `signoff_seventh`
Macro share of that power (estimate)  168.4 mW              1.35 W           `signoff_seventh`
====================================  ====================  ===============  =================

Signals are routed on M1 to M7. The supply grid uses M1, M2 and M5 to M9, and
its pins are on M9 (section 4). A reserved area at the northeast corner holds
no part of the block below M8 (section 5).

The layout holds the 22 macros (`fakeregfile_64x64`, `fakeregfile_32x46` and
`fakeregfile_128x64`) as empty cells, because the platform has no layout for
them. The macro layout must be merged in at the chip level.


2. Pins
=======

Every signal pin lies on the edge of its interface, clear of the keep-out
(section 5). Pins are on M4 and M6 on the west and east edges and on M5 and
M7 on the north and south edges. The edges are used as listed below.

=====  =====================================  ======  =======
Edge   Interface                              Pins    Layers
=====  =====================================  ======  =======
West   fabric input (`fab_*`)                 515     M4, M6
North  free-line pointers (`fl_*`) and        271     M5, M7
       register port (`reg_*`)
East   line writes (`lw_*`) and completions   814     M4, M6
       (`cq_*`)
South  clock, reset and test                  36      M5, M7
=====  =====================================  ======  =======

The pin placer sets the positions within each edge, so they can move between
runs. The tables that follow are generated from a final database by
`make pin-table`, and their opening sentence names the run.

.. include:: generated/pins.rst

Three kinds of port carry no timing in the models. Of the 24 bits of
`lw_first`, 23 are driven by tie cells, because a piece that starts at chunk k
of a beat always starts its payload at byte 16k + 4, and only bit 2 of lane 0
changes. `reg_addr[1:0]` is not read, since register addresses are word
aligned. `scan_en` and `test_mode` are held at 0 in the functional mode.


3. Port timing and clock
========================

3.1 Budgets
-----------

Each port is registered inside the block. The budgets below are taken from
the block's constraints (Vienne-ERE interface document, section 2) and are
measured against the mean clock arrival at the block's registers, not at the
`clk` pin. An input budget is the delay after that arrival at which the input
becomes valid, and an output budget is the part of the 909 ps period that the
chip takes outside the block. Every minimum delay is 0 ps.

=============================================  =====  ===  ======
Ports                                          Edge   Dir  Budget
=============================================  =====  ===  ======
`fab_valid`, `fab_sop`, `fab_data`             west   in   400 ps
`fab_credit`                                   west   out  450 ps
`fl_valid`, `fl_data`                          north  in   360 ps
`fl_credit`                                    north  out  450 ps
`reg_req`, `reg_we`, `reg_addr`, `reg_wdata`   north  in   500 ps
`reg_ack`, `reg_rdata`                         north  out  500 ps
`lw_*`                                         east   out  450 ps
`cq_valid`, `cq_data`                          east   out  450 ps
`cq_credit`                                    east   in   400 ps
`rst_n`, `scan_en`, `test_mode`, `scan_in`     south  in   500 ps
`scan_out`                                     south  out  500 ps
=============================================  =====  ===  ======

In the `shift` mode (10 ns) every port has 3 ns. The budgets assume that
every input is driven by `BUFx2_ASAP7_75t_R` and every output loads 4 fF. The
block's constraints find the mean arrival with the installed sign-off
command's SDC helper, so reading the hand-off SDC needs that command.

3.2 Clock latency
-----------------

The clock enters at `clk` on the south edge (x = 67.308 um in run
`signoff_seventh`) and reaches the registers through the block's own tree
(section 11.1 of the Vienne-ERE specification). The latency from the pin to
the registers is listed below for run `signoff_seventh`. The mean arrival,
the skew, the port-register spread and the clock slew at TT are measured by
the sign-off with extracted parasitics over the 8,944 registers, of which
1,602 are port registers, and `make clock-report` gives the same figures by
register group from the sign-off's parasitics. The slew at SS is the
post-route stage's own figure, and the insertion delays are read from the
timing models of the same run.

=============================================  ============  ============  ============
Figure                                         SS            TT            FF
=============================================  ============  ============  ============
Mean arrival at the registers                  247.1 ps      189.8 ps      159.5 ps
Insertion delay in the model, early (rise)     162.8 ps      no model      110.4 ps
Insertion delay in the model, late (rise)      258.5 ps      no model      183.0 ps
Skew over all registers                        76.5 ps       62.0 ps       58.0 ps
Port register farthest from the mean           35.3 ps       28.2 ps       24.9 ps
Worst register clock slew                      63.6 ps       53.3 ps       not measured
=============================================  ============  ============  ============

The mean arrival at SS was 385.4 ps in release 1.0 (run `signoff_sixth`), so
a chip that balanced its tree for the earlier release must be balanced again.
By group, the 3,744 free registers arrive at 225.1 ps on average at SS and
the 5,200 registers behind clock gates at 262.9 ps.

The chip's tree must deliver the clock to `clk` earlier than to its own
registers by about the mean arrival, so that the budgets of section 3.1 line
up with the chip's registers. The timing models carry the insertion delay as
the early and late clock-tree paths of `clk`, which a chip-level timer uses
for that balance. In run `signoff_seventh` every port register lies within
35.3 ps of the mean at every corner, against a limit of 45 ps. The farthest
at all three corners is the output register of `lw_data[179]`, which
arrives before the mean (by 35.3 ps at SS).

3.3 Timing models
-----------------

The models hold a setup and hold constraint for every timed input and a clock
to output arc for every timed output, all referred to the `clk` pin. They are
written with propagated clocks from the extracted parasitics, and without the
input driver cell, whose delay the chip's own netlist supplies. The clock to
output ranges in the models of run `signoff_seventh`, as the hand-off check
read them, are listed below. Both models hold setup and hold for all 764
timed inputs, but the hand-off check does not print their ranges, so they
were not measured in this run.

=================================  ======================  ======================
Figure                             SS (0.63 V, 100 C)      FF
=================================  ======================  ======================
Clock to output, 844 outputs       297.0 to 530.0 ps       187.4 to 317.8 ps
=================================  ======================  ======================

There is no TT model.


4. Supply
=========

The block has one supply pair, `VDD` and `VSS`, at 0.7 V typical. Both are
pins on M9, as vertical straps across the core, and the chip joins its grid to
them. The straps are listed at the end of the generated table of section 2.

The grid of run `signoff_seventh` (``flow/pdn.tcl``, unchanged since release
1.0) is listed below. Pitch is given per net, and each strap of one net is
paired with one of the other net.

=========  ===========  ============  ==========  ==================================
Layer      Direction    Width (um)    Pitch (um)  Use
=========  ===========  ============  ==========  ==================================
M1, M2     horizontal   0.018         0.54        followpin rails on every row
M5         vertical     0.12          5.4         core straps
M5         vertical     0.12          1.35        over each macro's M4 supply pins
M6         horizontal   0.288         10.8        core straps, two more over the
                                                  free-line FIFO row
M7         vertical     0.544         5.4         core straps
M8         horizontal   1.6           7.2         core straps
M9         vertical     1.6           7.2         block pins
=========  ===========  ============  ==========  ==================================

The static drop measured by the sign-off of run `signoff_seventh` is listed
below. It is taken at the workload's activity at TT, 202.1 mW, with ideal
supplies at the M9 pins of each net (18 of `VDD`, 19 of `VSS`), and it rests
on the typical-only macro views, so it is an estimate. Positions are given
from the die's southwest corner.

=====  =========  ======  =====  ========================================
Rail   Drop (mV)  Drop    Limit  Worst point
=====  =========  ======  =====  ========================================
VDD    13.5       1.93%   3%     context macro of write row 2, read 2
                                 (69.6, 103.6 um)
VSS    13.5       1.93%   3%     free-line FIFO macro of lane 1
                                 (60.3, 157.9 um)
=====  =========  ======  =====  ========================================

The limit of 3% per rail is counted from the M9 pins. The drop of the chip's
grid up to those pins adds to it, so the chip's own budget must leave room for
it. The grid was derived for the power that the sign-off computes (run
record `power_grid`).


5. Keep-out
===========

A keep-out of 20 um (x) by 24 um (y) at the northeast corner is reserved for
the chip's process and voltage monitor and its sense wiring. It covers x =
114.568 to 134.568 um and y = 144.210 to 168.210 um of the die. The block
places no cell there and has no wiring on M1 to M7 there, as the floorplan
check of `make signoff` confirmed on the final database of run
`signoff_seventh`. Only its M8 and M9 supply straps may cross it (in run
`signoff_seventh` they cover 32% of it on M8 and 38% on M9, with 3.33 um
and 2.09 um clear between straps), and the keep-out takes 480 um2, 2.2% of
the core.

The keep-out also shortens two edges. No east pin lies above y = 142.210 um,
and no north pin lies east of x = 112.568 um.

The abstract must show the keep-out as an obstruction on M1 to M7, and must
leave M8 and M9 open there apart from the block's own straps. The abstract of
run `signoff_seventh` is obstructed over the whole keep-out on each of M1 to
M7, and the hand-off check passes on it (section 9).


6. Reset and initialization
===========================

`rst_n` is active low and synchronous to `clk`, so the chip must synchronize
it for each instance. It may be low for a single cycle. A reset of one
instance affects that instance only, and the fabric port, buffer manager and
completion consumer that serve it must reset their credit counts with it.
Counting cycle 1 as the first cycle in which `rst_n` is high again, the
sequence is as listed below.

==================================  ==============================================================
Cycle                               Event
==================================  ==============================================================
while `rst_n` is low                no port accepts a transfer, inputs are ignored
1 and 2                             a register request or `cq_credit` pulse is held and served later
end of 3                            internal reset ends
end of 4                            initialization sweep starts (`STATUS.sweep_running` = 1) and
                                    runs 16 cycles once every lane holds a pointer, then
                                    `STATUS.init_done` = 1
5 onwards                           each lane grants 32 free-line credits, one per cycle
after `init_done`                   software writes 1 to `CONTROL.enable`, fabric credits start
==================================  ==============================================================

The buffer manager initializes its pool of free lines with the engine. The
fabric must not send a beat before its first credit, and the outstanding
credit limit is 8 after reset (`CREDIT_LIMIT`). The behaviour of each port
around reset is given in the Vienne-ERE interface document, section 9.


7. Memory BIST
==============

Three March C- controllers, one per memory group, test all 22 macros in
parallel at 1.1 GHz. A run is started and read through the register port,
with the engine disabled and idle, as follows (Vienne-ERE interface
document, section 10.3):

#. Write 0 to `CONTROL` (0x004). Read `STATUS` (0x008) until idle (bit 1) is
   1, which needs the completion consumer to drain the queue.
#. Write 1 to `BIST_CONTROL` (0x080). A start while enabled, not idle, or
   during the sweep or a run is refused and sets `BIST_STATUS.refused`.
#. Read `BIST_STATUS` (0x084) until done (bit 0) is 1. Then read fail (bit 1),
   `BIST_FAIL` (0x088) and `BIST_CYCLES` (0x08C).
#. Read `STATUS` until init_done (bit 0) is 1, then write 1 to `CONTROL`.

While the run goes on (`STATUS.bist_running` = 1) the buffer manager pushes
nothing, and after done it initializes its pool again before it answers the
free-line credits it holds. Fabric credits outstanding at the start become
stale, and the first beats sent on them are discarded and counted in
`DISCARDS`. A run overwrites the free lines held by the block, so it belongs
to initialization.

The results of a run are listed below.

================  =======================================  ===========================================
Register          Passing run                              Meaning
================  =======================================  ===========================================
`BIST_STATUS`     0x1                                      done, no fail
`BIST_FAIL`       0x0                                      bit 4w+r for context bank [w][r], 16+l for
                                                           the FIFO of lane l, 20 and 21 for the even
                                                           and odd completion macros
`BIST_CYCLES`     1,286 (0x506)                            cycles from start to done
================  =======================================  ===========================================

The run length is 10N + 6 cycles for the largest group of N words, the
128-word completion macros, so 1,286 cycles or 1.17 us, against a bound of
20,000. The bench's BIST run measured 1,286 cycles on the RTL in the sign-off
of run `signoff_seventh`. `make bist-netlist` ran the same test on the final
netlist of that run, and all 22 macros passed both marches of 1,286 cycles
each (zero-delay simulation, run record `bist_netlist`). The tree's 243
clock gates (`ICGx3` to `ICGx8DC`) were read as `ICGx1` in that simulation,
because every size has the same function and the project's own `ICGx1` model
does not race. The sign-off's gate-level simulation also passed every bench
run, the BIST run included, on that netlist.


8. Scan
=======

All 9,033 flops, the 89 spare flops among them, are in 16 chains, from `scan_in[k]` to `scan_out[k]`, with
all pins on the south edge. For shift, `scan_en` and `test_mode` are both 1,
and the chains run at up to 100 MHz. Capture runs with `scan_en` = 0 and
`test_mode` = 1, which holds every macro's enables low, so memory contents
are unchanged. Macros are outside the chains and are covered by BIST.

Chain k serves the k-th strip of flops from the west, and its pins lie in the
same order. `SDFH` has only an inverted output, so the polarity of each chain
is recorded when the chains are stitched. A chain of odd length inverts, and
`scan_out[k]` then shows `scan_in[k]` inverted after as many shift cycles as
the chain is long. The chains are listed below, with pin positions in um
from the west edge, as read from the final database of run
`signoff_eighth`.

=======  ======  =======================  =======================  ========
Chain    Flops   `scan_in` x (layer)      `scan_out` x (layer)     Output
=======  ======  =======================  =======================  ========
0        564     4.236 (M5)               7.500 (M5)               true
1        565     9.420 (M5)               13.072 (M7)              inverted
2        564     13.328 (M7)              17.296 (M7)              true
3        565     20.112 (M7)              23.532 (M5)              inverted
4        564     25.068 (M5)              27.756 (M5)              true
5        565     39.440 (M7)              27.852 (M5)              inverted
6        564     45.516 (M5)              48.972 (M5)              true
7        565     49.068 (M5)              26.028 (M5)              inverted
8        565     75.276 (M5)              79.500 (M5)              inverted
9        564     79.596 (M5)              78.732 (M5)              true
10       565     86.028 (M5)              88.524 (M5)              inverted
11       564     100.812 (M5)             104.556 (M5)             true
12       565     105.804 (M5)             111.760 (M7)             inverted
13       564     114.064 (M7)             116.112 (M7)             true
14       565     118.928 (M7)             121.836 (M5)             inverted
15       565     122.988 (M5)             127.788 (M5)             inverted
=======  ======  =======================  =======================  ========

One full load of 565 bits takes 5.65 us at 100 MHz. The project's shift
simulation (`make scan-shift`), which `make signoff` runs after the sign-off,
passed on the final database of run `signoff_eighth`. It traced the 16
chains from `scan_in[k]` to `scan_out[k]` through all 9,033 scan flops, found
each chain's polarity as recorded, and after each chain's length in shifts
read 257 bits at every `scan_out` with no wrong bit.


9. Spare cells
==============

From release 1.2 the base layers carry islands of spare cells for
metal-only changes (Vienne-ERE specification, section 14). Each island is
one row of 16 fixed cells with its own tie cells: gates with their inputs
tied and their outputs open, two buffers, two hold delay cells and one
scan flop in a chain. A change takes a spare out of its tie-off in metal
alone, and the flow's ECO trial stage (`make spare-eco`) shows the
procedure on a copy of each base. Release 1.3 took 30 spares for the
`ERROR_SEEN` register and 28 delay cells for hold (Vienne-ERE
specification, section 14.5), and release 1.4 took 12 for its repairs and 4
delay cells for hold (section 14.6), 74 spares in all. The islands' places
and contents follow, generated from release 1.3's final database, with the
spares that its ECO took and what each island kept for the next change.

.. include:: generated/spare_islands.rst


10. Hand-off files
==================

`make handoff` writes the integration views into `build/handoff/` from the
final database of the release. From release 1.4 that is the release 1.4
ECO's database, which `make eco-release-1-4` builds on release 1.3's, the
`ERROR_SEEN` ECO's database on the base. `make pin-table` writes the
pin table of section 2 from the same database, with `PIN_TABLE_RUN` naming
the run in its opening sentence. The files are listed below.

=================================================  ================================================  ================
File                                               Content                                           Target
=================================================  ================================================  ================
`vienne_ere.gds`                                   layout, macros as empty cells                     `make handoff`
`vienne_ere.lef`                                   abstract with pins, supply pins and obstructions  `make handoff`
`vienne_ere_slow.lib`                              timing model at SS, 0.63 V, 100 C                 `make handoff`
`vienne_ere_fast.lib`                              timing model at FF                                `make handoff`
`vienne_ere.v`                                     netlist, without physical-only cells              `make handoff`
`vienne_ere.spef`                                  extracted parasitics                              `make handoff`
`vienne_ere.sdc`                                   functional mode, 1.1 GHz                          `make handoff`
`vienne_ere_bist.sdc`                              BIST mode, 1.1 GHz                                `make handoff`
`vienne_ere_shift.sdc`                             scan shift, 100 MHz                               `make handoff`
`common.tcl`, `interfaces.tcl`, `bist_select.tcl`  files that the three SDC files source             `make handoff`
`doc/generated/pins.rst`                           pins by edge and bus, supply straps               `make pin-table`
`doc/generated/spare_islands.rst`                  spare islands, places and contents                `make spare-table`
=================================================  ================================================  ================

`make handoff` reads the views back and checks them. Each of the following
must hold, or the target fails:

* The netlist, the abstract and both models carry the same signal pins.
* Every pin lies on its edge and layers (section 2), clear of the keep-out.
* `VDD` and `VSS` are supply pins with straps on M9.
* The keep-out is an obstruction on M1 to M7 and leaves a track clear across
  it on M8 and on M9.
* Both models hold the early and late insertion delay of `clk`, and the fast
  one is the smaller.
* Every input has setup and hold, and every output a clock to output arc,
  except the ports of section 2 that carry no timing.
* The fast model's clock to output is under 80% of the slow one's.

Checked against the views of the release 1.4 database (run record
`release_1_4`), every item passes. The netlist, the abstract and both
models carry 1,636 signal pins, every pin shape lies on its edge and
layers, and `VDD` has 18 straps and `VSS` 19 on M9. The fast model's largest
clock to output is 332.3 ps against 548.9 ps in the slow one, and its late
insertion delay 224.7 ps against 310.2 ps (rising edge).


11. Status of the views
=======================

The views of release 1.4 are written from its ECO's database, release 1.3
with three repairs and a timed `BIST_CYCLES` gate in metal. Release 1.3 is
signed off by run `signoff_tenth`, and its base and ECO were rebuilt for
release 1.4 with the netlists and DEFs of that run. Release 1.4's sign-off
gives SIGNOFF PASS and `--release` PASS, with `equiv` proving the ECO
netlist equal to release 1.3's patched synthesis netlist with the plan
applied and `rtl` proving it equal to the patched RTL. The floorplan and
scan check, the reset simulation of the patched RTL, the scan shift
simulation, the spare check with the list of taken spares, the BIST test on
the ECO netlist and the hand-off check pass. The main results of the
database are listed below (run record `release_1_4`).

======================================  ===================  ==========================
Item                                    Target               Release 1.4
======================================  ===================  ==========================
Setup at SS, `func` and `bist`          13 ps goal           +16.5 ps, +16.5 ps
Hold, every mode, SS to FF              10 ps goal           +11.5 ps at FF
Clock slew at TT                        under 60 ps          52.7 ps, no pin over
Electrical slew at SS                   320 ps               287.4 ps, no pin over
Port registers from the mean clock      45 ps                42.5 ps at SS
Static drop per rail                    3%                   2.02%
Detailed route                          no violation         0 violations, 0 opens
DRC and LVS                             pass                 pass
Base layers                             frozen               0 cells added, removed, moved or resized
======================================  ===================  ==========================

The hold margin is +11.5 ps at FF, against the 8 ps that a chip-level flat
timing of the eight instances needs. Hold inside a block commonly reads a
few ps worse when it is timed at the top.

The timing and drop results are estimates, because every path through a
macro and the macros' power rest on typical-only views. The sign-off's DRC
deck ran on 48 of the die's 238 windows and does not judge the 16 rules that
stock blocks of the kit also break. Its LVS traces the metal and vias of the
GDS to the cells' pins without device extraction, since the kit has no LVS
deck, and takes the macros as their LEF pins.
