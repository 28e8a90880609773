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

# -----------------------------------------------------------------------------
# Timing setup
# -----------------------------------------------------------------------------
# In bist and shift the BIST select or scan_en holds some ICG enables at 1.
# OpenSTA passes no clock edge through such a gate, so its registers are not
# timed in that mode and read as unconstrained. Unconstrained endpoints are
# therefore a failure in func only and are counted in the other modes.
set strict [expr {$::env(CHECK_MODE) eq "func"}]
if {![check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks]} {
    error "$::env(CHECK_MODE): check_setup found unclocked, undelayed or looped timing points"
}
if {![check_setup -unconstrained_endpoints -verbose] && $strict} {
    error "$::env(CHECK_MODE): unconstrained endpoints"
}

# -----------------------------------------------------------------------------
# Slack with placement parasitics and ideal clocks
# -----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
foreach name {slow fast} {
    set scene [sta::find_scene $name]
    puts [format "MODE_CHECK %-5s %-4s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" \
        $::env(CHECK_MODE) $name \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
