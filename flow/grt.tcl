# =============================================================================
# grt.tcl: routing layers and capacity before global routing
# =============================================================================

# Signals on M2 to M7 and the clock tree on M5 to M7, whose estimate the tree
# was built with.
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# Layer capacitance
# -----------------------------------------------------------------------------
# The platform's layer capacitance is 5 to 27% under what the extraction
# gives per um of routed wire, most of it coupling in the context array's
# channels, and the detailed router moves wire from M6 and M7 down to M3 to
# M5. Release 1.1 read +10.3 ps of setup at SS at this stage and -89.0 ps
# once routed and extracted. The capacitance per um below is the extraction's
# fit over 58,626 signal nets, scaled by each layer's routed length over its
# guide length, and read -59.5 ps on the same database (run record
# correlation). Resistance stays at the platform's figures, which are at or
# above the extraction's.
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.934E-01
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.727E-01
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 2.447E-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.915E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 2.113E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 2.005E-01

# -----------------------------------------------------------------------------
# M6 reserve
# -----------------------------------------------------------------------------
# Macros block M1 to M4, so M6 is the only horizontal layer across the
# context array and the FIFO row, and the beat crosses it there. With the
# stock 25% reserve the first run overflowed only there, by one to three
# tracks a tile, and with 5% an overflow of 40 was left in five tiles
# (run record route_first). Those wires run straight over the macros,
# where M6 has no pins to reach, so M6 keeps no reserve.
set_global_routing_layer_adjustment M6 0.0

# Any overflow left after the congestion passes is handed to the detailed
# router rather than stopping the flow: the router's violation count after
# detailed routing and the sign-off DRC judge the result, and the stage log
# keeps the overflow table.
if {[lsearch -exact $::env(GLOBAL_ROUTE_ARGS) -allow_congestion] < 0} {
    set ::env(GLOBAL_ROUTE_ARGS) "$::env(GLOBAL_ROUTE_ARGS) -allow_congestion"
}

# -----------------------------------------------------------------------------
# Repair after global routing
# -----------------------------------------------------------------------------
# Setup, hold and electrical repair run here as usual. On the first
# floorplan hold repair was left out: clock nets detoured round the full M6
# over the array, and repair chased skews of up to 150 ps at scan links with
# thousands of delay buffers (run record route_second). On the split array
# the clock nets no longer detour, the port-register skew is 17 ps and hold
# at FF was -47 ps before repair (run record route_third), so hold is
# repaired here with the flow's margin, and what routing adds is left to
# the post-route stage (flow/eco.tcl). Setup gets 10 ps of margin for the
# detailed router's detours.
set ::env(SETUP_SLACK_MARGIN) 10

# The global router is resistance-aware, for the first route and for the
# incremental routes of the repairs. Routed plainly, the global route gave
# the macros' write-data nets detours that doubled their capacitance, and
# the repaired database's global route read -107.9 ps of setup at SS where
# the resistance-aware one read -2.3 ps (run record eco, section 6.2).
# Slew and capacitance are repaired to 80% of the library limits, as in the
# post-route repair, since the routed wires on M2 and M3 are more resistive
# than the estimate: a net of 107 loads in a 25 um column saw 328 ps of slew
# at FF after routing against the library's 320 (run record eco, section 7).
set ::env(ENABLE_RESISTANCE_AWARE) 1
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
