# =============================================================================
# func.sdc: functional mode at 1.1 GHz
# =============================================================================

set constraints [file dirname [file normalize [info script]]]
if {[info exists ::env(CONSTRAINTS_DIR)]} {
    set constraints $::env(CONSTRAINTS_DIR)
}

set clock_period 909
source $constraints/common.tcl

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Scan is idle in this mode: the scan flops take D and every clock gate
# follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# Test mode holds the macro enables low, so functional macro paths need it off.
set_case_analysis 0 [get_ports test_mode]

source $constraints/bist_select.tcl

# The BIST select register is 0 outside a BIST run, so every collar passes the
# functional inputs to its macro. Its flop drives the inverse.
set_case_analysis 1 $bist_select_n

source $constraints/interfaces.tcl
