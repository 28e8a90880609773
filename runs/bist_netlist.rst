.. ============================================================================
.. bist_netlist.rst: bench BIST run on the routed netlist
.. ============================================================================

BIST on the Routed Netlist
==========================

1. Simulation
-------------

The testbench's BIST run (``+test=bist``) was simulated on the final netlist
of run ``signoff_first`` (``6_final.v``, written by OpenROAD from the routed
database). The run brings the engine up, starts BIST through the register port
while the buffer manager still owes pointers, runs traffic, starts a second
BIST with an enable write and two beats on older credits during the march,
and runs traffic again. The bench reads ``BIST_FAIL`` after each march and
expects it to be zero over all 22 bits.

The simulation is zero-delay. No SDF is read, the specify blocks of the kit's
models are ignored, and the clock tree, delay chains and hold buffers of the
netlist are present as zero-delay cells. The bench holds ``scan_en``,
``test_mode`` and ``scan_in`` low. The parts of the simulation are listed
below.

.. list-table:: Simulation contents
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Source
   * - Design
     - ``build/route/results/asap7/vienne_ere/base/6_final.v``, copied at run
       time with every LVT and SLVT cell named as its RVT cell (18,571
       instances), because the kit ships RVT models only
   * - Logic cells
     - the kit's RVT models in ``$FLOW_HOME/platforms/asap7/verilog/stdcell``,
       read in place as libraries
   * - Scan flop (SDFHx1)
     - ``scripts/bist_netlist_cells.v`` (section 3)
   * - Clock gate (ICGx1)
     - ``sim/models/ICGx1_ASAP7_75t_R.v``
   * - Macros
     - ``sim/models/fakeregfile_*.v``
   * - Testbench
     - ``tb/`` unchanged, under ``scripts/bist_netlist_tb.sv``, which prints
       every ``BIST_FAIL`` and ``BIST_CYCLES`` read that the bench makes
   * - Simulator
     - Verilator 5.046, two-state, with ``--x-initial unique
       --x-assign unique`` and ``+verilator+rand+reset+2 +verilator+seed+1``

The run is made by ``make bist-netlist`` (``scripts/netlist_sim.mk``), which
calls::

   python3 scripts/bist_netlist.py \
     --netlist build/route/results/asap7/vienne_ere/base/6_final.v \
     --out build/bist_netlist/routed

``BIST_NETLIST`` names another netlist. The script fails on a missing file, a
sequential cell without its own model, a missing macro instance, a compile
error, a time-out (2 h to build, 1 h to run), a bench failure, a
``bist_cycles`` figure of 20,000 or more, fewer than two fail-map reads, or any
fail bit set. It also fails if ``scan_en`` or ``test_mode`` is ever seen high.
The C++ is built without optimization, which takes about two minutes on two
threads against 36 minutes with the default ``-Os``.

2. Result
---------

Every macro passed both marches. The script's lines::

   PASS macros: 22 macro instances in build/route/results/asap7/vienne_ere/base/6_final.v, 18571 LVT and SLVT cells read as RVT
   PASS compile: 11 sources and 5 kit libraries, own SDFHx1 and ICGx1 models
     FIGURE bist_cycles 1286
     second BIST: 1286 cycles
     run bist: 4364 cycles, 166 records checked, 223 lines in use, credits peak 8
   PASS bench: +test=bist passed, see /work/main/build/bist_netlist/routed/simulation.log
   PASS test pins: scan_en and test_mode low in every cycle
   PASS bist_cycles: 1286 cycles (limit 19,999), 4364 cycles simulated
   PASS macros: all 22 pass in 2 marches
   bist_netlist: 0 failure(s)

The results by macro group are listed below.

.. list-table:: BIST result on the routed netlist
   :header-rows: 1

   * - Fail bits
     - Macros
     - March 1
     - March 2
   * - 0 to 15
     - ``u_context.g_write[w].g_read[r].u_bank.u_macro`` (fakeregfile_64x64)
     - pass
     - pass
   * - 16 to 19
     - ``u_freeline.g_lane[l].u_fifo.u_macro`` (fakeregfile_32x46)
     - pass
     - pass
   * - 20, 21
     - ``u_completion.g_bank[b].u_queue.u_macro`` (fakeregfile_128x64)
     - pass
     - pass

Each march took 1,286 cycles from start to done, and the whole run 4,364
cycles (about 5 s). The same binary also passed from two other random starts
(``+verilator+seed+2`` and ``+verilator+seed+3``) and from all ones
(``+verilator+rand+reset+1``).

3. First Attempt: Kit Scan Flop Model
-------------------------------------

The first build used the kit's own SDFHx1 model. Its first march passed, but
from the traffic after it every completion record was wrong::

   FIGURE bist_cycles 1286
   BENCH FAIL cycle 1455: record context 0 count 0 flags 0000, expected context 21 count 116 flags 0000 (truncated, sequence, length, crc)
   BENCH FAIL cycle 1501: record context 0 count 0 flags 0000, expected context 0 count 203 flags 0000 (truncated, sequence, length, crc)
   run bist: 1836 cycles, 42 records checked, 383 lines in use, credits peak 6

``+test=workload`` failed the same way. The same sources under a top that
only watched the bench passed both runs, so the result depended on the order
in which the simulator evaluated the flops. The kit models the flop as a UDP
table, which Verilator runs as a blocking assignment on the clock edge. In a
zero-delay netlist a flop can therefore take the new value of a flop clocked
on the same edge. Every mismatch reported was a completion record, and the
records pass through the clock-gated staging registers of ``ere_completion``.
The platform's own ``dff.v`` replaces the plain DFFHQN cells for the same
reason, but not SDFHx1.

``scripts/bist_netlist_cells.v`` models SDFHx1 with a non-blocking update of
its function (QN takes the inverse of SI when SE is high, else of D), and it
is read before the kit's libraries, so the kit's SDFHx1 is dropped as a
duplicate. The script stops if the netlist holds any other sequential kit cell.

.. list-table:: +test=bist before and after the scan flop model
   :header-rows: 1

   * - SDFHx1 model
     - Top
     - Result
     - Cycles
   * - kit (UDP table)
     - bench
     - 20 record mismatches after the first march
     - 1,836 (stopped)
   * - kit (UDP table)
     - ``scripts/bist_netlist_tb.sv``
     - pass
     - 4,364
   * - own (non-blocking)
     - bench
     - pass
     - 4,364
   * - own (non-blocking)
     - ``scripts/bist_netlist_tb.sv``
     - pass
     - 4,364

4. Failure Check
----------------

``make bist-netlist-bad`` runs the script on a netlist copy in which bit 63 of
the read data of ``u_completion.g_bank[0].u_queue.u_macro`` loses its driver
and is tied low. That bit lies in the reserved field of the completion record,
which is written as zero, so only the BIST comparator sees the tie. The target
passes only if the script fails and names macro 20 alone::

   edit: u_completion.g_bank[0].u_queue.read_data[63] tied to 0
   FAIL bench: +test=bist failed, see /work/main/build/bist_netlist/tied/simulation.log
   FAIL macro 20: u_completion.g_bank[0].u_queue.u_macro fails in march [1, 2]
   bist_netlist rejects the tied netlist as expected

The bench itself reported ``BIST_FAIL`` as ``0x00100000`` after both marches,
and no other mismatch. A missing netlist, a truncated netlist (compile error)
and a run limit of 2 s each ended with a FAIL line and exit status 1.

5. Run on the Netlist of signoff_third
--------------------------------------

``make bist-netlist BIST_NETLIST=...`` ran the same test on the final netlist
of run ``signoff_third`` (its router's database, without repair after
routing), with the same zero-delay simulation::

   PASS sequential cells: SDFHx1 and ICGx1 only
   PASS macros: 22 macro instances in .../6_final.v, 18562 LVT and SLVT cells read as RVT
   PASS bench: +test=bist passed
   PASS test pins: scan_en and test_mode low in every cycle
   PASS bist_cycles: 1286 cycles (limit 19,999), 4364 cycles simulated
   PASS macros: all 22 pass in 2 marches
   bist_netlist: 0 failure(s)

The failing case was not run again on this netlist.

6. Run on the Netlist of signoff_sixth
--------------------------------------

``make bist-netlist`` ran on the final netlist of run ``signoff_sixth``, the
target's default ``6_final.v``, written after that run's post-route stage and
its threshold-voltage swap. The simulation is the one of section 1:
zero-delay, no SDF, the kit's RVT models with every LVT and SLVT instance
renamed to its RVT cell, the project's SDFHx1, ICGx1 and macro models, and
Verilator 5.046 in two-state mode from seed 1. The build took about 80 s on
two threads and the simulation 6 s. The script's lines::

   PASS inputs: every file present
   PASS sequential cells: SDFHx1 and ICGx1 only
   PASS macros: 22 macro instances in build/route/results/asap7/vienne_ere/base/6_final.v, 19073 LVT and SLVT cells read as RVT
   PASS compile: 11 sources and 5 kit libraries, own SDFHx1 and ICGx1 models
     FIGURE bist_cycles 1286
     second BIST: 1286 cycles
     run bist: 4364 cycles, 166 records checked, 223 lines in use, credits peak 8
   PASS bench: +test=bist passed, see /work/main/build/bist_netlist/routed/simulation.log
   PASS test pins: scan_en and test_mode low in every cycle
   PASS bist_cycles: 1286 cycles (limit 19,999), 4364 cycles simulated
   PASS macros: all 22 pass in 2 marches
   bist_netlist: 0 failure(s)

The script's table of fail bits showed every bit from 0 to 21 passing, and
the bench read ``BIST_FAIL`` as zero after both marches. The three runs on
routed netlists are compared below.

.. list-table:: BIST on the routed netlist by run
   :header-rows: 1

   * - Run
     - Netlist
     - LVT and SLVT cells read as RVT
     - Macros
     - Cycles per march
     - Cycles simulated
   * - ``signoff_first``
     - final netlist
     - 18,571
     - 22 pass in 2 marches
     - 1,286
     - 4,364
   * - ``signoff_third``
     - router's database, no repair after routing
     - 18,562
     - 22 pass in 2 marches
     - 1,286
     - 4,364
   * - ``signoff_sixth``
     - after the post-route threshold-voltage swap
     - 19,073
     - 22 pass in 2 marches
     - 1,286
     - 4,364

The failing case was not run again on this netlist.

7. Not Checked
--------------

Timing is not checked, because the run is zero-delay, so a hold violation
would not show here. Unknown values are not propagated, since the simulator
is two-state and starts every flop and macro word at a random value. Only the
BIST run of the testbench was simulated on these netlists, and scan mode was
not. The LVT and SLVT cells are taken to have the function of their RVT
cells, and SDFHx1 is simulated by the project's model, not by the kit's.
