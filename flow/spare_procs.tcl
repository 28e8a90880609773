# =============================================================================
# spare_procs.tcl: spare-cell edits, figures and routing of a metal-only ECO
# =============================================================================

# The script that sources this sets spare_tag (the prefix of its log lines)
# and spare_stem (the name of its route reports and new nets) first. This
# file loads the database that ECO_STEP names, defines the procedures, and
# lists the spares; the script then applies its own plan.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(HOOKS_DIR)/clusters.tcl
source $::env(HOOKS_DIR)/route_args.tcl

# -----------------------------------------------------------------------------
# Database of the step
# -----------------------------------------------------------------------------
# edit: the copy of the base's final database; report: the ECO's final
# database; holds: ECO_DB (either) in one sign-off mode ECO_MODE, or in the
# flow's own constraints (flow).
set step $::env(ECO_STEP)
if {$step eq "edit"} {
    load_design 5_eco_base.odb 5_eco_base.sdc
    set spef $::env(RESULTS_DIR)/5_eco_base.spef
} elseif {$step eq "report"} {
    load_design 6_final.odb 6_final.sdc
    set spef $::env(RESULTS_DIR)/6_final.spef
} elseif {$step eq "holds"} {
    set mode $::env(ECO_MODE)
    set spef $::env(RESULTS_DIR)/$::env(ECO_DB).spef
    if {$mode eq "flow"} {
        load_design $::env(ECO_DB).odb $::env(ECO_DB).sdc
    } else {
        # A mode's port budgets count from the registers' mean clock arrival,
        # which the SDC measures on the routed tree as it is read, so the
        # parasitics come first.
        source $::env(SCRIPTS_DIR)/read_liberty.tcl
        read_db $::env(RESULTS_DIR)/$::env(ECO_DB).odb
        foreach corner {slow fast} {
            read_spef -corner $corner $spef
        }
        set ::clock_tree_built 1
        read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc
    }
} else {
    error "ECO_STEP is $step, not edit, report or holds"
}
set_propagated_clock [all_clocks]
if {$step ne "holds" || $mode eq "flow"} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# -----------------------------------------------------------------------------
# A plan of spares
# -----------------------------------------------------------------------------
# A plan is four tables, in the ECO's own plan file:
#   live   name, net, driver: each base net that the change reads, checked
#          against its driver in the base
#   flops  name, spare flop: the new registers, named by their QN nets
#   gates  spare, new output net, {pin source ...}: a source is a live net,
#          a new net, a register's name, or the island's tie (hi, lo)
#   loads  instance, pin, new net: base pins and spare flops' D moved
#          onto new nets

# Every endpoint under a hold slack, in ps, at one corner, with its slack,
# worst first. Names are the database's (an instance pin or a port).
proc spare_hold_endpoints {corner below} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $below] {
        set pin [get_property $path endpoint]
        set object [sta::sta_to_db_pin $pin]
        set name [expr {$object eq "NULL" ? [get_full_name $pin] : [$object getName]}]
        lappend ends [list $name [get_property $path slack] [get_full_name $pin]]
    }
    return [lsort -real -index 1 $ends]
}

# The holds step: every endpoint under +12 ps, with those under +10 ps
# printed, at each corner, to holds_MODE_DATABASE.txt (one endpoint a line:
# corner, slack in ps, database name). It ends the session.
proc spare_holds {} {
    set mode $::env(ECO_MODE)
    set file [open $::env(RESULTS_DIR)/holds_${mode}_$::env(ECO_DB).txt w]
    foreach corner {slow fast} {
        set ends [spare_hold_endpoints $corner 12.0]
        foreach end $ends {
            lassign $end name slack full_name
            puts $file [list $corner [format %.1f $slack] $name]
            if {$slack < 10.0} {
                puts [format "%s hold %-5s %-10s %-4s %6.1f ps %s" $::spare_tag $mode $::env(ECO_DB) $corner \
                    $slack $full_name]
            }
        }
        puts [format "%s hold %-5s %-10s %-4s %d endpoints under 10 ps, %d under 12 ps" $::spare_tag $mode \
            $::env(ECO_DB) $corner [llength [lmap end $ends {expr {[lindex $end 1] < 10.0 ? 1 : [continue]}}]] \
            [llength $ends]]
    }
    close $file
    puts "$::spare_tag holds done"
    exit
}

# The live nets, checked against their drivers: a dictionary from name to
# net.
proc spare_live_nets {live} {
    set nets {}
    foreach {name net_name driver_name} $live {
        set net [[ord::get_db_block] findNet $net_name]
        if {$net eq "NULL"} {
            error "no net $net_name for $name"
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getName]
            }
        }
        if {$driver ne $driver_name} {
            error "net $net_name for $name is driven by $driver, not $driver_name"
        }
        dict set nets $name $net
    }
    return $nets
}

# Routed length of a net, in um
proc spare_wire_um {net} {
    set file $::env(RESULTS_DIR)/${::spare_stem}_wire.txt
    report_wire_length -net [$net getName] -detailed_route -file $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp -line {^drt: \S+ (\S+) } $text -> length]} {
        error "no routed length of [$net getName]"
    }
    return [format %.1f $length]
}

# Half perimeter of a net's pins, the length that routing will at least take
proc spare_pins_um {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [format %.1f [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]]
}

# One line for each new net of the plan, with its pins and a length
# (spare_pins_um before routing, spare_wire_um after).
proc spare_net_lines {gates flops label measure unit} {
    set block [ord::get_db_block]
    foreach {inst_name net_name inputs} $gates {
        set net [$block findNet $net_name]
        puts [format "%s %s %-30s %2d pins  %6s %s" $::spare_tag $label $net_name \
            [llength [$net getITerms]] [$measure $net] $unit]
    }
    foreach {name inst_name} $flops {
        set net [[[$block findInst $inst_name] findITerm QN] getNet]
        puts [format "%s %s %-30s %2d pins  %6s %s (%s)" $::spare_tag $label [$net getName] \
            [llength [$net getITerms]] [$measure $net] $unit $name]
    }
}

# Setup and hold at each moved pin, with a note
proc spare_load_lines {loads label note} {
    foreach {inst_name pin_name net_name} $loads {
        set pin [get_pins $inst_name/$pin_name]
        puts [format "%s %s %-32s setup %7.1f ps  hold %7.1f ps%s" $::spare_tag $label [get_full_name $pin] \
            [get_property $pin slack_max] [get_property $pin slack_min] $note]
    }
}

# The report step on the routed and extracted result: figures, each moved
# pin, each new net with its routed length, and the full paths to each
# moved pin. It ends the session.
proc spare_plan_report {gates flops loads} {
    spare_figures after
    spare_load_lines $loads endpoint ""
    spare_net_lines $gates $flops net spare_wire_um um
    foreach {inst_name pin_name net_name} $loads {
        report_checks -path_delay max -to [get_pins $inst_name/$pin_name] -format full_clock_expanded
        report_checks -path_delay min -to [get_pins $inst_name/$pin_name] -format full_clock_expanded
    }
    puts "$::spare_tag report done"
    exit
}

# The edits of a plan: every spare named must be free; each gate's output
# gets its new net and its inputs their sources, and each load its new net.
# spare_used.txt lists each spare taken with its role; the handle is
# returned open for the hold repair's lines.
proc spare_plan_take {nets gates flops loads} {
    set block [ord::get_db_block]
    foreach {name inst_name} $flops {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || ![spare_free $inst]} {
            error "spare $inst_name is not free"
        }
        dict set nets $name [[$inst findITerm QN] getNet]
    }
    foreach {inst_name net_name inputs} $gates {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || ![spare_free $inst]} {
            error "spare $inst_name is not free"
        }
        dict set nets $net_name [spare_new_net $net_name]
    }

    set used [open $::env(RESULTS_DIR)/spare_used.txt w]
    puts $used "# spare role"
    foreach {inst_name net_name inputs} $gates {
        set inst [$block findInst $inst_name]
        foreach {pin_name source} $inputs {
            if {$source in {hi lo}} {
                set net [spare_island_net $inst $source]
            } else {
                set net [dict get $nets $source]
            }
            spare_connect $inst $pin_name $net
        }
        set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        spare_connect $inst [[$output getMTerm] getName] [dict get $nets $net_name]
        puts $used "$inst_name $net_name"
    }
    foreach {inst_name pin_name net_name} $loads {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "no instance $inst_name"
        }
        spare_connect $inst $pin_name [dict get $nets $net_name]
        if {[string match spare_* $inst_name]} {
            puts $used "$inst_name [dict get [lreverse $flops] $inst_name]"
        }
    }
    puts "$::spare_tag: [expr {[llength $gates] / 3}] gates and [expr {[llength $flops] / 2}] flops taken"
    spare_net_lines $gates $flops "new net" spare_pins_um "um half perimeter"
    spare_load_lines $loads placed " (no wire on the new nets)"
    return $used
}

# Hold repair: every endpoint of the base under 12 ps of hold at FF, in any
# sign-off mode or the flow's own constraints (the holds_*_5_eco_base.txt
# lists, written before the edit step), takes a spare HB1xp67 on its own
# pin, for the goal of 10 ps after routing: the delay cell nearest the pin
# on the way from the driver drives the pin, and the old net drives the
# delay cell. The pin is timed again, and where its setup at SS falls under
# 40 ps (the goal's 13 ps and the new wire's share) the delay cell is taken
# out again and the endpoint listed. Each delay cell taken is listed in
# spare_used.txt.
proc spare_hold_repair {used} {
    set block [ord::get_db_block]
    set repair {}
    foreach list_file [lsort [glob $::env(RESULTS_DIR)/holds_*_5_eco_base.txt]] {
        set file [open $list_file]
        foreach line [split [string trim [read $file]] "\n"] {
            lassign $line corner slack name
            if {$corner eq "fast" && (![dict exists $repair $name] || $slack < [dict get $repair $name])} {
                dict set repair $name $slack
            }
        }
        close $file
    }
    set repaired 0
    foreach name [lsort [dict keys $repair]] {
        set slack [dict get $repair $name]
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL"} {
            puts [format "%s hold repair: %s %.1f ps left, not a cell pin" $::spare_tag $name $slack]
            continue
        }
        set pin [spare_pin $iterm]
        set setup [get_property $pin slack_max]
        set old [$iterm getNet]
        set from {}
        foreach driver [$old getITerms] {
            if {[$driver isOutputSignal]} {
                set from [[$driver getInst] getLocation]
            }
        }
        lassign [[$iterm getInst] getLocation] x y
        set delay [spare_nearest delay $x $y $from]
        set delayed [spare_new_net ${::spare_stem}_hold_[expr {$repaired + 1}]]
        spare_connect $delay A $old
        spare_connect $delay Y $delayed
        spare_connect [$iterm getInst] [[$iterm getMTerm] getName] $delayed
        if {[get_property $pin slack_max] < 40.0} {
            puts [format "%s hold repair: %s %.1f ps left, setup %.1f ps with %s and %.1f ps without" \
                $::spare_tag $name $slack [get_property $pin slack_max] [$delay getName] $setup]
            spare_connect [$iterm getInst] [[$iterm getMTerm] getName] $old
            spare_connect $delay A [spare_island_net $delay lo]
            [$delay findITerm Y] disconnect
            dict unset ::touched [$delayed getName]
            odb::dbNet_destroy $delayed
            continue
        }
        incr repaired
        puts $used "[$delay getName] hold_$repaired"
        puts [format "%s hold repair: %s %.1f ps through %s (%s um away), %.1f ps before routing, setup %.1f ps (%.1f ps without)" \
            $::spare_tag $name $slack [$delay getName] [spare_distance_um $delay $x $y] [get_property $pin slack_min] \
            [get_property $pin slack_max] $setup]
    }
    puts "$::spare_tag hold repair: $repaired endpoints through spare delay cells"
}
