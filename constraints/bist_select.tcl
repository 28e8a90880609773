# =============================================================================
# bist_select.tcl: inverted output pin of the BIST select register
# =============================================================================

# The flop keeps its register's name through synthesis and the scan swap,
# with a suffix from synthesis. DFFHQN and SDFH have only QN, which synthesis
# maps as the inverse of the register, so QN is 1 while BIST select is 0.
set bist_select_n {}
foreach pin [all_registers -output_pins] {
    if {[regexp {^u_registers.bist_select(\$[^/]*)?/} [get_full_name $pin]]} {
        lappend bist_select_n $pin
    }
}
if {[llength $bist_select_n] != 1} {
    error "expected one output pin on register u_registers/bist_select, found [llength $bist_select_n]"
}
