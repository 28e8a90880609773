# =============================================================================
# spare_procs.tcl: spare-cell edits, figures and routing of a metal-only ECO
# =============================================================================

# The script that sources this sets spare_tag (the prefix of its log lines)
# and spare_stem (the name of its route reports) first.

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------
proc spare_pin {iterm} {
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "" || $pin eq "NULL"} {
        error "no timing pin for [$iterm getName]"
    }
    return $pin
}

proc spare_ps {value} {
    return [format %.1f $value]
}

# Worst slew at a pin of a net, its driver's included (which sees the load
# of an output port), in ps, and the pin.
proc spare_net_slew {net} {
    set worst 0.0
    set where ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            set slew [get_property [spare_pin $iterm] slew_max]
            if {$slew > $worst} {
                set worst $slew
                set where [$iterm getName]
            }
        }
    }
    return [list $worst $where]
}

# Worst slew over every signal net, excluding the clock network, whose
# buffers the frozen clock tree keeps.
proc spare_worst_slew {} {
    set worst {0.0 "" ""}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        lassign [spare_net_slew $net] slew where
        if {$slew > [lindex $worst 0]} {
            set worst [list $slew $where [$net getName]]
        }
    }
    return $worst
}

proc spare_slack {pin_name kind} {
    return [spare_ps [get_property [get_pins $pin_name] $kind]]
}

proc spare_figures {tag} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "%s %-6s %-4s setup WNS %8.1f ps  hold WNS %8.1f ps" $::spare_tag $tag $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    lassign [spare_worst_slew] slew where net
    puts [format "%s %-6s worst signal slew %.1f ps at %s (net %s)" $::spare_tag $tag $slew $where $net]
    return $slew
}

# -----------------------------------------------------------------------------
# Spares
# -----------------------------------------------------------------------------
# A spare is free while every input is on its island's tie nets and its
# output drives nothing. A taken spare leaves its tie net, which is routed
# again with the nets it joins.
set ::touched {}

proc spare_tied {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc spare_free {inst} {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        return [spare_tied [[$inst findITerm D] getNet]]
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ![spare_tied $net]} {
            return 0
        }
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
            return 0
        }
    }
    return 1
}

# The nearest free spare of a kind to a point in database units. Given a
# second point (a driver), the spare that lies on the way from it is taken,
# weighing the distance to the first point twice.
set ::spares {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind]} {
        dict lappend ::spares $kind $inst
    }
}

proc spare_nearest {kind x y {from {}}} {
    set best ""
    set best_distance inf
    foreach inst [dict get $::spares $kind] {
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$from ne {}} {
            lassign $from fx fy
            set distance [expr {2 * $distance + abs($ix - $fx) + abs($iy - $fy)}]
        }
        if {$distance < $best_distance && [spare_free $inst]} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free spare $kind"
    }
    return $best
}

proc spare_touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

# Moves a pin onto a net, marking both nets for routing. The spares and
# their tie nets are dont_touch, which the database enforces on every
# connection, so the cell and both nets are released for the move and held
# again once the edits are done (spare_hold).
set ::released {}
proc spare_release {object} {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::released $object
    }
}

proc spare_connect {inst pin_name net} {
    set iterm [$inst findITerm $pin_name]
    spare_release $inst
    spare_release [$iterm getNet]
    spare_release $net
    spare_touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    spare_touch $net
}

proc spare_hold {} {
    foreach object $::released {
        $object setDoNotTouch 1
    }
    puts "$::spare_tag: [llength $::released] spares and tie nets held dont_touch again"
}

proc spare_island_net {inst level} {
    regexp {^(spare_[0-9]+)_} [$inst getName] -> island
    set net [[ord::get_db_block] findNet ${island}_$level]
    if {$net eq "NULL"} {
        error "no tie net ${island}_$level"
    }
    return $net
}

proc spare_new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "net $name exists"
    }
    spare_touch $net
    return $net
}

proc spare_distance_um {inst x y} {
    lassign [$inst getLocation] ix iy
    return [format %.1f [expr {(abs($ix - $x) + abs($iy - $y)) / double($::dbu)}]]
}

# -----------------------------------------------------------------------------
# Route of the touched nets
# -----------------------------------------------------------------------------
# Every touched net loses its wire, and the incremental global route and the
# detailed router route them with the route stage's settings. The make rule
# runs this again after a stop with DRT-1231, with the pin listed in
# ECO_REROUTE: every net of that pin's cell loses its wire too.
# The stage's global-route settings are read first, as the route stage
# reads them.
proc spare_route {} {
    source $::env(HOOKS_DIR)/grt.tcl
    dict for {name -} $::touched {
        set net [[ord::get_db_block] findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    if {[info exists ::env(ECO_REROUTE)] && [file exists $::env(ECO_REROUTE)]} {
        set file [open $::env(ECO_REROUTE)]
        foreach pin_name [split [string trim [read $file]] "\n"] {
            regexp {^(.*)/[^/]+$} $pin_name -> inst_name
            foreach iterm [[[ord::get_db_block] findInst $inst_name] getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    dict set ::touched [$net getName] 1
                }
            }
        }
        close $file
    }
    puts "$::spare_tag route: [dict size $::touched] nets to route"
    global_route -end_incremental -resistance_aware \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_$::spare_stem.rpt
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/${::spare_stem}_maze.log -droute_end_iter 64 -verbose 1 \
        -drc_report_iter_step 5 {*}[eco_route_args]
    puts "$::spare_tag route: [drt::detailed_route_num_drvs] router violations left"
    if {[drt::detailed_route_num_drvs] > 0} {
        error "the ECO's route left router violations"
    }
    if {![design_is_routed]} {
        error "the ECO left unrouted nets"
    }
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    puts "$::spare_tag written"
}
