.. ============================================================================
.. error_seen_eco.rst: ERROR_SEEN register in metal on the 1.2 base
.. ============================================================================

ERROR_SEEN Metal-Only ECO on the Release 1.2 Base
=================================================

1. Run
------

The ECO stage (``make eco-error-seen``, ``flow/error_seen.tcl``) ran on a
copy of the final database of run ``signoff_eighth`` (release 1.2), with
the scripts of commit 02f4e4c, at 14 threads for the route. It lists every
endpoint under +12 ps of hold in each mode, takes 26 spare gates and 4
spare flops for the register (specification, section 14.5, with the spare
map generated from this run), repairs hold with spare delay cells, routes
the 137 touched nets, and runs the flow's fill, final report, GDS and its
own report and hold lists on the result. The patched copy of the sources
was synthesized with the base's settings (``make error-seen-synth``), and
its sign-off ran with ``signoff/vienne_ere_error_seen.toml``. The release
run of 1.3 repeated all of it from a clean clone (run record
``release_1_3``).

The stage's own lines::

   ERROR SEEN ECO: 26 gates and 4 flops taken
   ERROR SEEN ECO hold repair: 28 endpoints through spare delay cells
   ERROR SEEN ECO route: 137 nets to route
   ERROR SEEN ECO route: 0 router violations left
   ERROR SEEN ECO after  slow setup WNS     16.5 ps  hold WNS     41.9 ps
   ERROR SEEN ECO after  fast setup WNS    200.5 ps  hold WNS     11.3 ps

2. New logic
------------

The routed endpoints of the new logic, setup at SS and hold at FF, are
listed below (the full map with the nets' lengths is the specification's
section 14.5.3). The tightest is the read data register of bit 2, whose
read gate lies 17 um from it in island 56.

===================================  ============  ===========
Endpoint                             Setup (ps)    Hold (ps)
===================================  ============  ===========
Flag flops' D (four)                 173.4 to 233.6  44.8 to 64.3
`u_registers.rdata[0]` D             49.1          46.3
`u_registers.rdata[1]` D             50.5          46.5
`u_registers.rdata[2]` D             27.6          59.7
`u_registers.rdata[3]` D             77.8          37.7
===================================  ============  ===========

The longest new nets are `error_seen_write_n` (66.5 um to the four flag
islands) and `error_seen_read` (41.7 um to the four read gates), each driven
by an x1 spare. The sign-off's electrical check found no slew over its limit.

3. Hold repair
--------------

Each session reads one mode's SDC on the database with its extracted
parasitics, the flow's SDC as a fourth list. Before the change, the
endpoints under +10 ps at FF were the following (none at SS in any mode):

==========  ==========================================================  =========
Mode        Endpoint                                                    Hold (ps)
==========  ==========================================================  =========
func, bist  `u_completion.g_entry[17].entry[34]` SI (from `scan_in[15]`)  8.2
func, bist  `u_completion.g_entry[5].entry[41]` D                          9.5
shift       `fab_data_s0[488]` D                                          5.4
shift       `fab_data_s0[466]` D                                          8.3
shift       `fab_data_s0[429]` D                                          9.6
shift       `fab_data_s0[495]` D                                          9.8
flow        `u_completion.g_entry[5].entry[41]` D                          9.5
==========  ==========================================================  =========

The sign-off of the base read +8.9 ps on the first, 0.7 ps more than this
session, and its report of the five worst in `shift` did not hold the port
inputs listed here. 23 endpoints in `func` and
`bist` were under +12 ps, and 5 in `shift`. All 28 took a spare `HB1xp67`
in series with their pin; none lost its cell to the setup guard, and the
least setup after insertion before routing was 105.8 ps (`scan_in[15]`'s
flop, 130.6 ps before). After the change no endpoint is under +10 ps in any
mode or corner. The four lowest, at FF in `func`, `bist` and the flow's
SDC, are 11.3 ps (`u_completion.g_entry[15].entry[42]` D), 11.6 ps (two) and
11.9 ps, endpoints that were above 12 ps before and lost a little to the new
wires beside them. The sign-off gives +11.3 ps as the worst hold at FF.

4. Sign-off
-----------

The sign-off of the ECO gave::

   SIGNOFF FAIL vienne_ere_error_seen (not signed off): 28 passed; failed: record; open: equiv;
   not applicable: antenna, rebuilt, levels, faults

The record check had no figures of this configuration yet, and the
figures were then recorded (``--record``). Its figures, against the 1.2
base (run ``signoff_eighth``), are listed below.

==============================  ================  ================
Figure                          1.2 base          ECO
==============================  ================  ================
Setup at SS, func and bist      +16.5 ps          +16.5 ps
Hold, every mode, FF            +8.9 ps           +11.3 ps
Mean register latency at SS     255.1 ps          255.4 ps
Port registers from the mean    41.7 ps           42.5 ps
Clock power at TT               7.32 mW           7.32 mW
Power at TT (estimate)          202.37 mW         202.35 mW
Cells added, removed, moved     -                 0, 0, 0
Cells resized                   -                 0
Nets rerouted                   -                 147
Static drop                     2.02%             2.02%
Coverage, lines and branches    100%, 99.2%       100%, 99.6%
Mutants                         28 of 30, 19 of 20  28 of 30, 19 of 20
==============================  ================  ================

`frozen` passed all seven kept items (base layers, placement, pins, pin
order, outline, ports, clock tree). `rtl` proved the ECO netlist equal to
the patched RTL, with 128 of 31,589 compare points (the CRC XOR terms)
resting on 20,000 random cycles as in the base. `gatesim` ran the patched
bench on the patched synthesis and on the ECO netlist. Every goal passed,
including the ECO's own (hold at least 10 ps, no cell added, removed, moved
or resized).

5. Equivalence with the resynthesis
-----------------------------------

`equiv` first found five registers without a partner and 57 next states
different. Yosys numbers 47 registers of the parser's lane array and two
CRC registers by a counter, and the patched RTL shifted the counter by 118,
so the same registers carried other numbers. ``flow/register_names.py``
now gives them the base's names in order, pair by pair checked for source
line and cell. `equiv` then left 122 next states of `u_crc.chunk_term` and
`u_crc.carried_state` undecided after its 50,000-conflict SAT::

   ERROR equiv  5 of 6 items passed, 439 s
         error registers: 122 of 9032 registers' next states are undecided

The resynthesis maps the CRC's XOR trees differently from the base's
synthesis, which the ECO netlist keeps, and the same cones are the ones
that `rtl` leaves to random cycles. The item stands open as a `tool:` row
of the pending list. ``scripts/register_compare.py`` (``make
eco-registers``) stands in: it pairs every register of the two netlists
(the four flags with their spare flops, which store the inverse), gives
each pair, port and macro output one random value in both, and compares
every register's next state with `scan_en` and `test_mode` at 0. On 1,024
vectors all 8,948 pairs agree, and 85 free spare flops have no partner, as
they should. An XOR term that differs differs on half of the vectors, so
none of the undecided cones can hide from 1,024 of them. Its failing case
(``make eco-registers-bad``) pairs two CRC terms of the base wrongly and
fails on 504 of 1,024 vectors.

6. Power and spares
-------------------

``make spare-power`` measures the `spare*` instances on the sign-off's
workload activity at TT with the final parasitics. The spares draw
0.125 mW in the base and 0.128 mW in the ECO, 0.075% and 0.077% of the
167.0 mW of the standard cells (0.06% of the sign-off's 202.4 mW, which adds
the macros' estimates). Almost all of it is the 89 spare flops' clock
pins. The taken gates and delay cells add 3 uW.

7. Own scripts on the ECO
-------------------------

``make eco-error-seen-checks`` passed on this database: the floorplan, pin,
Vt, chain and utilization check (16 chains of 564 to 565 flops, SLVT 4.1%),
the reset simulation of the patched RTL and its failing case (every run
fails on `reg_rdata` at the read of 0x068 with the flags' reset removed),
the scan shift through all 16 chains, the spare check with the used list
(58 spares taken, every other spare still tied) and the BIST test on the
ECO netlist (all 22 macros in 1,286 cycles).

8. Not checked
--------------

The hold sessions time registers behind clock gates that a mode holds
enabled only where OpenSTA passes the clock, so in `bist` and `shift` the
sign-off's own hold figure is the judge. The spare power is an own
measurement with the sign-off's activity, not the sign-off's figure.
