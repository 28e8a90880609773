# =============================================================================
# clock_report.tcl: clock tree latency, cells and power by group
# =============================================================================

set start [clock seconds]

proc fail {message} {
    puts "CLOCK_REPORT ERROR $message"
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
    puts [format "CLOCK_REPORT $format" {*}$args]
}

# -----------------------------------------------------------------------------
# Corners, database, constraints and parasitics
# -----------------------------------------------------------------------------
set corners {SS FF TT}
set database [input CLOCK_REPORT_DB]
set sdc [input CLOCK_REPORT_SDC]
foreach corner $corners {
    set libraries($corner) [input CLOCK_REPORT_LIBS_$corner]
}

# Extracted parasitics (spef) need the sign-off's SPEF and activity. A
# database with route guides only (global_routing) takes the global
# router's estimate, and its power is measured only if an activity is given.
set parasitics spef
if {[info exists ::env(CLOCK_REPORT_PARASITICS)] && $::env(CLOCK_REPORT_PARASITICS) ne ""} {
    set parasitics $::env(CLOCK_REPORT_PARASITICS)
}
set activity ""
switch -- $parasitics {
    spef {
        set activity [input CLOCK_REPORT_ACTIVITY]
        foreach corner $corners {
            set spef($corner) [input CLOCK_REPORT_SPEF_$corner]
        }
    }
    global_routing {
        if {[info exists ::env(CLOCK_REPORT_ACTIVITY)] && $::env(CLOCK_REPORT_ACTIVITY) ne ""} {
            set activity [input CLOCK_REPORT_ACTIVITY]
        }
        if {![info exists ::env(FLOW_HOME)]} {
            fail "FLOW_HOME is not set, so the platform's layer RC cannot be read"
        }
        set layer_rc [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]
        if {![file isfile $layer_rc]} {
            fail "no platform layer RC $layer_rc"
        }
    }
    default {
        fail "CLOCK_REPORT_PARASITICS is $parasitics, expected spef or global_routing"
    }
}

# The macros have one typical view, named in every corner's list. The timer
# keeps its first read for all corners (STA-1140).
suppress_message STA 1212
suppress_message STA 1111
define_corners {*}$corners
foreach corner $corners {
    foreach library $libraries($corner) {
        read_liberty -corner $corner $library
    }
}
read_db $database
set block [ord::get_db_block]

# The SDC asks for the mean arrival before the parasitics are read, so its
# port budgets refer to the clock edge. Nothing below reads them.
source $sdc
set_propagated_clock [all_clocks]
if {$parasitics eq "spef"} {
    foreach corner $corners {
        read_spef -corner $corner $spef($corner)
    }
} else {
    # Layer RC as in the flow's global-route stage (flow/grt.tcl)
    source $layer_rc
    set_wire_rc -clock -layer M5
    if {![grt::have_routes]} {
        fail "$database has no global route guides, so global_routing parasitics cannot be estimated"
    }
    estimate_parasitics -global_routing
    line "parasitics global routing estimate, platform layer RC, no extracted SPEF"
}

# -----------------------------------------------------------------------------
# Clock network from the clk port
# -----------------------------------------------------------------------------
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $latencies clk]} {
    fail "clk reaches no register in $database"
}
set register_pins [dict get $latencies clk]
foreach pin [dict keys $register_pins] {
    dict set register_of [[sta::sta_to_db_inst [$pin instance]] getName] $pin
}

# Each entry is a net, the cells passed from the port and the clock gate
# (its name without a clone suffix) that the net is behind.
set waiting [list [list [[$block findBTerm clk] getNet] 0 ""]]
set clock_nets {}
set clock_cells {}
set gate_cells {}
set depth_of {}
set macro_depth {}
set macro_clock_pins {}
set macro_pins {}
while {[llength $waiting]} {
    lassign [lindex $waiting end] net depth gate
    set waiting [lrange $waiting 0 end-1]
    lappend clock_nets $net
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [$inst getMaster]
        if {[dict exists $register_of $name]} {
            dict set depth_of $name $depth
            dict set gate_of $name $gate
        } elseif {[$master isBlock]} {
            set pin [sta::find_pin $name/[[$iterm getMTerm] getName]]
            lappend macro_clock_pins $pin
            if {[[$iterm getMTerm] getName] eq "rclk"} {
                lappend macro_pins $pin
            }
            dict set macro_depth $name $depth
        } elseif {[regexp {^(BUF|HB|INV|CKINV|ICG)} [$master getName]]} {
            lappend clock_cells $inst
            set behind $gate
            if {[string match ICG* [$master getName]]} {
                regsub {_clone_[0-9]+$} $name {} behind
                dict lappend gate_cells $behind $inst
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend waiting [list [$out getNet] [expr {$depth + 1}] $behind]
                }
            }
        } else {
            fail "clock net [$net getName] reaches $name ([$master getName]), which is neither a sink nor a clock cell"
        }
    }
}
if {[dict size $register_of] != [dict size $depth_of]} {
    fail "[expr {[dict size $register_of] - [dict size $depth_of]}] registers are not reached through clock cells from clk"
}

# -----------------------------------------------------------------------------
# Register groups
# -----------------------------------------------------------------------------
# Port registers are found as in clock_groups.tcl: through the buffers and
# inverters that repair adds.
proc repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $::register_of [$inst getName]]} {
            lappend found [$inst getName]
        } elseif {[repeater $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[loads_of [$out getNet]]
                }
            }
        }
    }
    return $found
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $::register_of [$inst getName]]} {
            return [$inst getName]
        }
        if {[repeater $inst]} {
            foreach in [$inst getITerms] {
                if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
                    return [driver_of [$in getNet]]
                }
            }
        }
    }
    return {}
}
set port_registers {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port in {clk rst_n scan_en test_mode} || [string match scan_* $port] || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        lappend port_registers {*}[loads_of [$bterm getNet]]
    } else {
        set driver [driver_of [$bterm getNet]]
        if {$driver ne ""} {
            lappend port_registers $driver
        }
    }
}

set groups [dict create all {} free {} ports {}]
dict for {name pin} $register_of {
    dict lappend groups all $pin
    set gate [dict get $gate_of $name]
    if {$gate eq ""} {
        dict lappend groups free $pin
    } else {
        dict lappend groups "gate $gate" $pin
    }
}
foreach name [lsort -unique $port_registers] {
    dict lappend groups ports [dict get $register_of $name]
}
foreach gate [dict keys $gate_cells] {
    if {![dict exists $groups "gate $gate"]} {
        fail "clock gate $gate drives no register"
    }
}
dict for {group pins} $groups {
    if {![llength $pins]} {
        fail "register group $group is empty"
    }
}
if {[llength $macro_pins] != 22} {
    fail "expected 22 macro rclk pins on the clock network, found [llength $macro_pins]"
}

# -----------------------------------------------------------------------------
# Latency and skew by group
# -----------------------------------------------------------------------------
proc arrival_ps {pin corner} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk $corner]} {
        fail "no clk arrival at [get_full_name $pin] at $corner"
    }
    return [sta::time_sta_ui [dict get $times clk $corner]]
}
proc group_line {corner group gates values mean} {
    set offsets [lmap value $values {expr {$value - $mean}}]
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    line "latency %-2s %-52s %5d %3s %7.1f %7.1f %7.1f %6.1f" $corner [string map {\\ {}} $group] \
        [llength $values] $gates [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $low $high [expr {$high - $low}]
}

line "latency %-2s %-52s %5s %3s %7s %7s %7s %6s" corner group sinks icg mean_ps min_ps max_ps skew_ps
foreach corner $corners {
    dict for {group pins} $groups {
        set values [lmap pin $pins {sta::time_sta_ui [dict get $register_pins $pin $corner]}]
        dict set group_values $group $values
    }
    set all [dict get $group_values all]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    foreach group [concat all free ports [lsort [lsearch -all -inline [dict keys $groups] "gate *"]]] {
        set gates -
        if {[regexp {^gate (.*)$} $group -> gate]} {
            set gates [llength [dict get $gate_cells $gate]]
        }
        group_line $corner $group $gates [dict get $group_values $group] $mean
    }
    group_line $corner macros - [lmap pin $macro_pins {arrival_ps $pin $corner}] $mean
    set worst_port [tcl::mathfunc::max {*}[lmap value [dict get $group_values ports] {expr {abs($value - $mean)}}]]
    line "port_offset %-2s worst %.1f ps, limit 45.0 ps" $corner $worst_port
}

# Clock pin slew at TT
set scene [sta::find_scene TT]
proc worst_slew {pins scene} {
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
        foreach edge {rise fall} {
            set text [[lindex [$pin vertices] 0] slew_scenes_string $edge [list $scene] max false 6]
            set slew [sta::time_sta_ui [sta::time_ui_sta $text]]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [string map {\\ {}} [get_full_name $pin]]
            }
        }
    }
    return [list $worst $worst_pin]
}
foreach {kind pins} [list registers [dict keys $register_pins] macros $macro_pins] {
    lassign [worst_slew $pins $scene] worst worst_pin
    line "slew TT %-9s worst %.1f ps at %s, limit 60.0 ps" $kind $worst $worst_pin
}

# -----------------------------------------------------------------------------
# Clock gate enables at SS
# -----------------------------------------------------------------------------
# A gate and its clones form one group. The enable is traced from each ENA
# pin back through buffers and inverters to the cell or port that drives it.
proc enable_trace {iterm} {
    set repeaters {}
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            set bterms [$net getBTerms]
            if {![llength $bterms]} {
                fail "enable net [$net getName] has no driver"
            }
            return [list "port [[lindex $bterms 0] getName]" $net $repeaters]
        }
        set inst [$driver getInst]
        if {![repeater $inst]} {
            return [list [$inst getName] $net $repeaters]
        }
        lappend repeaters [$inst getName]
        set iterm ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                set iterm $input
            }
        }
    }
}
proc enable_sinks {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[repeater $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    incr count [enable_sinks [$out getNet]]
                }
            }
        } else {
            incr count
        }
    }
    return $count
}

set gate_count 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        incr gate_count
    }
}
set enable_pins {}
dict for {gate insts} $gate_cells {
    foreach inst $insts {
        lappend enable_pins [sta::find_pin [$inst getName]/ENA]
    }
}
if {[llength $enable_pins] != $gate_count} {
    fail "$gate_count clock gates in $database, [llength $enable_pins] of them on the clock network"
}

# The ENA check is the gate's own setup arc against CLK, so it is an
# ordinary path end at the pin.
set enable_slack {}
foreach end [find_timing_paths -to $enable_pins -path_delay max -scenes SS \
                 -endpoint_path_count 1 -group_path_count [llength $enable_pins]] {
    dict set enable_slack [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]
}

line "enable %-53s %4s %7s %5s %7s %6s %8s %8s" group icg drivers sinks buffers levels worst_ps mean_ps
set worst_all ""
set unconstrained 0
foreach gate [lsort [dict keys $gate_cells]] {
    set drivers {}
    set repeaters {}
    set levels 0
    set slacks {}
    foreach inst [dict get $gate_cells $gate] {
        lassign [enable_trace [$inst findITerm ENA]] driver net chain
        dict set drivers $driver $net
        lappend repeaters {*}$chain
        set levels [expr {max($levels, [llength $chain])}]
        set pin_name [get_full_name [sta::find_pin [$inst getName]/ENA]]
        if {[dict exists $enable_slack $pin_name]} {
            set slack [dict get $enable_slack $pin_name]
            lappend slacks $slack
            if {$worst_all eq "" || $slack < [lindex $worst_all 0]} {
                set worst_all [list $slack $pin_name]
            }
        } else {
            incr unconstrained
        }
    }
    set sinks 0
    dict for {driver net} $drivers {
        incr sinks [enable_sinks $net]
    }
    if {[llength $slacks]} {
        set worst [format %8.1f [tcl::mathfunc::min {*}$slacks]]
        set mean [format %8.1f [expr {[tcl::mathop::+ {*}$slacks] / [llength $slacks]}]]
    } else {
        set worst [format %8s untimed]
        set mean [format %8s -]
    }
    line "enable %-53s %4d %7d %5d %7d %6d %s %s" [string map {\\ {}} $gate] \
        [llength [dict get $gate_cells $gate]] [dict size $drivers] $sinks \
        [llength [lsort -unique $repeaters]] $levels $worst $mean
}
if {$worst_all eq ""} {
    fail "no ENA pin of the [llength $enable_pins] clock gates is timed at SS"
}
line "enable worst SS %.1f ps at %s, %d gates in %d groups, %d ENA pins untimed" [lindex $worst_all 0] \
    [string map {\\ {}} [lindex $worst_all 1]] [llength $enable_pins] [dict size $gate_cells] $unconstrained

# -----------------------------------------------------------------------------
# Clock cells, depth and wire
# -----------------------------------------------------------------------------
proc kind_of {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match macro_clock_buffer_* $name]} {
        return macro_clock_buffer
    } elseif {[string match delaybuf_* $name] || [string match *_delay_* $name]} {
        return delay_buffer
    } elseif {[string match ICG* $master]} {
        return clock_gate
    } elseif {[string match clkload* $name]} {
        return dummy_load
    }
    return tree_buffer
}
set cell_count {}
foreach inst $clock_cells {
    dict incr cell_count [list [kind_of $inst] [[$inst getMaster] getName]]
    dict incr kind_count [kind_of $inst]
}
line "cells %-18s %-26s %5s" kind master count
foreach key [lsort -index 0 [lsort [dict keys $cell_count]]] {
    line "cells %-18s %-26s %5d" {*}$key [dict get $cell_count $key]
}
foreach kind {tree_buffer clock_gate delay_buffer macro_clock_buffer dummy_load} {
    line "cells %-18s %-26s %5d" $kind total [expr {[dict exists $kind_count $kind] ? [dict get $kind_count $kind] : 0}]
}
line "cells %-18s %-26s %5d" all total [llength $clock_cells]

set histogram {}
dict for {name depth} $depth_of {
    dict incr histogram $depth
}
line "depth %5s %9s" cells registers
foreach depth [lsort -integer [dict keys $histogram]] {
    line "depth %5d %9d" $depth [dict get $histogram $depth]
}
set macro_levels [lsort -unique -integer [dict values $macro_depth]]
line "depth macros %s cells" [join $macro_levels ", "]

# Routed length is the sum of the wire's segments, vias left out. Every net
# of the network must be a routed clock net.
proc routed_length {wire} {
    set length 0
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            if {![[$shape cget -shape] isVia]} {
                incr length [[$shape cget -shape] getLength]
            }
        }
    }
    return $length
}
set length 0
foreach net $clock_nets {
    if {[$net getSigType] ne "CLOCK"} {
        fail "clock network net [$net getName] has sig type [$net getSigType]"
    }
    if {$parasitics eq "global_routing"} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        fail "clock net [$net getName] is not routed"
    }
    incr length [routed_length [$net getWire]]
}
if {$parasitics eq "global_routing"} {
    line "wire %d clock nets, routed length not measured: global route guides only" [llength $clock_nets]
} else {
    line "wire %d clock nets, %.1f um routed" [llength $clock_nets] [expr {double($length) / [$block getDbUnitsPerMicron]}]
}

# -----------------------------------------------------------------------------
# Clock power at TT with the workload activity
# -----------------------------------------------------------------------------
if {$activity eq ""} {
    line "power TT not measured: no activity given, and the parasitics are the global route estimate, not extracted"
    line "end %d s" [expr {[clock seconds] - $start}]
    exit 0
}

# The timer gives pins of a clock network the clock's own activity whatever is
# annotated, so the clock is deleted first. Nothing after this reads a time.
delete_clock [all_clocks]

# The sign-off's annotation sets ::so::activity before it applies it.
namespace eval ::so {}
switch -glob -- $activity {
    *.vcd   { read_vcd -scope [sta::top_instance] $activity }
    *.saif  { read_saif $activity }
    *.tcl   { source $activity }
    default { fail "activity file $activity is neither VCD, SAIF nor a Tcl annotation" }
}

# Switching power is split between wire and pins by the driven net's capacitance.
proc power_of {inst scene} {
    set sta_inst [sta::find_instance [$inst getName]]
    lassign [sta::instance_power $sta_inst $scene] internal switching leakage total
    set wire 0.0
    foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            set net [sta::find_net [[$out getNet] getName]]
            set share [expr {[$net wire_capacitance $scene max] / [$net capacitance $scene max]}]
            set wire [expr {$wire + $switching * $share}]
        }
    }
    return [list $internal $switching $leakage $total $wire]
}
set sums {}
foreach kind {tree_buffer clock_gate delay_buffer macro_clock_buffer dummy_load tree} {
    foreach field {internal switching leakage total wire} {
        dict set sums $kind $field 0.0
    }
}
foreach inst $clock_cells {
    set kind [kind_of $inst]
    foreach field {internal switching leakage total wire} value [power_of $inst $scene] {
        dict set sums $kind $field [expr {[dict get $sums $kind $field] + $value * 1e3}]
        dict set sums tree $field [expr {[dict get $sums tree $field] + $value * 1e3}]
    }
}

# Sink clock pin internal power is the drop in the sinks' internal power when
# their clock pins alone stop toggling. Reading an activity after a change
# propagates them all again, so the duties are read first.
proc internal_mw {pins scene} {
    set sum 0.0
    foreach inst [lsort -unique [lmap pin $pins {$pin instance}]] {
        set sum [expr {$sum + [lindex [sta::instance_power $inst $scene] 0] * 1e3}]
    }
    return $sum
}
set sink_pins [list registers [dict keys $register_pins] macros $macro_clock_pins]
set duties {}
foreach {kind pins} $sink_pins {
    set before($kind) [internal_mw $pins $scene]
    foreach pin $pins {
        lappend duties $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $duties {
    sta::set_power_pin_activity $pin 0.0 $duty
}
foreach {kind pins} $sink_pins {
    foreach pin $pins {
        lassign [get_property $pin activity] density duty origin
        if {$density != 0.0 || $origin ne "user"} {
            fail "clock pin [get_full_name $pin] keeps activity $density ($origin) after it is set to 0"
        }
    }
    set sink($kind) [expr {$before($kind) - [internal_mw $pins $scene]}]
}

if {$parasitics eq "global_routing"} {
    line "power TT estimate: wire capacitance from the global route, not extracted"
}
line "power TT %-30s %10s %10s %10s %10s" part internal_mW switching_mW leakage_mW total_mW
foreach kind {tree_buffer clock_gate delay_buffer macro_clock_buffer dummy_load tree} {
    set label [expr {$kind eq "tree" ? "clock cells" : $kind}]
    line "power TT %-30s %10.3f %10.3f %10.3f %10.3f" $label \
        {*}[lmap field {internal switching leakage total} {dict get $sums $kind $field}]
}
set wire [dict get $sums tree wire]
set switching [dict get $sums tree switching]
line "power TT %-30s %10s %10.3f %10s %10s" "of which wire" - $wire - -
line "power TT %-30s %10s %10.3f %10s %10s" "of which pins" - [expr {$switching - $wire}] - -
line "power TT %-30s %10.3f %10s %10s %10.3f" "register clock pins" $sink(registers) - - $sink(registers)
line "power TT %-30s %10s %10s %10s %10.3f" "clock cells and register pins" - - - \
    [expr {[dict get $sums tree total] + $sink(registers)}]
line "power TT %-30s %10.3f %10s %10s %10.3f" "macro clock pins (estimate)" $sink(macros) - - $sink(macros)

line "end %d s" [expr {[clock seconds] - $start}]
