# =============================================================================
# post_grt.tcl: slack and clock figures after global routing
# =============================================================================

foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "GRT %-4s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
foreach corner {slow fast} {
    report_clock_skew -setup -scenes $corner
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
