# =============================================================================
# flow.sdc: implementation constraints covering every mode
# =============================================================================

set constraints [file dirname [file normalize [info script]]]
if {[info exists ::env(CONSTRAINTS_DIR)]} {
    set constraints $::env(CONSTRAINTS_DIR)
}

set clock_period 909
source $constraints/common.tcl

# scan_en, test_mode and the BIST select are left free, so that placement and
# repair see functional, BIST and shift paths together at the functional
# period, shift paths get hold repair, and each sign-off mode is a subset.
source $constraints/interfaces.tcl
