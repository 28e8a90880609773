# =============================================================================
# bist_select.tcl: inverted output pin of the BIST select register
# =============================================================================

# The flop keeps its register's name through synthesis and the scan swap.
# DFFHQN and SDFH have only QN, which synthesis maps as the inverse of the
# register, so QN is 1 while BIST select is 0.
set bist_select_n [get_pins -quiet -of_objects \
    [get_cells -quiet -filter "is_sequential == true" u_registers?bist_select*] \
    -filter "direction == output"]
if {[llength $bist_select_n] != 1} {
    error "expected one output pin on register u_registers/bist_select, found [llength $bist_select_n]"
}
