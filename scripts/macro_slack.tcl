# =============================================================================
# macro_slack.tcl: setup slack into and out of every macro
# =============================================================================
# openroad -no_init -threads 2 -exit scripts/macro_slack.tcl, with SLACK_ODB
# (a routed database) and SLACK_SPEF (its parasitics at SS) set

set project [file normalize [file dirname [info script]]/..]

# -----------------------------------------------------------------------------
# Slow libraries, database, constraints and parasitics
# -----------------------------------------------------------------------------
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ SIMPLE AO OA INVBUF} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
}
foreach macro {fakeregfile_64x64 fakeregfile_32x46 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

read_db $::env(SLACK_ODB)
read_spef $::env(SLACK_SPEF)

# The port budgets count from the mean clock arrival, which the constraints
# measure only on a built tree.
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
set_propagated_clock [all_clocks]
report_units

# -----------------------------------------------------------------------------
# Slack by macro
# -----------------------------------------------------------------------------
# The write side is the worst setup slack at the macro's data, address and
# enable pins, the read side the worst over paths that its read data starts.
# A later macro clock by d ps adds d to the first and takes d from the
# second, so a clock shift alone can close a macro only where the sum of the
# two is positive.
puts [format "MACRO_SLACK setup WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set macros [get_cells -filter "ref_name =~ fakeregfile*"]
if {[llength $macros] == 0} {
    error "no macro in $::env(SLACK_ODB)"
}
set rows {}
foreach macro $macros {
    set name [get_full_name $macro]
    set write inf
    set read inf
    foreach pin [get_pins -of_objects $macro] {
        if {[sta::is_clock $pin]} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            set write [expr {min($write, $slack)}]
        } elseif {[get_property $pin direction] eq "output"} {
            set read [expr {min($read, $slack)}]
        }
    }
    if {$write eq "inf" || $read eq "inf"} {
        error "$name has no timed write or read pin"
    }
    lappend rows [list $name [get_property $macro ref_name] $write $read [expr {$write + $read}]]
}
foreach row [lsort -real -index 4 $rows] {
    puts [format "MACRO_SLACK %-52s %-18s write %7.1f  read %7.1f  sum %7.1f ps" {*}$row]
}
puts "MACRO_SLACK [llength $rows] macros"
