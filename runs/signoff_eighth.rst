.. ============================================================================
.. signoff_eighth.rst: make signoff of the base with spare islands
.. ============================================================================

Eighth Sign-off Run: Spare Islands in the Base
==============================================

1. Run
------

``make signoff`` ran in an empty ``build`` folder of a clean clone of
commit 89e23c2, seven threads a stage and fourteen in the detailed router.
RTL, outline, macro places, pins, grid, keep-out and the clock plan are
those of release 1.1. New are the spare islands (spare plan record), the
shared clustering procedures, and the global route's layer capacitance
fitted to the extraction (correlation record). Its first sign-off failed
the port-register skew by 3.3 ps (section 4). The post-route stage was
fixed twice in commits 10f2aa6 and 4dee817, the same clone was brought to
commit 4dee817 and ``make signoff`` ran again, which redid only the
post-route stage and what follows it. The stage times were::

   synth 82 s, floorplan 68 s, place 405 s, cts 221 s, grt 728 s, route 2626 s
   eco 1961 s (second pass), final 182 s, spare ECO trial 1027 s

2. Tree and global route
------------------------

The tree stage kept the plan of release 1.1. The 69 gates of the RTL were
cloned into 228 (243 in release 1.1), because the register clusters moved
with the islands in place, and no spare was taken for a gate::

   Gate clones: 69 gates, 46 of them cloned into 159 clones of ICGx3_ASAP7_75t_SL, at most 36 sinks a gate
   Gated branches: 228 gates hung on the free tree, free register mean 233.5 ps at slow
   Register tree: mean arrival 264.3 ps at slow, 223 free tree nets
   CTS slow setup WNS     -2.3 ps  TNS       -4.9 ps  hold WNS     41.6 ps  TNS        0.0 ps
   CTS fast setup WNS    202.8 ps  TNS        0.0 ps  hold WNS     15.7 ps  TNS        0.0 ps

The global route had no overflow (M2 43.6%, M3 49.5%, M4 28.2%, M5 25.8%,
M6 35.1%, M7 14.8%). With the fitted layer capacitance, the repair reached
+9.7 ps before its hold repair (556 hold buffers) and the incremental route
of its changes, after which the estimate read::

   GRT slow setup WNS    -46.3 ps  TNS     -120.9 ps  hold WNS     50.0 ps  TNS        0.0 ps
   GRT fast setup WNS    203.9 ps  TNS        0.0 ps  hold WNS     22.0 ps  TNS        0.0 ps

The three endpoints under zero (``u_context.s2_sum``) start at a lane
register of the parser that arrives 50 ps after the capture. A trial global
route of the same flow before the correction, on the placement with 73
islands, had read +10.5 ps. The routed and extracted database read
-33.5 ps, so the estimate was 12.8 ps on the safe side (correlation
record, section 7).

3. Detailed route and post-route stage
--------------------------------------

The detailed router took 23 iterations and 44 minutes (12 in release
1.1), holding one short on M6 between two nets from the 13th to the 22nd::

   19079, 4069, 2868, 326, 133, 96, 49, 44, 41, 41, 38, 38, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0

Wire 571,594 um (562,728 um in release 1.1). Extracted, setup read
-33.5 ps at SS and hold +12.0 ps at FF. In the first pass the fix changed
nothing and the threshold-voltage swap took setup to +16.5 ps with 174
cells (669 in release 1.1).

4. Port-register skew
---------------------

The first sign-off failed only ``clocks`` (and ``record``, for the cell
area that the islands add)::

   fail port_skew/func/SS/clk: 0.048831 ns (at most 0.04545), u_write.data_out[441]$_DFF_P_/CLK at 0.3028, mean 0.2539; 1 of 1602 port registers over

That register is the first of a chain, so its SI is timed from
``scan_in``. Its gate clone, ``u_write.g_stage[4].u_gate.u_cell_clone_11``,
was hung on a leaf net, a level below the other gates, and its 28
registers came a leaf buffer's 52 ps late. This is the case that the
review of the 1.1 clock plan foresaw (design review, finding K1). The
post-route stage now first moves each gate whose port registers arrive
more than 38 ps after the mean at SS one level up, to its buffer's input
net, in a session of its own: moved within the fix's session, the pin left
the estimator inconsistent and the next repair stopped with EST-0104. The
moved gates' clock nets get new guides there and are routed by the fix::

   ECO port gates: u_write.g_stage\[4\].u_gate.u_cell_clone_11 (port registers 48.8 ps after the mean) from clknet_leaf_152_clk to clknet_4_7__leaf_clk
   ECO port gates: u_parser.u_gate_lanes.u_cell_clone_5 (port registers 40.7 ps after the mean) from clknet_leaf_153_clk to clknet_4_6__leaf_clk
   ECO port gates: 1602 port registers, latest 48.8 ps after the mean of 253.9 ps at SS, 2 gates moved

The registers behind those gates now launch earlier, and the fix repaired
hold to 10 ps with 33 buffers at the moved nets' estimates. Once
extracted, hold read -0.8 ps at FF on a scan link of the lane registers,
so a second round of the fix on its own extracted result now follows
whenever hold at FF is under 10 ps. It added 23 buffers and left +9.5 ps.
The swap then took setup to +16.5 ps with 227 cells::

   ECO vt: 227 cells swapped, worst setup endpoint 16.5 ps, threshold voltages R 39496 L 22109 SL 2428
   ECO after   slow setup WNS     16.5 ps  TNS        0.0 ps  hold WNS     41.9 ps  TNS        0.0 ps
   ECO after   fast setup WNS    200.9 ps  TNS        0.0 ps  hold WNS      9.5 ps  TNS        0.0 ps

5. Sign-off
-----------

The sign-off of the final database and the own scripts gave::

   SIGNOFF FAIL vienne_ere (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   fail cell_area_um2: 8266.3, recorded as 8061.5 (within 161)
   reset_sim: 0 failure(s)
   scan_shift: 0 failure(s)
   PASS reach: worst 20.79 um (hold15147, island 32), 0 of 57642 cells beyond 30 um, mean 5.19 um
   SPARES area 151.8 um2 of spare cells, 1.84% of 8266.3 um2 of standard cells

The cell area grew by the islands' 151.8 um2 and 53 um2 of repair, 2.5% in
all, more than the record's 2%. The run was therefore recorded again
(``signoff run --record``), and the release run (``--release``) on the same
database followed (run record release_1_2). The floorplan and scan check
passed every item (53.20% at the start, 16 chains of 564 to 565 flops, SLVT
4.1%). Every spare check passed on the final database. The main figures
are listed below against release 1.1.

.. list-table:: Sign-off figures, release 1.1 against run signoff_eighth
   :header-rows: 1

   * - Figure
     - 1.1 (``signoff_seventh``)
     - signoff_eighth
   * - Setup at SS, func and bist (ps)
     - +16.9
     - +16.5
   * - Hold, every mode, at FF / TT / SS (ps)
     - +14.4 / +25.7 / +33.3
     - +8.9 / +25.1 / +41.9
   * - Mean register latency, SS / TT / FF (ps)
     - 247.1 / 189.8 / 159.5
     - 255.1 / 197.2 / 166.8
   * - Port registers from the mean, SS (ps)
     - 35.3
     - 41.7 (``u_completion.g_entry[29].entry[33]``)
   * - Register clock slew at TT (ps)
     - 53.3
     - 52.7
   * - Clock power at TT (mW)
     - 7.30
     - 7.32
   * - Workload power at TT (mW)
     - 202.10
     - 202.37
   * - Leakage at TT (mW)
     - 2.91
     - 2.91
   * - Static drop (worst rail)
     - 1.93%
     - 2.02%
   * - Placed cells, cell area
     - 57,059, 8,061.5 um2
     - 59,066, 8,266.3 um2
   * - Utilization (sign-off's figure)
     - 58.8%
     - 59.7%
   * - Worst electrical slew, SS (ps)
     - 317.6
     - 287.2
   * - Wire length (um)
     - 562,728
     - 571,050

Hold at FF is the same in every mode and lies on ``scan_in[15]`` into the
first flop of chain 15, `u_completion.g_entry[17].entry[34]`, a gated
register: the islands' flops changed the chains' order, and that chain
now starts at a register that arrives late, so the port's zero input delay
meets a late capture. It is 5.5 ps under release 1.1 and 0.9 ps over the
goal. Latency grew by 8 ps at SS, within the goal, and its cause was not
analysed. Clock power rose by 0.02 mW with the 89 spare flops on the tree,
and the workload power by 0.27 mW. The spares' own share of that was not
separated from the repair cells that changed with them, since the
command's report gives no figure by cell group. The power figures rest on the typical-only macro views and are estimates.

6. Not checked
--------------

The command's DRC deck ran on 48 of 238 windows and its LVS traced metal
to pins without device extraction, as in release 1.1. The spares' own
share of the power was not measured apart.
