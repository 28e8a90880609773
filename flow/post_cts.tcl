# =============================================================================
# post_cts.tcl: root buffer, gates and macros on the tree, repair
# =============================================================================

source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Root buffer beside the clock pin
# -----------------------------------------------------------------------------
# The clock port's specified driver is a BUFx2. Left to drive the wire to the
# tree's root, it cost 80 ps and a 181 ps slew (run record clock_tree,
# section 3), so a BUFx24 beside the pin takes the port's one short net.
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set pin_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [[$block getCoreArea] yMin]
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] clock_root_buffer]
$root_buffer setLocation $root_x $root_y
$root_buffer setPlacementStatus PLACED
set root_net [odb::dbNet_create $block clock_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
}
[$root_buffer findITerm A] connect $port_net
[$root_buffer findITerm Y] connect $root_net
global_connect
detailed_placement
estimate_parasitics -placement

# The path iterator reads arrivals as they stand, so the search is brought
# up to date first.
proc clock_arrival_ps {pin corner} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk $corner]} {
        return {}
    }
    return [sta::time_sta_ui [dict get $times clk $corner]]
}

# The mean arrival at the sinks that an instance's output drives.
proc sink_mean_ps {inst output_name corner} {
    set arrivals {}
    set net [get_nets -of_objects [get_pins [$inst getName]/$output_name]]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set arrival [clock_arrival_ps $pin $corner]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    if {![llength $arrivals]} {
        error "[$inst getName]/$output_name reaches no clocked sink"
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# -----------------------------------------------------------------------------
# Free register tree
# -----------------------------------------------------------------------------
# The nets reached from clk through tree buffers alone, with the output pin
# that drives each. These are the taps for the gates and the macros.
set tree_nets [list $port_net]
set drivers {}
set queue [list $port_net]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![[$inst getMaster] isCoreAutoPlaceable]} {
            continue
        }
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend tree_nets [$output getNet]
                lappend queue [$output getNet]
                dict set drivers [[$output getNet] getName] $output
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Taps on the free tree
# -----------------------------------------------------------------------------
# A macro clock buffer is fed from a free tree net that passes within 25 um
# of it (50 um where none does), the one whose sinks arrive closest to the
# target less the buffer's own delay, with 1 ps per um from the net's
# nearest pin added so that short taps win among equals, and 2 ps for each
# one already hung on the net in the same pass, so that no net takes a
# crowd. A gate looks as far as 40 um (60 um) at 0.5 ps per um, because
# where gated registers crowd out free ones, as round the completion
# entries, the only near nets are leaves that arrive a gate's delay late. A
# second pass moves each input by the delay that the first showed.
#
# The first version of the macro taps measured distance to the tap net's
# driver and had no limit: with placement parasitics it chose upper tree
# nets up to 90 um away, and the global router's parasitics then put 140 ps
# on those stubs (run record route_second).
proc hung_on_tree {inst} {
    set gate [expr {[string match ICG* [[$inst getMaster] getName]] && ![string match spare* [$inst getName]]}]
    return [expr {$gate || [string match macro_clock_buffer_* [$inst getName]]}]
}

proc tree_taps {drivers corner} {
    set taps {}
    dict for {net_name output} $drivers {
        set arrivals {}
        foreach pin [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"] {
            if {[hung_on_tree [sta::sta_to_db_inst [$pin instance]]]} {
                continue
            }
            set arrival [clock_arrival_ps $pin $corner]
            if {$arrival ne ""} {
                lappend arrivals $arrival
            }
        }
        # Pins hung on the net are left out of the distance, so a net is near
        # a gate or macro only where its tree pins are.
        set locations {}
        foreach iterm [[$output getNet] getITerms] {
            if {![hung_on_tree [$iterm getInst]]} {
                lappend locations [pin_location $iterm]
            }
        }
        if {[llength $arrivals]} {
            set arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            lappend taps [list $net_name $locations $arrival]
        }
    }
    return $taps
}

proc nearest_tap {taps x y delay target {limits {25.0 50.0}} {per_um 1.0}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach limit $limits {
        set best {}
        foreach tap $taps {
            lassign $tap net_name locations arrival
            set distance {}
            foreach location $locations {
                lassign $location pin_x pin_y
                set d [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu)}]
                if {$distance eq "" || $d < $distance} {
                    set distance $d
                }
            }
            if {$distance eq "" || $distance > $limit} {
                continue
            }
            set crowd [expr {[dict exists $::tap_load $net_name] ? [dict get $::tap_load $net_name] : 0}]
            set cost [expr {abs($arrival + $delay - $target) + $per_um * $distance + 2.0 * $crowd}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $net_name $arrival $distance]
            }
        }
        if {$best ne ""} {
            dict incr ::tap_load [lindex $best 1]
            return [lrange $best 1 end]
        }
    }
    error "no free clock tree net within [lindex $limits end] um of [format {%.1f %.1f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]"
}

# -----------------------------------------------------------------------------
# Gates on the register tree
# -----------------------------------------------------------------------------
# Each gate drives its registers directly (flow/gate_clones.tcl), so its
# registers arrive at the gate's input plus the gate's delay, about 30 ps
# at SS. Its tap is chosen so that they arrive with the free registers.
set corner slow
set ::tap_load {}
set free_mean [mean_clock_arrival clk $corner]
set gate_names [lsort -unique [lmap entry $::gate_clock_pins {lindex $entry 0}]]
set taps [tree_taps $drivers $corner]
foreach gate_name $gate_names {
    set gate [$block findInst $gate_name]
    lassign [pin_location [$gate findITerm CLK]] x y
    lassign [nearest_tap $taps $x $y 30.0 $free_mean {40.0 60.0} 0.5] net_name
    [$gate findITerm CLK] connect [$block findNet $net_name]
}
puts [format "Gated branches: %d gates hung on the free tree, free register mean %.1f ps at %s" \
    [llength $gate_names] $free_mean $corner]
global_connect
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Gate and tree buffer sizes
# -----------------------------------------------------------------------------
# Clock gates and tree buffers sized for the clock slew at their sinks
# (flow/clock_gates.tcl).
source $::env(HOOKS_DIR)/clock_gates.tcl
clock_drivers_size 60.0 4
detailed_placement
estimate_parasitics -placement

# Far registers of a leaf keep their slew at the largest driver: every
# register sink over 45 ps at SS with placement parasitics gets a buffer
# among its cluster (flow/clock_split.tcl; 16 sinks, 20 um). The 15 ps below
# the sign-off's 60 ps at TT leave room for what the routed wire adds to the
# estimate. The macros are hung afterwards, on buffers of their own.
clock_split_buffers 45.0 16 20.0 BUFx12_ASAP7_75t_SL
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Macro clock pins on the register tree
# -----------------------------------------------------------------------------
# Each macro gets a clock buffer of its own beside its clock pins, which keeps
# their 50 fF off the tree.
set register_mean [mean_clock_arrival clk $corner]
set target [expr {$register_mean - $::env(MACRO_CLOCK_OFFSET)}]
set ::tap_load {}
set taps [tree_taps $drivers $corner]
set buffer_cell BUFx12_ASAP7_75t_SL
set macro_names [lsort -unique [lmap entry $::macro_clock_pins {lindex $entry 0}]]
set index 0
foreach macro_name $macro_names {
    set inst [$block findInst $macro_name]
    lassign [pin_location [$inst findITerm rclk]] x y
    lassign [nearest_tap $taps $x $y 40.0 $target] net_name
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] macro_clock_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$block findNet $net_name]
    set macro_clock [odb::dbNet_create $block macro_clock_$index]
    $macro_clock setSigType CLOCK
    [$buffer findITerm Y] connect $macro_clock
    foreach pin_name {rclk wclk} {
        [$inst findITerm $pin_name] connect $macro_clock
    }
    set macro_buffer($macro_name) $buffer
    incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Second pass on the measured delays
# -----------------------------------------------------------------------------
# Every gate and macro buffer is taken off its tap, and each is hung again
# by the delay that it now shows, against the mean of all registers.
set gate_delay {}
foreach gate_name $gate_names {
    set gate [$block findInst $gate_name]
    set input [clock_arrival_ps [get_pins $gate_name/CLK] $corner]
    dict set gate_delay $gate_name [expr {[sink_mean_ps $gate GCLK $corner] - $input}]
}
set macro_delay {}
foreach macro_name $macro_names {
    set buffer $macro_buffer($macro_name)
    set input [clock_arrival_ps [get_pins [$buffer getName]/A] $corner]
    dict set macro_delay $macro_name [expr {[clock_arrival_ps [get_pins $macro_name/rclk] $corner] - $input}]
}
set register_mean [mean_clock_arrival clk $corner]
foreach gate_name $gate_names {
    [[$block findInst $gate_name] findITerm CLK] disconnect
}
foreach macro_name $macro_names {
    [$macro_buffer($macro_name) findITerm A] disconnect
}
estimate_parasitics -placement

set ::tap_load {}
set taps [tree_taps $drivers $corner]
foreach gate_name $gate_names {
    set gate [$block findInst $gate_name]
    lassign [pin_location [$gate findITerm CLK]] x y
    lassign [nearest_tap $taps $x $y [dict get $gate_delay $gate_name] $register_mean {40.0 60.0} 0.5] net_name
    [$gate findITerm CLK] connect [$block findNet $net_name]
}
set target [expr {$register_mean - $::env(MACRO_CLOCK_OFFSET)}]
foreach macro_name $macro_names {
    set buffer $macro_buffer($macro_name)
    lassign [pin_location [$buffer findITerm A]] x y
    lassign [nearest_tap $taps $x $y [dict get $macro_delay $macro_name] $target] net_name arrival distance
    [$buffer findITerm A] connect [$block findNet $net_name]
    puts [format "  %-50s from %-26s sinks at %.1f ps, buffer and wire %.1f ps, %.1f um away" \
        $macro_name $net_name $arrival [dict get $macro_delay $macro_name] $distance]
}
global_connect
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Branch and macro offsets
# -----------------------------------------------------------------------------
foreach corner_name {slow fast} {
    set corner_mean [mean_clock_arrival clk $corner_name]
    set offsets [lmap gate_name $gate_names {
        expr {[sink_mean_ps [$block findInst $gate_name] GCLK $corner_name] - $corner_mean}
    }]
    puts [format "Gated branch offset against the register mean at %s: %.1f to %.1f ps (mean %.1f ps)" $corner_name \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $corner_mean]
    set offsets [lmap macro_name $macro_names {
        expr {[clock_arrival_ps [get_pins $macro_name/rclk] $corner_name] - $corner_mean}
    }]
    puts [format "Macro clock offset against the register mean at %s: %.1f to %.1f ps" $corner_name \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

puts [format "Register tree: mean arrival %.1f ps at slow, %d free tree nets" \
    [mean_clock_arrival clk slow] [dict size $drivers]]

# -----------------------------------------------------------------------------
# Constraints on the built tree
# -----------------------------------------------------------------------------
# Port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# The flow SDC leaves scan_en and test_mode free. They switch only in shift
# mode at 10 ns, while func and bist hold both at 0, so their paths get ten
# functional cycles here instead of a 400 ps tree to every scan flop and
# macro enable. Hold stays on the launch edge.
set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold  9  -from [get_ports {scan_en test_mode}]

# -----------------------------------------------------------------------------
# Setup and hold repair at both corners
# -----------------------------------------------------------------------------
# The platform's dont-use list bars every xp cell, the delay cells among
# them. Hold repair takes them here, at about a third of the buffers.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
clock_drivers_size 60.0 4
detailed_placement
estimate_parasitics -placement

# A gate's enable now reaches every clone across the array, so the enable
# nets are buffered before timing repair.
repair_design -slew_margin 20 -cap_margin 20
repair_timing_helper
source $::env(HOOKS_DIR)/regions.tcl
regions_adopt
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
foreach corner_name {slow fast} {
    set scene [sta::find_scene $corner_name]
    puts [format "CTS %-4s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner_name \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
report_clock_skew
report_clock_latency
