.. ============================================================================
.. global_route.rst: first global route after the clock tree
.. ============================================================================

Global Route after the Clock Tree
=================================

1. Run
------

The placed trial netlist of run ``place_trial`` went through the project's
clock-tree hooks and the global router in ``build/route`` (``flow/route.mk``,
eight threads). The stock run stopped on its congestion check
(GRT-0116) with a small overflow left, so the database ``5_1_grt.odb`` was
written with congestion allowed and read by ``scripts/m6_crossings.tcl``,
which counts the nets whose M6 guides cross three cut lines over the context
array. The picture marks the overflowing global-route cells in red, drawn
2 um larger than they are.

.. image:: route_congestion.png
   :width: 420

2. Results
----------

The tool's own lines::

   CTS slow setup WNS     -2.6 ps  TNS       -2.7 ps  hold WNS     21.9 ps  TNS        0.0 ps
   CTS fast setup WNS    175.7 ps  TNS        0.0 ps  hold WNS     12.2 ps  TNS        0.0 ps
   M6              500284        172725           34.53%             3 /  0 / 38
   Total          2854369       1150288           40.30%             4 /  0 / 40
   array 25.76 29.18 to 93.79 147.90 um, 1855 M6 tracks over its height
   M6 nets crossing x = 42.8 um: 433 (23% of the tracks)
   M6 nets crossing x = 59.8 um: 969 (52% of the tracks)
   M6 nets crossing x = 76.8 um: 539 (29% of the tracks)

The cut at mid-array crosses the two back-to-back columns, where the beat
pipeline and the lanes' results pass over the macros. The figures are listed
below against the scratch route of the previous revision, which was stopped
after three congestion iterations with the clock still unbuffered.

.. list-table:: M6 over the array and overflow
   :header-rows: 1

   * - Item
     - Scratch route, previous revision
     - After the clock tree
   * - M6 nets at 25 %, 50 %, 75 % of the array
     - 349, 1,008, 451
     - 433, 969, 539
   * - M6 tracks over the array
     - 1,855
     - 1,855
   * - Total overflow
     - 4,081 (3,126 on M4)
     - 40 (38 on M6, 2 on M4)

3. Diagnosis
------------

On average about half of the M6 tracks over the array are used at the busiest
cut, against the 1,840 nets that the first plan would have sent across it
(review finding R7). The overflow that remains is almost all on M6, over the
back-to-back columns, the east column and the FIFO row, and the detailed
router's first pass on these guides left 24,972 violations (run
``route_first``). R7 is therefore not closed: the lanes' update logic sits
south of the array instead of in the channels, so the macros' read data runs
along and across the columns. Keeping each lane's logic in its channel is the
next fix. Hold and setup after the tree are within 3 ps of met at both
corners, with typical-only macro views, so they are estimates.
