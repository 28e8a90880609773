# =============================================================================
# mode_check.tcl: one sign-off mode's SDC on the placed database
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# The flow's make rule fails on any warning or error printed between the two
# marker lines, such as a name that matches nothing.
puts "MODE_CHECK $::env(CHECK_MODE) read_sdc"
read_sdc $::env(CONSTRAINTS_DIR)/$::env(CHECK_MODE).sdc
puts "MODE_CHECK $::env(CHECK_MODE) sdc done"

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift every gated register would read as unclocked. For this check alone the
# scan enable is held on the flops' SE pins instead of the port.
if {$::env(CHECK_MODE) eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
}

if {![check_setup -verbose]} {
    error "$::env(CHECK_MODE): check_setup found unclocked, unconstrained or looped timing points"
}

# -----------------------------------------------------------------------------
# Slack with placement parasitics and ideal clocks
# -----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
foreach name {slow fast} {
    set corner [sta::find_corner $name]
    puts [format "MODE_CHECK %-5s %-4s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" \
        $::env(CHECK_MODE) $name \
        [sta::time_sta_ui [sta::worst_slack_corner $corner max]] \
        [sta::time_sta_ui [sta::total_negative_slack_corner_cmd $corner max]] \
        [sta::time_sta_ui [sta::worst_slack_corner $corner min]]]
}
