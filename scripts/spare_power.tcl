# =============================================================================
# spare_power.tcl: spare-cell power at the workload at TT
# =============================================================================

proc fail {message} {
    puts "SPARE_POWER ERROR $message"
    exit 1
}
proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    foreach file $::env($name) {
        if {![file isfile $file]} {
            fail "$name: no file $file"
        }
    }
    return $::env($name)
}
proc line {format args} {
    puts [format "SPARE_POWER $format" {*}$args]
}

set start [clock seconds]
set database [input SPARE_POWER_DB]
set spef [input SPARE_POWER_SPEF]
set sdc [input SPARE_POWER_SDC]
set activity [input SPARE_POWER_ACTIVITY]
set libraries [input SPARE_POWER_LIBS]
if {![info exists ::env(SPARE_POWER_OUT)] || $::env(SPARE_POWER_OUT) eq ""} {
    fail "SPARE_POWER_OUT is not set"
}
file mkdir $::env(SPARE_POWER_OUT)

# -----------------------------------------------------------------------------
# Typical libraries, database, constraints and parasitics
# -----------------------------------------------------------------------------
suppress_message STA 1212
foreach library $libraries {
    read_liberty $library
}
read_db $database
read_spef $spef
source $sdc

# The timer gives the pins of a clock network the clock's own activity
# whatever is annotated, so the clocks are deleted before the workload's
# activity is read. Nothing below reads a time.
delete_clock [all_clocks]

# The sign-off's annotation sets ::so::activity before it applies it.
namespace eval ::so {}
switch -glob -- $activity {
    *.vcd   { read_vcd -scope [sta::top_instance] $activity }
    *.saif  { read_saif $activity }
    *.tcl   { source $activity }
    default { fail "activity file $activity is neither VCD, SAIF nor a Tcl annotation" }
}
line "database %s" $database
line "parasitics %s" $spef
line "activity %s" $activity

# -----------------------------------------------------------------------------
# Spare instances and their annotation
# -----------------------------------------------------------------------------
set spares [get_cells -quiet spare*]
if {[llength $spares] == 0} {
    fail "no instance matches spare* in $database"
}
set spare_names [dict create]
foreach inst $spares {
    dict set spare_names [get_full_name $inst] 1
}

set pins 0
set annotated 0
set spare_pins 0
set spare_unannotated {}
foreach inst [sta::network_leaf_instances] {
    set spare [dict exists $spare_names [get_full_name $inst]]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr pins
        set user [expr {[lindex [get_property $pin activity] 2] eq "user"}]
        incr annotated $user
        if {$spare} {
            incr spare_pins
            if {!$user} {
                lappend spare_unannotated [get_full_name $pin]
            }
        }
    }
}
# With the kit's macro views, the pins at and behind the macro read ports
# keep no annotated activity (7,048 of 197,690 pins on the 1.2 base), so
# the rule is held for the spare pins alone and the design total is read
# as it stands.
line "pins %d of %d annotated, spare pins %d of %d" $annotated $pins \
    [expr {$spare_pins - [llength $spare_unannotated]}] $spare_pins
if {[llength $spare_unannotated]} {
    fail "[llength $spare_unannotated] spare pins without workload activity ([join [lrange $spare_unannotated 0 2] {, }])"
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
set design_report $::env(SPARE_POWER_OUT)/design_power.rpt
set spare_report $::env(SPARE_POWER_OUT)/spare_power.rpt
report_power -digits 6 > $design_report
report_power -instances $spares -digits 6 > $spare_report

proc report_lines {file} {
    if {[catch {open $file} handle]} {
        fail "no report $file"
    }
    set lines [split [read $handle] "\n"]
    close $handle
    return $lines
}

# Every line of both reports is read, and one that fits no known form stops
# the script, so that a changed report format is never taken for a figure.
set number {[-+0-9.eE]+}
set design {}
foreach text [report_lines $design_report] {
    set text [string trim $text]
    if {$text eq "" || [regexp {^-+$} $text] || [regexp {^Group\s+Internal\s+Switching\s+Leakage\s+Total$} $text] ||
        [regexp {^Power\s+Power\s+Power\s+Power \(Watts\)$} $text] || [regexp {^([0-9.]+%\s*){3}$} $text]} {
        continue
    }
    if {![regexp "^(Sequential|Combinational|Clock|Macro|Pad|Total)\\s+($number)\\s+($number)\\s+($number)\\s+($number)\\s+\[0-9.\]+%$" \
            $text -> group internal switching leakage total]} {
        fail "unparsed line in $design_report: $text"
    }
    dict set design $group [list $internal $switching $leakage $total]
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $design $group]} {
        fail "no $group line in $design_report"
    }
}

set spare_power [dict create]
foreach text [report_lines $spare_report] {
    set text [string trim $text]
    if {$text eq "" || [regexp {^-+$} $text] || [regexp {^Internal\s+Switching\s+Leakage\s+Total$} $text] ||
        [regexp {^Power\s+Power\s+Power\s+Power \(Watts\)$} $text]} {
        continue
    }
    if {![regexp "^($number)\\s+($number)\\s+($number)\\s+($number)\\s+(\\S+)$" \
            $text -> internal switching leakage total name]} {
        fail "unparsed line in $spare_report: $text"
    }
    set name [string map {\\ {}} $name]
    if {![dict exists $spare_names $name] || [dict exists $spare_power $name]} {
        fail "line for [expr {[dict exists $spare_power $name] ? "$name again" : "$name, not a spare,"}] in $spare_report"
    }
    dict set spare_power $name [list $internal $switching $leakage $total]
}
if {[dict size $spare_power] != [dict size $spare_names]} {
    fail "$spare_report holds [dict size $spare_power] of [dict size $spare_names] spare instances"
}

# -----------------------------------------------------------------------------
# Spare power by kind
# -----------------------------------------------------------------------------
set kinds [dict create]
dict for {name power} $spare_power {
    if {![regexp {^spare_[0-9]+_([a-z]+[0-9]*)(_[0-9]+)?$} $name -> kind]} {
        fail "spare instance $name has no island and kind in its name"
    }
    foreach group [list $kind all] {
        if {![dict exists $kinds $group]} {
            dict set kinds $group {count 0 internal 0.0 switching 0.0 leakage 0.0 total 0.0}
        }
        dict set kinds $group count [expr {[dict get $kinds $group count] + 1}]
        foreach part {internal switching leakage total} value $power {
            dict set kinds $group $part [expr {[dict get $kinds $group $part] + $value * 1e3}]
        }
    }
}

line "%-8s %6s %12s %12s %12s %12s" kind cells internal_mW switching_mW leakage_mW total_mW
foreach kind [lsort [dict keys $kinds]] {
    if {$kind eq "all"} {
        continue
    }
    line "%-8s %6d %12.6f %12.6f %12.6f %12.6f" $kind [dict get $kinds $kind count] \
        {*}[lmap part {internal switching leakage total} {dict get $kinds $kind $part}]
}
line "%-8s %6d %12.6f %12.6f %12.6f %12.6f" spares [dict get $kinds all count] \
    {*}[lmap part {internal switching leakage total} {dict get $kinds all $part}]
line "%-8s %6s %12.6f %12.6f %12.6f %12.6f" design - {*}[lmap value [dict get $design Total] {expr {$value * 1e3}}]

set ranked [lsort -real -decreasing -index 1 [lmap {name power} $spare_power {list $name [lindex $power 3]}]]
foreach entry [lrange $ranked 0 4] {
    line "highest %-20s %12.6f mW" [lindex $entry 0] [expr {[lindex $entry 1] * 1e3}]
}

set design_total [expr {[lindex [dict get $design Total] 3] * 1e3}]
if {$design_total <= 0} {
    fail "design power $design_total mW in $design_report"
}
set spare_total [dict get $kinds all total]
line "share %.4f mW of %.3f mW, %.4f%%" $spare_total $design_total [expr {100.0 * $spare_total / $design_total}]
line "end %d s" [expr {[clock seconds] - $start}]
