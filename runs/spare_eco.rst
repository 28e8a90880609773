.. ============================================================================
.. spare_eco.rst: metal-only ECO trial on a copy of the release 1.2 base
.. ============================================================================

Spare-Cell ECO Trial on the Release 1.2 Base
============================================

1. Procedure
------------

``make spare-eco`` copies the base's final database, SDC and extracted
parasitics into a flow variant of its own (``spare_eco``) and runs
``flow/spare_eco.tcl`` on the copy. With spares only, and no cell added,
removed, moved or resized, the script makes three changes, routes the
touched nets with an incremental global route and the detailed router,
and writes the routed database. The flow's own fill, final report and GDS
steps follow, and a report session reads the new database with its own
extraction. ``make spare-eco-signoff`` then runs the sign-off on it with
``signoff/vienne_ere_eco.toml``: the locked limits, the release goals of
``signoff/vienne_ere.goals.toml``, a frozen table with the base's final
database as its start (base layers, placement, pins, pin order, outline,
ports and clock tree kept), and goals of its own that no cell is added,
removed, moved or resized. ``make signoff`` runs both after the base's
sign-off. Each spare and tie net is released from dont_touch for its
change and held again before the route (design review, finding R1).

2. Changes
----------

The changes of the trial on the base of run ``signoff_eighth`` (commit
6e7f483) are listed below with the script's lines.

(a) The base's worst electrical slew, 287.2 ps at SS at ``output2611/Y``,
the output buffer of port ``lw_data[366]``, which the sign-off also names,
goes through the `BUFx4f` of the island nearest the port pin on the way from
the buffer. The spare then drives the port, and the old buffer drives only
the spare::

   SPARE ECO (a): net lw_data[366], 287.2 ps at output2611/Y, port lw_data[366] onto spare_61_buf4_0 at 11.7 um from their centre

A first version of the script looked at load pins alone and took the net
with the worst slew at a load (279.9 ps at ``u_write._45824_/B``); its
trial on the same base passed the sign-off but left the sign-off's worst
slew where it was, so the driver pins were added. The second version moved
the port itself onto a new net. Its sign-off failed ``structure``, ``equiv``
and ``rtl`` with a loop and fighting drivers on ``lw_data[366]``: the old
net kept the port's name, and the netlist joined it to the port. The spare
now drives the port's own net, and the old buffer a new one.

(b) A net of one load with at least 150 ps of setup slack, whose load lies
within 10 um of a free `NAND2x1`, is driven again through that `nand2`
(its second input moved from the island's low to its high tie) and an
`INVx2` of the same island, which keeps its function::

   SPARE ECO (b): net _00054_ to place11250/A through spare_60_nand2_1 and spare_60_inv_1

(c) The spare flop nearest the die's centre takes, as D, the QN net of the
nearby flop (of the 20 nearest) that gives it the least hold slack at FF,
so that a spare register captures on the running clock while its QN stays
on its scan link alone. Under the flow's 22 ps hold margin the D input
goes through one of the island's `HB1xp67` delay cells::

   SPARE ECO (c): spare_37_flop_0/D on _05722_ (QN of lw_addr\[1\]$_DFF_P_, 2.9 um away), hold 5.6 ps at FF before routing
   SPARE ECO (c): hold under 22.0 ps, D through spare_37_delay_1, hold 20.5 ps before routing
   SPARE ECO: 8 spares and tie nets held dont_touch again
   SPARE ECO route: 11 nets to route

The detailed router started from 114 violations around the port's new
route and converged in its fourth iteration.

3. Results
----------

The report session on the trial's final database, with its own extraction,
gave the figures below against the base's.

.. list-table:: Trial ECO, base against trial (ps, SS unless named)
   :header-rows: 1

   * - Figure
     - Base
     - Trial
   * - Slew of the repaired net, worst pin
     - 287.2 (``output2611/Y``)
     - 178.1 (spare input), 30.2 (spare output, the port)
   * - Worst signal slew
     - 287.2
     - 279.9 (``u_write._45824_/B``)
   * - Setup / hold at FF, ``place11250/A`` (the load driven again)
     - +202.0 / +33.9
     - +150.7 / +56.8
   * - Spare flop D, setup / hold at FF
     - tied
     - +726.0 / +23.1
   * - Spare flop SI, setup / hold at FF
     - timed in the chain
     - +679.6 / +42.6
   * - Setup WNS / hold WNS at FF, flow's extraction
     - +16.5 / +9.5
     - +16.5 / +9.5

The sign-off of the trial, recorded with ``--record``, gave SIGNOFF PASS (28 checks passed, 6 not applicable).
It judged ``frozen`` and found no change in any kept item, and ``rtl``
proved the netlist equal to the RTL::

   frozen: base_layers 0 changes, placement 0 changes, pins 0 changes, pin_order 0 changes,
           outline 0 changes, ports 0 changes, clock_tree 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 31

4. Not checked
--------------

The trial changes no function, so the bench, mutants and coverage that the
sign-off runs again only repeat the base's. Its figures of the repaired
net's slew and of the worst signal slew come from the flow's extraction
in the report session (the command has no slew figure), and the sign-off's
electrical check judges the limits only. A change that uses a spare
register functionally, with its reset built from a `nand2` (specification,
section 14.4), was not tried.
