.. ============================================================================
.. placed_checks.rst: supply drop and reset paths on the placed trial
.. ============================================================================

Supply Drop and Reset Paths on the Placed Trial
===============================================

1. Runs
-------

Two scripts read ``3_place.odb`` of the placement trial with
the ``func`` SDC and placement parasitics, and write nothing back into it. Each
took about two minutes on four threads::

   openroad -no_init -exit -threads 4 flow/ir_estimate.tcl
   openroad -no_init -exit -threads 4 flow/reset_paths.tcl

``flow/ir_estimate.tcl`` reads the TT Liberty of the LVT, RVT and SLVT cells
and the three fakeregfile views, and solves the static drop of VDD and VSS in
PSM. ``flow/reset_paths.tcl`` reads the SS Liberty with the same macro views
and times the reset tree and the port registers. The SDC is read in place, so
its sourced files are found beside it, and the session's units are ps, fF and
kohm, as the SDC expects.

2. Supply Drop
--------------

No workload activity exists for this netlist yet. An activity of 0.15
transitions a cycle (duty 0.5) on every net other than the clock gives the
cells 25.0 mW at TT, the figure of the power plan. With the default
propagation from the inputs the cells draw 66 mW instead. Each macro is given
its power from the locked limits (1.5 mW for fakeregfile_64x64 and
fakeregfile_32x46, 2.5 mW for fakeregfile_128x64), 35.0 mW in all.

Note that PSM adds the power of ``set_pdnsim_inst_power`` to the instance's
own Liberty power instead of replacing it. Setting 1.5 mW on every macro raised
the worst VDD drop of a trial from 44.6 to 55.3 mV, and the fakeregfile views
give each macro about 6 mW with its clock running. The script therefore sets
each macro to its budget less its Liberty power. The currents then total
60.0 mW, and the "Total power" line of the IR report, which counts the set
value in place of the Liberty power, reads -73.5 mW.

M8 and M9 have no resistance in the platform. They were given 8.4e-3 and
8.9e-3 kohm/um by ``set_layer_rc``, which PSM scales by the layer's minimum
width of 0.04 um to 0.336 and 0.356 ohm per square. The other layers and the
vias keep the platform's values. Each rail has six M9 block pins, each a full
strap of 1.6 x 166 um at a 21.6 um pitch. PSM feeds a net from its placed pin
shapes whenever it has any, so ``-source_type`` does not apply. The supply is
0.7 V.

The tool's own lines::

   Group                  Internal  Switching    Leakage      Total
   Sequential             1.41e-02   1.26e-03   2.33e-05   1.53e-02   9.7%
   Combinational          2.84e-03   5.40e-03   1.74e-05   8.26e-03   5.2%
   Clock                  8.79e-05   1.38e-03   1.65e-08   1.47e-03   0.9%
   IR_ESTIMATE macros 22, 35.0 mW
   Net              : VDD
   Average IR drop  : 4.17e-03 V
   Worstcase IR drop: 2.53e-02 V
   Percentage drop  : 3.62 %
   Net              : VSS
   Average IR drop  : 3.79e-03 V
   Worstcase IR drop: 2.67e-02 V
   Percentage drop  : 3.81 %

The drop per rail is listed below against the 3% limit (21 mV).

.. list-table:: Static drop at 60 mW, placed database, estimate
   :header-rows: 1

   * - Rail
     - Worst (mV)
     - Worst (%)
     - Average (mV)
     - Worst beyond the two gates (mV)
     - Cell pins over 21 mV
   * - VDD
     - 25.3
     - 3.62
     - 4.17
     - 11.8 (1.7 %)
     - 24 of 52,917
   * - VSS
     - 26.7
     - 3.81
     - 3.79
     - 11.5 (1.6 %)
     - 11 of 52,917

Both rails exceed the limit, at two points only. The worst pins lie on one
row each beside the west edge of a context bank, at the clock gates
``u_write.g_stage[4].u_gate.u_cell`` (x 46.3 um, y 79.7 um) and
``u_write.g_stage[3].u_gate.u_cell`` (y 112.1 um). Before the clock tree each
ICGx1 drives its whole gated net alone (909 and 512 flops), so 0.24 and
0.14 mW are drawn at a single rail point. Farther than 10 um from these two
gates the worst drop is 11.8 mV on VDD and 11.5 mV on VSS, at the macro
``u_freeline.g_lane[2].u_fifo.u_macro`` on the north edge.

Three scratch variants of the VDD run, each with one group of layers made
ideal, show where the worst drop is taken. The followpins dominate, and the
5.5 mV sum of the grid derivation in ``flow/pdn.tcl`` leaves out the vias and
any concentrated load.

.. list-table:: Worst VDD drop with one group of layers made ideal
   :header-rows: 1

   * - Ideal layers
     - Worst VDD drop (mV)
   * - none
     - 25.3
   * - M1 and M2
     - 11.7
   * - V1 to V8
     - 17.0
   * - M5 to M8
     - 17.8

3. Reset Distribution
---------------------

Synthesis merged the ten unit copies of ``reset_stage`` into one register,
which keeps the name ``reset_top``, so the tree has three registers. The worst
setup slack at SS from each of them is listed below, with the number of timed
endpoints reached.

.. list-table:: Reset paths, func, SS, ideal clock
   :header-rows: 1

   * - From
     - Endpoints
     - Worst endpoint
     - Slack (ps)
   * - ``rst_n``
     - 1
     - ``reset_capture``
     - 201.24
   * - ``reset_capture``
     - 417
     - ``u_registers.g_counter[5].value[25]``
     - 237.26
   * - ``reset_stage``
     - 478
     - ``u_registers.g_counter[6].value[31]``
     - 93.40
   * - ``reset_top`` (unit copies)
     - 1,484
     - ``u_completion.g_bank[1].read_address[5]``
     - 132.41

The tool's own lines::

   reset_capture$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  855.21  653.96  201.24 (MET)
   RESET_PATHS rst_n reaches 1 register(s): {reset_capture$_DFF_P_}
   u_registers.g_counter[5].value[25]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  855.18  617.92  237.26 (MET)
   u_registers.g_counter[6].value[31]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  855.53  762.13   93.40 (MET)
   u_completion.g_bank[1].read_address[5]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  855.50  723.09  132.41 (MET)
   RESET_PATHS port registers 1602 of 8966

The script fails when ``rst_n`` reaches any register other than
``reset_capture``. On a scratch copy of the database with the D input of
``fab_sop_s0`` moved onto ``rst_n`` it stopped as expected::

   RESET_PATHS rst_n reaches 2 register(s): {fab_sop_s0$_DFF_P_} {reset_capture$_DFF_P_}
   Error: reset_paths.tcl, 71 rst_n must reach reset_capture alone

A port register has a timed path from an input port or to an output port.
Ports held by case analysis (``scan_en``, ``test_mode``) time none. The port
registers are grouped by port below.

.. list-table:: Port registers, func
   :header-rows: 1

   * - Ports
     - Registers
     - RTL registers
   * - ``rst_n``
     - 1
     - ``reset_capture``
   * - ``fab_*``, ``fl_*``, ``reg_*``, ``cq_credit``
     - 747
     - ``*_s0`` input registers
   * - ``lw_*``, ``cq_*``, ``fab_credit``, ``fl_credit``, ``reg_*``
     - 828
     - output registers of the same names
   * - ``scan_in``
     - 16
     - chain heads, among them ``u_context.live_table``,
       ``u_completion.g_entry.entry`` and ``u_write.stage_data``
   * - ``scan_out``
     - 16
     - chain tails, among them ``u_context.live_table`` and
       ``u_completion.g_entry.entry``

Of 8,966 registers, 1,602 are port registers, and ``rst_n`` reaches one. Apart
from the scan chain ends every port register is an input or output register.
The chain ends count because OpenSTA times the SI setup check of a scan flop
with ``scan_en`` held at 0, so 32 registers inside the block have a
``scan_in`` or ``scan_out`` path in ``func``.

4. Not Checked
--------------

The drop is an estimate. It rests on placement, without routing, clock tree,
fill or decap, on a set activity in place of the workload, on the
typical-only macro views with their power taken from the limits, and on
8.4e-3 and 8.9e-3 kohm/um for M8 and M9, where the sign-off notes give
1e-2. Current density was not judged. Reset slack uses ideal clocks and
placement parasitics. ``signoff`` ir and clocks port_skew were not run on
this database.
