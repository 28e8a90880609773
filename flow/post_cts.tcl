# =============================================================================
# post_cts.tcl: macro clocks, constraints on the tree, repair
# =============================================================================

source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock gates and tree buffers sized for the clock slew at their sinks,
# before the gated branches are balanced (flow/clock_gates.tcl).
source $::env(HOOKS_DIR)/clock_gates.tcl
clock_drivers_size 60.0 4
detailed_placement
estimate_parasitics -placement

# Far registers of the write stage's gated subtrees keep their slew at the
# largest driver: each level-two buffer drives a few leaf buffers and
# registers over boxes of up to 95 x 64 um (run record eco, section 3). The
# post-route split of those sinks cost a route of the changed nets that
# visits every tile and did not converge in the time of run signoff_fifth,
# whose sign-off then found four register clock pins at 82.7 ps at TT. So
# the split runs here, where the router takes the new buffers with the rest:
# every register sink over 45 ps at SS with placement parasitics gets a
# buffer among its cluster (flow/clock_split.tcl; 16 sinks, 20 um). The
# 15 ps below the sign-off's 60 ps at TT leave room for what the routed
# wire adds to the estimate; the routed and extracted database of run
# signoff_fifth showed 86.0 ps at SS on these sinks.
source $::env(HOOKS_DIR)/clock_split.tcl
clock_split_buffers 45.0 16 20.0 BUFx12_ASAP7_75t_SL
detailed_placement
estimate_parasitics -placement

proc clock_arrival_ps {pin corner} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk $corner]} {
        return {}
    }
    return [sta::time_sta_ui [dict get $times clk $corner]]
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# -----------------------------------------------------------------------------
# Ungated part of the register tree
# -----------------------------------------------------------------------------
# The nets reached from clk through tree buffers alone, with the output pin
# that drives each. Nets behind a clock gate are left out, because the
# macros run on the free clock.
set root [[$block findBTerm clk] getNet]
set tree_nets [list $root]
set drivers {}
set queue [list $root]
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
# Gated branches against the free tree
# -----------------------------------------------------------------------------
# The builder balances the clock gates' branches coarsely: their registers
# came about 45 ps ahead of the free ones, spread over 80 ps. Each branch
# whose mean is early gets a chain of buffers ahead of its gate, sized in a
# first pass from a nominal stage delay and trimmed in a second from the
# delay that each stage showed.
proc gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set driver_inst [$driver getInst]
        if {[string match ICG* [[$driver_inst getMaster] getName]]} {
            return $driver_inst
        }
        set net [[$driver_inst findITerm A] getNet]
    }
    return {}
}

proc branch_means {corner} {
    set sums {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        set gate [gate_of [sta::sta_to_db_inst [$pin instance]]]
        set key [expr {$gate eq "" ? "free" : [$gate getName]}]
        dict lappend sums $key [sta::time_sta_ui [dict get $corners $corner]]
    }
    return [dict map {key values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

proc delay_gate {gate stages cell} {
    set block [ord::get_db_block]
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    $clock_pin disconnect
    lassign [$gate getLocation] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
        set name [$gate getName]_delay_[incr ::gate_delay_index]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        # Verilog keeps nets and instances in one name space.
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
    }
    $clock_pin connect $net
}

set corner slow
set delay_cell BUFx4f_ASAP7_75t_L
set stage_delay 15.0
set ::gate_delay_index 0
set means [branch_means $corner]
set free_mean [dict get $means free]
set stages_added {}
dict for {gate_name mean} $means {
    if {$gate_name eq "free"} {
        continue
    }
    set stages [expr {int(round(($free_mean - $mean) / $stage_delay))}]
    if {$stages > 0} {
        delay_gate [$block findInst $gate_name] $stages $delay_cell
        dict set stages_added $gate_name $stages
    }
}
global_connect
detailed_placement
estimate_parasitics -placement

set shifted [branch_means $corner]
set free_mean [dict get $shifted free]
set shift_total 0.0
set stage_total 0
dict for {gate_name stages} $stages_added {
    set shift_total [expr {$shift_total + [dict get $shifted $gate_name] - [dict get $means $gate_name]}]
    incr stage_total $stages
}
if {$stage_total > 0} {
    set stage_delay [expr {$shift_total / $stage_total}]
}
set trimmed 0
dict for {gate_name mean} $shifted {
    if {$gate_name eq "free"} {
        continue
    }
    set stages [expr {int(round(($free_mean - $mean) / $stage_delay))}]
    if {$stages > 0} {
        delay_gate [$block findInst $gate_name] $stages $delay_cell
        incr trimmed $stages
    }
}
global_connect
detailed_placement
estimate_parasitics -placement
set balanced [branch_means $corner]
set offsets [lmap {gate_name mean} $balanced {expr {$mean - [dict get $balanced free]}}]
puts [format "Gated branches: %d delay stages of %.1f ps, %d more in the trim, branch means %.1f to %.1f ps from the free mean" \
    $stage_total $stage_delay $trimmed [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

# -----------------------------------------------------------------------------
# Mean register arrival
# -----------------------------------------------------------------------------
lassign [::clock_arrival::measure clk] name register_pins means
set mean [sta::time_sta_ui [dict get $means $corner]]
set target [expr {$mean - $::env(MACRO_CLOCK_OFFSET)}]
puts [format "Register tree: mean arrival %.1f ps at %s, macro target %.1f ps, %d free tree nets" \
    $mean $corner $target [dict size $drivers]]

# -----------------------------------------------------------------------------
# Macro clock pins on the register tree
# -----------------------------------------------------------------------------
# Each macro gets a clock buffer of its own beside its clock pins, which keeps
# their 50 fF off the tree. The buffer is fed from a free tree net that passes
# within 25 um of it (50 um where none does), the one whose sinks arrive
# closest to the target less the buffer's delay, with 1 ps per um from the
# net's nearest pin added so that short taps win among equals. A second pass
# moves each buffer's input by the delay that it showed in the first.
#
# The first version measured distance to the tap net's driver and had no
# limit: with placement parasitics it chose upper tree nets up to 90 um away,
# and the global router's parasitics then put 140 ps on those stubs, clocking
# macros up to 183 ps after the register mean at SS (run record
# route_second).
proc tree_taps {drivers corner} {
    set taps {}
    dict for {net_name output} $drivers {
        set arrivals {}
        foreach pin [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"] {
            set arrival [clock_arrival_ps $pin $corner]
            if {$arrival ne ""} {
                lappend arrivals $arrival
            }
        }
        # The macros' own clock buffers are left out of the distance, so a net
        # is near a macro only where its tree pins are.
        set locations {}
        foreach iterm [[$output getNet] getITerms] {
            if {![string match macro_clock_buffer_* [[$iterm getInst] getName]]} {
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

proc nearest_tap {taps x y delay target} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach limit {25.0 50.0} {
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
            if {$distance > $limit} {
                continue
            }
            set cost [expr {abs($arrival + $delay - $target) + 1.0 * $distance}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $net_name $arrival $distance]
            }
        }
        if {$best ne ""} {
            return [lrange $best 1 end]
        }
    }
    error "no free clock tree net within 50 um of [format {%.1f %.1f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]"
}

set taps [tree_taps $drivers $corner]
set buffer_cell BUFx12_ASAP7_75t_SL
set macro_names [lsort -unique [lmap entry $::macro_clock_pins {lindex $entry 0}]]
set index 0
foreach macro_name $macro_names {
    set inst [$block findInst $macro_name]
    lassign [pin_location [$inst findITerm rclk]] x y
    lassign [nearest_tap $taps $x $y 40.0 $target] net_name arrival distance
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
    set tap($macro_name) [list $buffer $arrival]
    incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

set target [expr {[mean_clock_arrival clk $corner] - $::env(MACRO_CLOCK_OFFSET)}]
set taps [tree_taps $drivers $corner]
foreach macro_name $macro_names {
    lassign $tap($macro_name) buffer arrival
    set input_arrival [clock_arrival_ps [get_pins [$buffer getName]/A] $corner]
    set delay [expr {[clock_arrival_ps [get_pins $macro_name/rclk] $corner] - $input_arrival}]
    lassign [$buffer getLocation] x y
    lassign [nearest_tap $taps $x $y $delay $target] net_name arrival distance
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [$block findNet $net_name]
    puts [format "  %-50s from %-26s sinks at %.1f ps, buffer and wire %.1f ps, %.1f um away" \
        $macro_name $net_name $arrival $delay $distance]
}
estimate_parasitics -placement

foreach corner_name {slow fast} {
    set corner_mean [mean_clock_arrival clk $corner_name]
    set offsets [lmap macro_name $macro_names {
        expr {[clock_arrival_ps [get_pins $macro_name/rclk] $corner_name] - $corner_mean}
    }]
    puts [format "Macro clock offset against the register mean at %s: %.1f to %.1f ps" $corner_name \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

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
