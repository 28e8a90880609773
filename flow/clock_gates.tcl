# =============================================================================
# clock_gates.tcl: drive strength of the clock gates and the tree's last stage
# =============================================================================

# The RTL instantiates every clock gate as ICGx1, and the flow bars ICG cells
# from repair, so a gate that the tree builder hangs several registers on
# drives them from its weakest size: the write stage's beat registers saw
# 179.6 ps of clock slew at TT against a limit of 60 ps (run record
# signoff_second). This pass steps each gate or tree buffer that drives a
# clock sink over the limit up its own ladder of sizes, measuring again after
# each step, until every sink is under the limit or the driver is at the top
# of its ladder. It reports what it changed and what is left.
#
# The limit is applied at the slow corner, where slews are about half as
# large again as at the typical corner that sign-off judges, so it holds
# margin for the routed wires.

proc ::clock_driver_ladders {} {
    return {
        {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
        {ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
        {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
        {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
    }
}

# The output pin that drives a clock sink's net.
proc ::clock_pin_driver {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "clock pin [get_full_name $pin] has no net"
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        error "clock net [[$iterm getNet] getName] has no driver"
    }
    return $driver
}

# Clock pins of the registers and macros whose slew is over the limit, as a
# dict from the driving instance's name to the worst slew it gives.
proc ::clock_sinks_over {limit} {
    set block [ord::get_db_block]
    set pins [sta::all_registers -clock_pins]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach pin_name {rclk wclk} {
                set pin [get_pins -quiet [$inst getName]/$pin_name]
                if {[llength $pin]} {
                    lappend pins $pin
                }
            }
        }
    }
    set over {}
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew <= $limit} {
            continue
        }
        set name [[[clock_pin_driver $pin] getInst] getName]
        if {![dict exists $over $name] || [dict get $over $name] < $slew} {
            dict set over $name $slew
        }
    }
    return $over
}

proc ::clock_drivers_size {limit passes} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set stepped 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        set over [clock_sinks_over $limit]
        set changed 0
        dict for {name slew} $over {
            set inst [$block findInst $name]
            set master [[$inst getMaster] getName]
            foreach ladder [clock_driver_ladders] {
                set step [lsearch -exact $ladder $master]
                if {$step >= 0 && $step < [llength $ladder] - 1} {
                    set next [$db findMaster [lindex $ladder [expr {$step + 1}]]]
                    if {$next eq "NULL" || ![$inst swapMaster $next]} {
                        error "$name: could not be resized from $master"
                    }
                    incr changed
                    break
                }
            }
        }
        incr stepped $changed
        if {$changed == 0} {
            break
        }
    }
    set over [clock_sinks_over $limit]
    set worst 0.0
    dict for {name slew} $over {
        set worst [expr {max($worst, $slew)}]
    }
    puts [format "Clock drivers: %d size steps against a sink slew of %.0f ps at the slow corner, %d drivers still over it (worst %.1f ps)" \
        $stepped $limit [dict size $over] $worst]
    dict for {name slew} $over {
        puts [format "  still over: %-50s %-24s %.1f ps" $name [[[$block findInst $name] getMaster] getName] $slew]
    }
    return [dict size $over]
}
