# =============================================================================
# cycles_paths.tcl: BIST_CYCLES count paths in one sign-off mode
# =============================================================================

# The final database of CYCLES_DB with its parasitics at both corners and the
# mode's SDC (CYCLES_MODE), as the holds step of an ECO loads them. Lists
# every bist_cycles register's D pin with its setup and hold slack at each
# corner, and the worst setup and hold path into them, and fails where a
# register is not timed.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CYCLES_DB).odb
foreach corner {slow fast} {
    read_spef -corner $corner $::env(CYCLES_DB).spef
}
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/$::env(CYCLES_MODE).sdc
set_propagated_clock [all_clocks]

set pins [get_pins -of_objects [get_cells {u_registers.bist_cycles*}] -filter "lib_pin_name == D"]
if {[llength $pins] != 16} {
    error "expected 16 bist_cycles D pins, found [llength $pins]"
}
set untimed 0
foreach corner {slow fast} {
    foreach pin $pins {
        # A later search frees the paths of the one before, so each slack
        # is read at once.
        set slacks {}
        foreach delay {max min} {
            set paths [find_timing_paths -to $pin -path_delay $delay -scenes $corner]
            if {[llength $paths] > 0} {
                lappend slacks [get_property [lindex $paths 0] slack]
            }
        }
        if {[llength $slacks] != 2} {
            puts "CYCLES $::env(CYCLES_MODE) $corner [get_full_name $pin] untimed"
            incr untimed
            continue
        }
        puts [format "CYCLES %s %-4s %-44s setup %7.1f ps  hold %7.1f ps" $::env(CYCLES_MODE) $corner \
            [get_full_name $pin] {*}$slacks]
    }
    if {$untimed == 0} {
        report_checks -to $pins -path_delay max -scenes $corner -format full_clock_expanded
        report_checks -to $pins -path_delay min -scenes $corner -format full_clock_expanded
    }
}
if {$untimed > 0} {
    error "$untimed bist_cycles D pins are not timed in $::env(CYCLES_MODE)"
}
puts "CYCLES $::env(CYCLES_MODE) done"
exit
