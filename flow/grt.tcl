# =============================================================================
# grt.tcl: routing layers and capacity before global routing
# =============================================================================

# Signals on M2 to M7 and the clock tree on M5 to M7, whose estimate the tree
# was built with.
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# M6 reserve
# -----------------------------------------------------------------------------
# Macros block M1 to M4, so M6 is the only horizontal layer across the
# context array and the FIFO row, and the beat crosses it there. With the
# stock 25% reserve the first run overflowed only there, by one to three
# tracks a tile. Those wires run straight over the macros without pins, so
# M6 keeps a 5% reserve.
set_global_routing_layer_adjustment M6 0.05
