# =============================================================================
# place_check.tcl: legality, supplies and constraints after placement
# =============================================================================

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
check_placement -verbose

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
# Cells added by repair get their supply pins here.
global_connect
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_grid_$net.rpt
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
if {![check_setup -verbose]} {
    error "check_setup found unclocked, unconstrained or looped timing points (listed above)"
}
