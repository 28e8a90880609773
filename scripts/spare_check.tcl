# =============================================================================
# spare_check.tcl: spare-cell islands, reach and connections
# =============================================================================

set failures 0
proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

# A rule over a set of objects fails when the set is empty.
proc tally {name noun population faults detail} {
    if {$population == 0} {
        verdict $name 0 "no $noun to check"
        return
    }
    if {[llength $faults]} {
        append detail " ([sample $faults])"
    }
    verdict $name [expr {[llength $faults] == 0}] $detail
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc sample {items} {
    set text [join [lrange $items 0 2] ", "]
    if {[llength $items] > 3} {
        append text ", ..."
    }
    return $text
}

foreach name {SPARE_DB SPARE_REACH MACRO_HALO} {
    if {![info exists ::env($name)]} {
        puts "FAIL setup: $name is not set"
        exit 1
    }
}

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------
if {[catch {
    if {[file extension $::env(SPARE_DB)] eq ".def"} {
        read_lef $::env(TECH_LEF)
        foreach lef $::env(SC_LEF) {
            read_lef $lef
        }
        foreach lef $::env(ADDITIONAL_LEFS) {
            read_lef $lef
        }
        read_def $::env(SPARE_DB)
    } else {
        read_db $::env(SPARE_DB)
    }
} message]} {
    puts "FAIL read: $::env(SPARE_DB): $message"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL read: no block in $::env(SPARE_DB)"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Edits for the bad case
# -----------------------------------------------------------------------------
# Lines are "remove PATTERN" (every instance whose name matches) and
# "disconnect INSTANCE PIN". The spares are dont_touch, which odb honours
# on edits too, so the flag is cleared on what is edited.
if {[info exists ::env(SPARE_EDITS)] && $::env(SPARE_EDITS) ne ""} {
    if {[catch {open $::env(SPARE_EDITS)} edit_file]} {
        puts "FAIL edits: $edit_file"
        exit 1
    }
    foreach line [split [read $edit_file] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set done 0
        set words [llength $line]
        if {[lindex $line 0] eq "remove" && $words == 2} {
            foreach inst [$block getInsts] {
                if {[string match [lindex $line 1] [$inst getName]]} {
                    $inst setDoNotTouch 0
                    foreach iterm [$inst getITerms] {
                        if {[$iterm getNet] ne "NULL"} {
                            [$iterm getNet] setDoNotTouch 0
                        }
                    }
                    odb::dbInst_destroy $inst
                    incr done
                }
            }
        } elseif {[lindex $line 0] eq "disconnect" && $words == 3} {
            set inst [$block findInst [lindex $line 1]]
            if {$inst ne "NULL"} {
                set iterm [$inst findITerm [lindex $line 2]]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                    $inst setDoNotTouch 0
                    [$iterm getNet] setDoNotTouch 0
                    $iterm disconnect
                    set done 1
                }
            }
        }
        if {!$done} {
            puts "FAIL edits: cannot apply \"$line\""
            exit 1
        }
        puts "edit $line: $done changed"
    }
    close $edit_file
}

# -----------------------------------------------------------------------------
# Island contents
# -----------------------------------------------------------------------------
set island_cells {
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2  NOR2x1_ASAP7_75t_L  1
    aoi22 AOI22x1_ASAP7_75t_L 1
    ao22  AO22x1_ASAP7_75t_L  2
    tiehi TIEHIx1_ASAP7_75t_L 1
    tielo TIELOx1_ASAP7_75t_L 1
    xor2  XOR2x2_ASAP7_75t_L  1
    inv   INVx2_ASAP7_75t_L   2
    buf2  BUFx2_ASAP7_75t_L   1
    buf4  BUFx4f_ASAP7_75t_L  1
    delay HB1xp67_ASAP7_75t_R 2
    flop  SDFHx1_ASAP7_75t_L  1
}
set gate_kinds {nand2 nor2 aoi22 ao22 xor2 inv buf2 buf4 delay}

set missing {}
foreach {kind master_name count} $island_cells {
    set expected($kind) [list $master_name $count]
    if {[[ord::get_db] findMaster $master_name] eq "NULL"} {
        lappend missing $master_name
    }
}
verdict masters [expr {[llength $missing] == 0}] \
    "[expr {[llength $island_cells] / 3 - [llength $missing]}] of [expr {[llength $island_cells] / 3}] island masters in the libraries[expr {[llength $missing] ? ", missing [join $missing]" : ""}]"

# -----------------------------------------------------------------------------
# Instances by class
# -----------------------------------------------------------------------------
# Physical-only cells (taps, end caps, fillers, decaps) and macros are left
# out of the standard-cell area and of the reach.
set spares [dict create]
set unparsed {}
set functional {}
set macros {}
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP.*)$} $type] || ![string match CORE* $type]} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    if {![string match spare_* $name]} {
        lappend functional $inst
        continue
    }
    set spare_area [expr {$spare_area + $area}]
    if {[regexp {^spare_([0-9]+)_([a-z]+[0-9]*)(_[0-9]+)?$} $name -> island kind] && [info exists expected($kind)]} {
        if {![dict exists $spares $island $kind]} {
            dict set spares $island $kind {}
        }
        dict set spares $island $kind [linsert [dict get $spares $island $kind] end $inst]
    } else {
        lappend unparsed $name
    }
}

# -----------------------------------------------------------------------------
# Islands
# -----------------------------------------------------------------------------
# An island counts only when it holds every kind in its count and master.
set complete {}
set incomplete {}
set kind_total [dict create]
foreach island [lsort -integer [dict keys $spares]] {
    set contents [dict get $spares $island]
    set faults {}
    foreach {kind master_name count} $island_cells {
        set insts [expr {[dict exists $contents $kind] ? [dict get $contents $kind] : {}}]
        foreach inst $insts {
            dict incr kind_total "$kind [[$inst getMaster] getName]"
        }
        if {[llength $insts] != $count} {
            lappend faults "$kind [llength $insts] of $count"
        }
        foreach inst $insts {
            if {[[$inst getMaster] getName] ne $master_name} {
                lappend faults "[$inst getName] is [[$inst getMaster] getName]"
            }
        }
    }
    set x_min inf
    set y_min inf
    set x_max -inf
    set y_max -inf
    dict for {kind insts} $contents {
        foreach inst $insts {
            set box [$inst getBBox]
            set x_min [expr {min($x_min, [$box xMin])}]
            set y_min [expr {min($y_min, [$box yMin])}]
            set x_max [expr {max($x_max, [$box xMax])}]
            set y_max [expr {max($y_max, [$box yMax])}]
        }
    }
    set island_box($island) [list $x_min $y_min $x_max $y_max]
    if {[llength $faults]} {
        lappend incomplete "island $island ([sample $faults])"
    } else {
        lappend complete $island
    }
}
set found [dict size $spares]
verdict islands [expr {[llength $complete] > 0 && [llength $incomplete] == 0 && [llength $unparsed] == 0}] \
    [format "%d complete of %d found%s%s" [llength $complete] $found \
        [expr {[llength $incomplete] ? ", incomplete [sample $incomplete]" : ""}] \
        [expr {[llength $unparsed] ? ", [llength $unparsed] unknown spare names ([sample $unparsed])" : ""}]]

# -----------------------------------------------------------------------------
# Reach
# -----------------------------------------------------------------------------
# Manhattan distance from each functional cell's centre to the nearest
# complete island's bounding box, zero inside it.
proc nearest_island {x y} {
    set best inf
    set best_island -1
    foreach {island x0 y0 x1 y1} $::island_boxes {
        set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
        if {$distance < $best} {
            set best $distance
            set best_island $island
        }
    }
    return [list $best $best_island]
}

set island_boxes {}
foreach island $complete {
    lappend island_boxes $island {*}$island_box($island)
}

set reach $::env(SPARE_REACH)
set worst_distance none
set distances {}
set beyond 0
set served [dict create]
if {[llength $complete] > 0} {
    foreach inst $functional {
        set box [$inst getBBox]
        lassign [nearest_island [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                                [expr {([$box yMin] + [$box yMax]) / 2.0}]] distance island
        set distance [um $distance]
        lappend distances [list $distance [$inst getName] $island]
        if {$distance > $reach} {
            incr beyond
        }
        dict incr served $island
        if {[regexp {^u_([a-z]+)} [$inst getName] -> unit]} {
            dict incr served_unit($island) $unit
        }
    }
}

if {[llength $distances] == 0} {
    verdict reach 0 "no distances: [llength $functional] functional cells, [llength $complete] complete islands"
} else {
    set distances [lsort -real -decreasing -index 0 $distances]
    set worst [lindex $distances 0]
    set worst_distance [format %.2f [lindex $worst 0]]
    set total 0.0
    foreach entry $distances {
        set total [expr {$total + [lindex $entry 0]}]
    }
    verdict reach [expr {$beyond == 0}] \
        [format "worst %.2f um (%s, island %d), %d of %d cells beyond %s um, mean %.2f um" \
            [lindex $worst 0] [lindex $worst 1] [lindex $worst 2] $beyond [llength $distances] $reach \
            [expr {$total / [llength $distances]}]]

    puts "SPARES worst cells"
    foreach entry [lrange $distances 0 9] {
        lassign $entry distance name island
        puts [format "SPARES   %6.2f um  island %-3d  %s" $distance $island $name]
    }

    puts "SPARES distribution"
    set top [expr {int(ceil($reach / 5.0)) * 5}]
    for {set bin 0} {$bin <= $top} {incr bin 5} {
        set bin_count($bin) 0
    }
    set bin_count(over) 0
    foreach entry $distances {
        set distance [lindex $entry 0]
        if {$distance > $top} {
            incr bin_count(over)
        } else {
            incr bin_count([expr {int(ceil($distance / 5.0)) * 5}])
        }
    }
    for {set bin 0} {$bin <= $top} {incr bin 5} {
        set label [expr {$bin == 0 ? "inside" : "[expr {$bin - 5}] to $bin um"}]
        puts [format "SPARES   %-12s %6d  %5.1f%%" $label $bin_count($bin) [expr {100.0 * $bin_count($bin) / [llength $distances]}]]
    }
    puts [format "SPARES   %-12s %6d  %5.1f%%" "over $top um" $bin_count(over) \
        [expr {100.0 * $bin_count(over) / [llength $distances]}]]
}

# -----------------------------------------------------------------------------
# Net tracing
# -----------------------------------------------------------------------------
# A driver is an output pin of a cell or an input port, and a load is an
# input pin or an output port. Buffers are BUF, HB and CKBUF cells, and
# inverters are INV and CKINV cells.
proc net_drivers {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers $bterm
        }
    }
    return $drivers
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads $bterm
        }
    }
    return $loads
}

proc repeater {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|CKBUF)} $name]} {
        return buffer
    }
    if {[regexp {^(INV|CKINV)} $name]} {
        return inverter
    }
    return ""
}

proc repeater_pin {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm is${direction}Signal]} {
            lappend pins $iterm
        }
    }
    if {[llength $pins] != 1} {
        return NULL
    }
    return [lindex $pins 0]
}

proc pin_name {term} {
    if {[string match *dbBTerm* $term]} {
        return "port [$term getName]"
    }
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Back from a net through repeaters to its source. Returns the source term,
# the number of inverters passed and a fault ("" when none).
proc trace_back {net allow_inverters} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list NULL $inversions "unconnected"]
        }
        set drivers [net_drivers $net]
        if {[llength $drivers] != 1} {
            return [list NULL $inversions "net [$net getName] has [llength $drivers] drivers"]
        }
        set driver [lindex $drivers 0]
        if {[string match *dbBTerm* $driver]} {
            return [list $driver $inversions ""]
        }
        set inst [$driver getInst]
        set kind [repeater $inst]
        if {$kind eq "" || ($kind eq "inverter" && !$allow_inverters)} {
            return [list $driver $inversions ""]
        }
        if {$kind eq "inverter"} {
            incr inversions
        }
        set input [repeater_pin $inst Input]
        if {$input eq "NULL"} {
            return [list NULL $inversions "[$inst getName] has no single input"]
        }
        set net [$input getNet]
    }
    return [list NULL $inversions "more than 64 repeaters"]
}

# Forward from a net through buffers to the loads that are not buffers.
proc trace_forward {net} {
    set ends {}
    set pending [list $net]
    set visited 0
    while {[llength $pending]} {
        if {[incr visited] > 256} {
            error "buffer tree from [$net getName] spans more than 256 nets"
        }
        set pending [lassign $pending net]
        foreach load [net_loads $net] {
            if {![string match *dbBTerm* $load] && [repeater [$load getInst]] eq "buffer"} {
                set output [repeater_pin [$load getInst] Output]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                    continue
                }
            }
            lappend ends $load
        }
    }
    return $ends
}

proc tie_driven {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set drivers [net_drivers $net]
    if {[llength $drivers] != 1 || [string match *dbBTerm* [lindex $drivers 0]]} {
        return 0
    }
    return [regexp {^TIE(HI|LO)} [[[[lindex $drivers 0] getInst] getMaster] getName]]
}

proc spare_list {kinds} {
    set insts {}
    dict for {island contents} $::spares {
        foreach kind $kinds {
            if {[dict exists $contents $kind]} {
                lappend insts {*}[dict get $contents $kind]
            }
        }
    }
    return $insts
}

# -----------------------------------------------------------------------------
# Spares taken by an ECO
# -----------------------------------------------------------------------------
# SPARE_USED lists one "instance role" a line. A listed spare must be wired
# into the logic, and every spare not listed is held to the free-spare rules
# below.
set used [dict create]
set used_state [dict create]
set used_list none
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    set used_list $::env(SPARE_USED)
    if {[catch {open $used_list} used_file]} {
        puts "FAIL used_list: $used_file"
        exit 1
    }
    set bad_lines {}
    set number 0
    foreach line [split [read $used_file] "\n"] {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set fields [regexp -all -inline {\S+} $line]
        # The role goes into a CSV table, so it must hold no comma or quote.
        if {[llength $fields] != 2 || [regexp {[,"]} $line]} {
            lappend bad_lines "line $number \"$line\""
        } elseif {[dict exists $used [lindex $fields 0]]} {
            lappend bad_lines "line $number lists [lindex $fields 0] again"
        } else {
            dict set used [lindex $fields 0] [lindex $fields 1]
        }
    }
    close $used_file
    verdict used_list [expr {[dict size $used] > 0 && [llength $bad_lines] == 0}] \
        "[dict size $used] spares listed in $used_list[expr {[llength $bad_lines] ? ", [llength $bad_lines] lines unparsed ([sample $bad_lines])" : ""}]"

    # Tie cells are the island's own ties and are never taken.
    set spare_of [dict create]
    dict for {island contents} $spares {
        dict for {kind insts} $contents {
            foreach inst $insts {
                dict set spare_of [$inst getName] [list $inst $island $kind]
            }
        }
    }
    set unknown {}
    dict for {name role} $used {
        if {![dict exists $spare_of $name]} {
            lappend unknown "$name not found"
            dict set used_state $name missing
        } elseif {[lindex [dict get $spare_of $name] 2] ni [list {*}$gate_kinds flop]} {
            lappend unknown "$name is a tie cell"
            dict set used_state $name tie
        }
    }
    tally used_names "listed spares" [dict size $used] $unknown \
        "[llength $unknown] of [dict size $used] listed spares not a spare gate or flop of an island"

    # A gate is taken when its output is loaded and an input is on a live
    # net, the flop when D is. A listed spare that is still tied is stale.
    set unconnected {}
    dict for {name role} $used {
        if {[dict exists $used_state $name]} {
            continue
        }
        lassign [dict get $spare_of $name] inst island kind
        set faults {}
        if {$kind eq "flop"} {
            set net [[$inst findITerm D] getNet]
            if {$net eq "NULL" || [llength [net_drivers $net]] != 1} {
                lappend faults "D not driven"
            } elseif {[tie_driven $net]} {
                lappend faults "still free, D tied"
            }
        } else {
            set live 0
            set loads 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isInputSignal]} {
                    if {$net eq "NULL" || [llength [net_drivers $net]] != 1} {
                        lappend faults "[[$iterm getMTerm] getName] not driven"
                    } elseif {![tie_driven $net]} {
                        set live 1
                    }
                }
                if {[$iterm isOutputSignal] && $net ne "NULL"} {
                    incr loads [llength [net_loads $net]]
                }
            }
            if {!$live && !$loads} {
                lappend faults "still free, inputs tied and output open"
            } elseif {!$live} {
                lappend faults "inputs tied"
            } elseif {!$loads} {
                lappend faults "output open"
            }
        }
        if {[llength $faults]} {
            lappend unconnected "$name [join $faults {, }]"
            dict set used_state $name [expr {[string match "still free*" [lindex $faults end]] ? "free" : "open"}]
        } else {
            dict set used_state $name taken
        }
    }
    set wired [llength [lsearch -all -not -regexp [dict values $used_state] {^(missing|tie)$}]]
    tally used_connected "listed spares" $wired $unconnected \
        "[llength $unconnected] of $wired listed spares not wired into the logic"
}

proc excepted {all free} {
    set taken [expr {[llength $all] - [llength $free]}]
    return [expr {$taken ? ", $taken taken excepted" : ""}]
}

proc free_spares {insts} {
    set free {}
    foreach inst $insts {
        if {![dict exists $::used [$inst getName]]} {
            lappend free $inst
        }
    }
    return $free
}

# -----------------------------------------------------------------------------
# Spare gates
# -----------------------------------------------------------------------------
set gates [free_spares [spare_list $gate_kinds]]
set floating {}
set loaded {}
foreach inst $gates {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![tie_driven [$iterm getNet]]} {
            lappend floating [pin_name $iterm]
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [net_loads [$iterm getNet]]] > 0} {
            lappend loaded "[pin_name $iterm] drives [llength [net_loads [$iterm getNet]]]"
        }
    }
}
set all_gates [spare_list $gate_kinds]
tally gate_inputs "spare gates" [llength $gates] $floating \
    "[llength $floating] inputs of [llength $gates] spare gates not on a tie net[excepted $all_gates $gates]"
tally gate_outputs "spare gates" [llength $gates] $loaded \
    "[llength $loaded] of [llength $gates] spare gate outputs loaded[excepted $all_gates $gates]"

# -----------------------------------------------------------------------------
# Tie nets
# -----------------------------------------------------------------------------
# Every net that an island's gates or flop tie to, and its own spare_N_hi and
# spare_N_lo, must be driven by that island's tie cells. Of a taken spare,
# only the inputs still on a tie net count.
set tie_faults {}
set tie_nets 0
dict for {island contents} $spares {
    set own [list spare_${island}_tiehi spare_${island}_tielo]
    set nets [dict create]
    foreach level {hi lo} {
        set net [$block findNet spare_${island}_$level]
        if {$net eq "NULL"} {
            lappend tie_faults "no net spare_${island}_$level"
        } else {
            dict set nets [$net getName] $net
        }
    }
    dict for {kind insts} $contents {
        if {$kind ni $gate_kinds && $kind ne "flop"} {
            continue
        }
        foreach inst $insts {
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ($kind ne "flop" || $pin eq "D") &&
                    (![dict exists $used [$inst getName]] || [tie_driven [$iterm getNet]])} {
                    dict set nets [[$iterm getNet] getName] [$iterm getNet]
                }
            }
        }
    }
    dict for {name net} $nets {
        incr tie_nets
        set drivers [net_drivers $net]
        set driver [expr {[llength $drivers] == 1 && ![string match *dbBTerm* [lindex $drivers 0]] ?
                          [[[lindex $drivers 0] getInst] getName] : ""}]
        if {$driver ni $own || ($name eq "spare_${island}_hi" && $driver ne [lindex $own 0]) ||
                               ($name eq "spare_${island}_lo" && $driver ne [lindex $own 1])} {
            lappend tie_faults "$name of island $island driven by [expr {$driver eq "" ? "[llength $drivers] drivers" : $driver}]"
        }
    }
}
tally tie_nets "spare tie nets" $tie_nets $tie_faults \
    "[llength $tie_faults] faults on $tie_nets tie nets of $found islands"

# -----------------------------------------------------------------------------
# Spare flops
# -----------------------------------------------------------------------------
# SE and CLK may pass an even number of inverters. SI and QN may pass only
# buffers, which the flow adds on scan links for hold. A taken flop keeps
# its scan link on QN beside its new loads.
proc scan_link {end flop} {
    if {[string match *dbBTerm* $end]} {
        return [string match {scan_out\[*\]} [$end getName]]
    }
    return [expr {[$end getInst] ne $flop && [[$end getMTerm] getName] eq "SI" &&
                  [string match SDFH* [[[$end getInst] getMaster] getName]]}]
}

set flops [spare_list flop]
set free_flops [free_spares $flops]
foreach check {flop_d flop_se flop_clk flop_si flop_qn} {
    set flop_faults($check) {}
}
foreach flop $flops {
    set name [$flop getName]
    set taken [dict exists $used $name]

    set iterm [$flop findITerm D]
    if {!$taken && ($iterm eq "NULL" || ![tie_driven [$iterm getNet]])} {
        lappend flop_faults(flop_d) "$name D"
    }

    lassign [trace_back [[$flop findITerm SE] getNet] 1] source inversions fault
    if {$fault ne "" || ![string match *dbBTerm* $source] || [$source getName] ne "scan_en" || $inversions % 2} {
        lappend flop_faults(flop_se) "$name SE from [expr {$fault ne "" ? $fault : [pin_name $source]}] ($inversions inverters)"
    }

    lassign [trace_back [[$flop findITerm CLK] getNet] 1] source inversions fault
    if {$fault ne "" || ![string match *dbBTerm* $source] || [$source getName] ne "clk" || $inversions % 2} {
        lappend flop_faults(flop_clk) "$name CLK from [expr {$fault ne "" ? $fault : [pin_name $source]}] ($inversions inverters)"
    }

    lassign [trace_back [[$flop findITerm SI] getNet] 0] source inversions fault
    if {$fault ne ""} {
        lappend flop_faults(flop_si) "$name SI $fault"
    } elseif {[string match *dbBTerm* $source]} {
        if {![string match {scan_in\[*\]} [$source getName]]} {
            lappend flop_faults(flop_si) "$name SI from [pin_name $source]"
        }
    } elseif {[$source getInst] eq $flop || [[$source getMTerm] getName] ne "QN" ||
              ![string match SDFH* [[[$source getInst] getMaster] getName]]} {
        lappend flop_faults(flop_si) "$name SI from [pin_name $source]"
    }

    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
        lappend flop_faults(flop_qn) "$name QN unconnected"
    } elseif {[catch {trace_forward $net} ends]} {
        lappend flop_faults(flop_qn) "$name QN $ends"
    } elseif {$taken} {
        set links 0
        foreach end $ends {
            incr links [scan_link $end $flop]
        }
        if {$links != 1} {
            lappend flop_faults(flop_qn) "$name QN reaches $links scan links"
        }
    } elseif {[llength $ends] != 1} {
        lappend flop_faults(flop_qn) "$name QN reaches [llength $ends] loads"
    } elseif {![scan_link [lindex $ends 0] $flop]} {
        lappend flop_faults(flop_qn) "$name QN reaches [pin_name [lindex $ends 0]]"
    }
}

tally flop_d "spare flops" [llength $free_flops] $flop_faults(flop_d) \
    "[llength $flop_faults(flop_d)] of [llength $free_flops] spare flops with D not on a tie net[excepted $flops $free_flops]"
set flop_rules {
    flop_se  "SE not on scan_en"
    flop_clk "CLK not on the free clock tree"
    flop_si  "SI not on a scan link"
    flop_qn  "QN not on its scan link alone"
}
foreach {check rule} $flop_rules {
    tally $check "spare flops" [llength $flops] $flop_faults($check) \
        "[llength $flop_faults($check)] of [llength $flops] spare flops with $rule"
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set macro_boxes {}
foreach macro $macros {
    set box [$macro getBBox]
    lappend macro_boxes [list [$macro getName] [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                                     [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]]
}
set blockage_boxes {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockage_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set all_spares [spare_list [lmap {kind master_name count} $island_cells {set kind}]]
set unfixed {}
set on_macro {}
set on_blockage {}
foreach inst $all_spares {
    if {[$inst getPlacementStatus] ne "FIRM" || ![$inst isPlaced]} {
        lappend unfixed "[$inst getName] [$inst getPlacementStatus]"
    }
    set box [$inst getBBox]
    set spare_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach macro $macro_boxes {
        if {[overlaps $spare_box [lindex $macro 1]]} {
            lappend on_macro "[$inst getName] on [lindex $macro 0]"
        }
    }
    foreach blockage $blockage_boxes {
        if {[overlaps $spare_box $blockage]} {
            lappend on_blockage [$inst getName]
        }
    }
}
tally placement "spare cells" [llength $all_spares] $unfixed \
    "[llength $unfixed] of [llength $all_spares] spare cells not placed FIRM"
if {[llength $macros] == 0} {
    lappend on_macro "no macros found"
}
if {[llength $blockage_boxes] == 0} {
    lappend on_blockage "no placement blockage found"
}
tally macros "spare cells" [llength $all_spares] $on_macro \
    "[llength $on_macro] spare cells within $::env(MACRO_HALO) um of [llength $macros] macros"
tally keepout "spare cells" [llength $all_spares] $on_blockage \
    "[llength $on_blockage] spare cells on [llength $blockage_boxes] placement blockages"

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
# A listed spare counts as used only when the check found it taken.
set used_count [dict create]
dict for {name state} $used_state {
    if {$state eq "taken"} {
        lassign [dict get $spare_of $name] inst island kind
        dict incr used_count "$island $kind"
        dict incr used_count "all $kind"
    }
}
proc used_of {island kind} {
    return [expr {[dict exists $::used_count "$island $kind"] ? [dict get $::used_count "$island $kind"] : 0}]
}

puts [format "SPARES islands %d complete, %d found" [llength $complete] $found]
foreach {kind master_name count} $island_cells {
    set masters {}
    set present 0
    dict for {key total} $kind_total {
        if {[lindex $key 0] eq $kind} {
            lappend masters "[lindex $key 1] $total"
            incr present $total
        }
    }
    set inventory ""
    if {$used_list ne "none" && $kind ni {tiehi tielo}} {
        set inventory [format ", %d used, %d free" [used_of all $kind] [expr {$present - [used_of all $kind]}]]
    }
    puts [format "SPARES   %-6s %d per island, %s%s" $kind $count [expr {[llength $masters] ? [join $masters ", "] : "none"}] $inventory]
}
if {$used_list ne "none"} {
    set taken_names {}
    dict for {name state} $used_state {
        if {$state eq "taken"} {
            lappend taken_names $name
        }
    }
    puts [format "SPARES used %d of %d listed in %s: %s" [llength $taken_names] [dict size $used] $used_list \
        [expr {[llength $taken_names] ? [sample $taken_names] : "none"}]]
}
if {$cell_area > 0} {
    puts [format "SPARES area %.1f um2 of spare cells, %.2f%% of %.1f um2 of standard cells" \
        $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
} else {
    verdict area 0 "no standard cells"
}

# -----------------------------------------------------------------------------
# Island table
# -----------------------------------------------------------------------------
# The unit an island serves is the one with most cells among those for which
# it is the nearest island. Cells without a unit prefix (port registers and
# the buffers that repair adds at the top) are left out of the vote.
if {[info exists ::env(SPARE_OUT)] && $::env(SPARE_OUT) ne ""} {
    file mkdir $::env(SPARE_OUT)
    set table [open $::env(SPARE_OUT)/islands.csv w]
    puts $table "island,x_um,y_um,width_um,complete,cells_served,unit,unit_share,contents,used,free"
    foreach island [lsort -integer [dict keys $spares]] {
        lassign $island_box($island) x0 y0 x1 y1
        set cells [expr {[dict exists $served $island] ? [dict get $served $island] : 0}]
        set unit top
        set share 0.0
        if {[info exists served_unit($island)]} {
            set ranked [lsort -integer -decreasing -stride 2 -index 1 $served_unit($island)]
            set unit [lindex $ranked 0]
            set share [expr {100.0 * [lindex $ranked 1] / [tcl::mathop::+ {*}[dict values $served_unit($island)]]}]
        }
        set contents {}
        set taken {}
        set free {}
        foreach {kind master_name count} $island_cells {
            set present [expr {[dict exists $spares $island $kind] ? [llength [dict get $spares $island $kind]] : 0}]
            lappend contents "$kind $present"
            if {$kind in {tiehi tielo}} {
                continue
            }
            if {[used_of $island $kind]} {
                lappend taken "$kind [used_of $island $kind]"
            }
            lappend free "$kind [expr {$present - [used_of $island $kind]}]"
        }
        puts $table [format "%d,%.3f,%.3f,%.3f,%s,%d,%s,%.0f,%s,%s,%s" $island [um $x0] [um $y0] [um [expr {$x1 - $x0}]] \
            [expr {$island in $complete ? "yes" : "no"}] $cells $unit $share [join $contents "; "] \
            [expr {[llength $taken] ? [join $taken "; "] : "none"}] [join $free "; "]]
    }
    close $table

    set table [open $::env(SPARE_OUT)/kinds.csv w]
    puts $table "kind,master,per_island,total,used,free"
    foreach {kind master_name count} $island_cells {
        set total 0
        if {[dict exists $kind_total "$kind $master_name"]} {
            set total [dict get $kind_total "$kind $master_name"]
        }
        if {$kind in {tiehi tielo}} {
            puts $table "$kind,$master_name,$count,$total,-,-"
        } else {
            puts $table "$kind,$master_name,$count,$total,[used_of all $kind],[expr {$total - [used_of all $kind]}]"
        }
    }
    close $table

    # State is taken, free (still tied), open (partly wired), missing or tie.
    set table [open $::env(SPARE_OUT)/used.csv w]
    puts $table "instance,island,kind,master,role,state"
    dict for {name role} $used {
        set island -
        set kind -
        set master_name -
        if {[dict exists $spare_of $name]} {
            lassign [dict get $spare_of $name] inst island kind
            set master_name [[$inst getMaster] getName]
        }
        puts $table "$name,$island,$kind,$master_name,$role,[dict get $used_state $name]"
    }
    close $table

    set table [open $::env(SPARE_OUT)/summary.txt w]
    puts $table "database       $::env(SPARE_DB)"
    puts $table "islands        [llength $complete]"
    puts $table [format "spare_area     %.3f" $spare_area]
    puts $table [format "cell_area      %.3f" $cell_area]
    puts $table "reach_um       $reach"
    puts $table "worst_um       $worst_distance"
    puts $table "used_list      $used_list"
    puts $table "used           [llength [lsearch -all [dict values $used_state] taken]]"
    puts $table "failures       $failures"
    close $table
    puts "SPARES tables in $::env(SPARE_OUT)"
}

if {$failures} {
    puts "SPARES $failures checks failed"
    exit 1
}
puts "SPARES all checks passed"
