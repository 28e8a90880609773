# =============================================================================
# ir_levels.tcl: estimated drop by macro group, cell and level
# =============================================================================
# openroad -no_init -threads 2 -exit scripts/ir_levels.tcl, in a scratch
# folder, with PLACED_ODB set as for flow/ir_estimate.tcl

source [file dirname [file normalize [info script]]]/../flow/ir_estimate.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Drop in mV of every instance in one voltage file of the estimate
proc drops {net} {
    set file [open ir_$net.csv]
    gets $file header
    if {![string match "Instance,*,Voltage" $header]} {
        error "ir_$net.csv: unexpected header $header"
    }
    set result {}
    while {[gets $file line] >= 0} {
        lassign [split $line ,] name terminal layer x y volts
        set drop [expr {$net eq "VDD" ? (0.7 - $volts) * 1e3 : $volts * 1e3}]
        dict set result $name [list $drop $x $y]
    }
    close $file
    if {[dict size $result] == 0} {
        error "ir_$net.csv holds no instance"
    }
    return $result
}

proc worst {drops} {
    return [tcl::mathfunc::max {*}[lmap {name item} $drops {lindex $item 0}]]
}

# -----------------------------------------------------------------------------
# Macro groups
# -----------------------------------------------------------------------------
set vdd [drops VDD]
set vss [drops VSS]
set groups {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[regexp {g_write\\\[(\d)\\\]\.g_read\\\[(\d)\\\]} $name -> row column] && $master eq "fakeregfile_64x64"} {
        set group "context row $row"
        set label "g_read\[$column\]"
    } elseif {[regexp {g_lane\\\[(\d)\\\]} $name -> lane] && $master eq "fakeregfile_32x46"} {
        set group "free-line FIFOs"
        set label "lane $lane"
    } elseif {[regexp {g_bank\\\[(\d)\\\]} $name -> bank] && $master eq "fakeregfile_128x64"} {
        set group "completion"
        set label "bank $bank"
    } else {
        continue
    }
    dict lappend groups $group [list $name $label [$inst getBBox]]
}
if {[dict size $groups] != 6} {
    error "expected six macro groups, found [dict keys $groups]"
}

# M6 straps of VDD that cross a group's box
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
            lappend straps [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
}

set macro_worst {VDD {0 {}} VSS {0 {}}}
dict for {group members} $groups {
    set x0 [tcl::mathfunc::min {*}[lmap member $members {[lindex $member 2] xMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap member $members {[lindex $member 2] xMax}]]
    set y0 [tcl::mathfunc::min {*}[lmap member $members {[lindex $member 2] yMin}]]
    set y1 [tcl::mathfunc::max {*}[lmap member $members {[lindex $member 2] yMax}]]
    set rows {}
    foreach strap $straps {
        lassign $strap left right y
        if {$y >= $y0 && $y <= $y1 && $left < $x1 && $right > $x0} {
            dict set rows $y 1
        }
    }
    set line [format "IR_LEVELS macros %-16s M6 straps %d" $group [dict size $rows]]
    foreach net {VDD VSS} {
        set best {0 {} {}}
        foreach member $members {
            lassign $member name label
            if {![dict exists [set [string tolower $net]] $name]} {
                error "macro $name is missing from ir_$net.csv"
            }
            set drop [lindex [dict get [set [string tolower $net]] $name] 0]
            if {$drop > [lindex $best 0]} {
                set best [list $drop $label $name]
            }
            if {$drop > [lindex [dict get $macro_worst $net] 0]} {
                dict set macro_worst $net [list $drop $name]
            }
        }
        append line [format "  %s %.1f mV (%s)" $net [lindex $best 0] [lindex $best 1]]
    }
    puts $line
}

# -----------------------------------------------------------------------------
# Standard cells
# -----------------------------------------------------------------------------
set cells {}
foreach net {VDD VSS} {
    set over 0
    set list {}
    dict for {name item} [set [string tolower $net]] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        if {[lindex $item 0] > 10.0} {
            incr over
        }
        lappend list [list $name {*}$item]
    }
    puts [format "IR_LEVELS cells %s: %d cell pins over 10 mV" $net $over]
    dict set cells $net [lsort -real -decreasing -index 1 $list]
}
# The five worst cells, and the five worst clock gates
set gates [lmap item [dict get $cells VDD] {
    if {![string match ICG* [[[$block findInst [lindex $item 0]] getMaster] getName]]} continue
    set item
}]
foreach {kind list} [list cell [dict get $cells VDD] gate $gates] {
    foreach item [lrange $list 0 4] {
        lassign $item name drop x y
        set power [lindex [sta::instance_power [sta::find_instance [string map {\\ {}} $name]] [sta::cmd_scene]] 3]
        puts [format "IR_LEVELS %-4s %-48s %6.1f uW  at %7.2f, %7.2f  VDD %5.1f mV  VSS %5.1f mV" \
            $kind $name [expr {$power * 1e6}] $x $y $drop [lindex [dict get $vss $name] 0]]
    }
}
set cell_worst [dict create VDD [lindex [dict get $cells VDD] 0 0] VSS [lindex [dict get $cells VSS] 0 0]]

# -----------------------------------------------------------------------------
# Drop by level
# -----------------------------------------------------------------------------
# Each level in turn is made near-ideal (its resistance divided by 1,000),
# both rails are solved again, and the kit value is put back. The share of a
# level is the fall of the drop at the worst macro and the worst cell of each
# rail of the first solve. Kit values as in flow/ir_estimate.tcl.
set kit {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
         V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
set tech [ord::get_db_tech]

proc set_level {layer ohms} {
    if {[string index $layer 0] eq "V"} {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    } else {
        set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
        set_layer_rc -layer $layer -resistance [expr {$ohms / $width / 1000.0}] -capacitance 1e-10
    }
}

set reference {}
foreach net {VDD VSS} {
    set drops [set [string tolower $net]]
    dict set reference $net [list [dict get $drops [lindex [dict get $macro_worst $net] 1]] \
        [dict get $drops [dict get $cell_worst $net]]]
    puts [format "IR_LEVELS reference %s macro %s (%.1f mV), cell %s (%.1f mV), worst %.1f mV" $net \
        [lindex [dict get $macro_worst $net] 1] [lindex [dict get $reference $net] 0 0] \
        [dict get $cell_worst $net] [lindex [dict get $reference $net] 1 0] [worst $drops]]
}

foreach {label layers} {
    "M1 + M2" {M1 M2}
    "V1-V4"   {V1 V2 V3 V4}
    M4 M4 V4 V4 M5 M5 V5 V5 M6 M6 V6 V6 M7 M7 V7 V7 M8 M8 V8 V8
} {
    foreach layer $layers {
        set_level $layer [expr {[dict get $kit $layer] / 1000.0}]
    }
    set line [format "IR_LEVELS level %-8s" $label]
    set worsts {}
    foreach net {VDD VSS} {
        analyze_power_grid -net $net -voltage_file ir_$net.csv
        set drops [drops $net]
        lassign [dict get $reference $net] macro cell
        append line [format "  %s macro %5.1f  cell %5.1f" $net \
            [expr {[lindex $macro 0] - [lindex [dict get $drops [lindex [dict get $macro_worst $net] 1]] 0]}] \
            [expr {[lindex $cell 0] - [lindex [dict get $drops [dict get $cell_worst $net]] 0]}]]
        lappend worsts [format %.1f [worst $drops]]
    }
    puts "$line  worst [join $worsts { / }] mV"
    foreach layer $layers {
        set_level $layer [dict get $kit $layer]
    }
}

# Kit values again: the solve must give back the first one's drops.
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file ir_$net.csv
    set first [worst [set [string tolower $net]]]
    set again [worst [drops $net]]
    if {abs($again - $first) > 0.05} {
        error [format "%s: %.2f mV with the kit values restored, %.2f mV in the first solve" $net $again $first]
    }
}
puts "IR_LEVELS done"
