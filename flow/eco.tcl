# =============================================================================
# eco.tcl: repair on the routed database
# =============================================================================
#
# Runs after detailed routing (flow/route.mk, stage eco), on the router's
# database saved as 5_2_drt.odb, and writes 5_2_route.odb for fill and the
# final stage. ECO_STEP selects one of six steps, each in a session of its
# own, because OpenRCX rewrites the wires that it extracts and the detailed
# router then left pins of untouched nets unconnected (DRT-0206 on a trial
# block, where the same repair routed clean without the extraction):
#
#   extract  extracted parasitics (OpenRCX with the platform's rules) of
#            ECO_DB, written to ECO_SPEF, and the figures named ECO_TAG:
#            setup and hold at both corners, slew and capacitance
#            violations, the worst register clock slew, cell area;
#   repair   on ECO_DB with the parasitics of ECO_SPEF: a buffer for each
#            cluster of far clock sinks (flow/clock_split.tcl), electrical
#            repair, setup repair, hold repair at both corners with a
#            margin, new cells into their lane regions, legalization of the
#            new and resized cells; writes 5_2_eco_placed.odb;
#   reroute  global and detailed route of every signal net of ECO_DB from
#            the start; writes 5_2_eco_routed.odb;
#   gates    on the routed ECO_DB with the parasitics of ECO_SPEF: gates of
#            late port registers one tree level up, their clock nets
#            given new guides and no wire; writes 5_2_eco_gates.odb;
#   split    the fix, on the routed ECO_DB with the parasitics of ECO_SPEF:
#            a buffer for each cluster of far clock sinks, a buffer for each
#            cluster of loads of a net whose extracted slew is over the
#            limit, electrical and hold repair of what misses the limits,
#            legalization, and a route of the changed nets alone;
#            writes 5_2_eco_split.odb;
#   vt       on ECO_DB with the parasitics of ECO_SPEF: cells on paths under
#            the setup target swapped to the next faster threshold voltage,
#            where hold stays over its floor; writes 5_2_route.odb.
#
# The stage (flow/route.mk) runs extract on the router's database, gates,
# extract, split, extract, vt, and extract on the result; with ECO_FULL_ROUTE=1, repair,
# reroute and extract come before split. Every figure line starts with
# "ECO " so that the stage's make rule and the run record can read them. A
# step that fails stops the stage.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB) 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(HOOKS_DIR)/regions.tcl
source $::env(HOOKS_DIR)/clock_gates.tcl
source /opt/signoff/sdc.tcl
source $::env(HOOKS_DIR)/clusters.tcl
source $::env(HOOKS_DIR)/route_args.tcl
source $::env(HOOKS_DIR)/clock_split.tcl

set block [ord::get_db_block]
set ::eco_corners [expr {[info exists ::env(ECO_CORNERS)] ? $::env(ECO_CORNERS) : {slow fast}}]
set ::eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10}]
set ::eco_hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)]  ? $::env(ECO_HOLD_MARGIN)  : 15}]
set eco_clock_slew   [expr {[info exists ::env(ECO_CLOCK_SLEW)]   ? $::env(ECO_CLOCK_SLEW)   : 60.0}]
set eco_clock_sinks  [expr {[info exists ::env(ECO_CLOCK_SINKS)]  ? $::env(ECO_CLOCK_SINKS)  : 16}]
set eco_clock_reach  [expr {[info exists ::env(ECO_CLOCK_REACH)]  ? $::env(ECO_CLOCK_REACH)  : 20.0}]
set eco_clock_cell   [expr {[info exists ::env(ECO_CLOCK_CELL)]   ? $::env(ECO_CLOCK_CELL)   : "BUFx12_ASAP7_75t_SL"}]

# The flow's dont-use list, with the hold cells freed as after the tree.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------
proc eco_figures {tag} {
    set scenes 0
    foreach corner $::eco_corners {
        set scene [sta::find_scene $corner]
        if {$scene eq "NULL" || $scene eq ""} {
            continue
        }
        incr scenes
        puts [format "ECO %-7s %-4s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $tag $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    if {$scenes == 0} {
        error "none of the corners $::eco_corners is defined"
    }
    # The fanout count is left out: it crashes in this OpenSTA
    # (CheckFanouts::check, signal 11), and fanout is not a sign-off limit.
    puts [format "ECO %-7s violations  setup %d  hold %d  slew %d  capacitance %d" $tag \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    set worst 0.0
    foreach pin [sta::all_registers -clock_pins] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    puts [format "ECO %-7s worst register clock slew %.1f ps, cell area %.1f um2, %d instances" $tag $worst \
        [eco_cell_area] [llength [[ord::get_db_block] getInsts]]]
}

proc eco_cell_area {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isCoreAutoPlaceable]} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    return $area
}

# -----------------------------------------------------------------------------
# Repair and legalization of changed cells
# -----------------------------------------------------------------------------
# Electrical, setup and hold repair with the stage's margins, at whatever
# parasitics are set. Slew and capacitance are repaired to 80% of the library
# limits, since the sign-off's own extraction reads the routed wires, not
# OpenRCX's. Setup gets 10 ps of margin for the route of the nets that the
# repair changes, which it judges by their global-route estimates.
proc eco_repair {tag} {
    set ::env(SLEW_MARGIN) 20
    set ::env(CAP_MARGIN) 20
    repair_design_helper
    repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns 100 -verbose
    repair_timing -hold -hold_margin $::eco_hold_margin -verbose
    eco_figures $tag
}

# New cells into their lane regions, then the new and resized cells legalized.
# Only the repair's own cells join a lane region here. The global-route
# stage's repair buffers join no region, and its legalizer may leave one
# outside the region of its neighbours; adopted now, it would sit outside
# its region, locked, and the placement check would fail (DPL-0033 on four
# hold buffers of run signoff_sixth, with nothing changed by the fix).
proc eco_place {placed_before} {
    set block [ord::get_db_block]
    set grouped {}
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL"} {
            dict set grouped [$inst getName] 1
        }
    }
    regions_adopt
    set released 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set group [$inst getGroup]
        if {$group ne "NULL" && ![dict exists $grouped $name] && [dict exists $placed_before $name]} {
            $group removeInst $inst
            incr released
        }
    }
    puts "ECO regions: $released cells of earlier stages kept out of the lane regions"
    eco_legalize $placed_before
    check_placement -verbose
}

# Every placed cell, by name, with its master and location: the cells that a
# repair leaves as they are stay where they are (eco_legalize).
proc eco_placed {} {
    set placed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set placed [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
        }
    }
    return $placed
}

# Only new and resized cells are legalized, with the unchanged cells near
# them where they need room: every cell that the repair left with its master
# and location, and that lies farther than a radius from every new or resized
# cell, is locked while the detailed placer runs, so that its nets keep their
# wires. Unlocked, the placer moved cells by up to 16 um (2,774 um in all) on
# the routed database of run signoff_third, and 7,524 nets lost their wires
# only for that. With every unchanged cell locked, the placer found no site
# for three new clock buffers on a trial block; the radius then grows until
# the placer succeeds.
proc eco_unchanged {inst placed_before} {
    set name [$inst getName]
    return [expr {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed_before $name]
        && [dict get $placed_before $name] eq "[[$inst getMaster] getName] [$inst getLocation]"}]
}

proc eco_legalize {placed_before} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bin [expr {2 * $dbu}]
    set changed {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed] && ![eco_unchanged $inst $placed_before]} {
            lappend changed [$inst getBBox]
        }
    }
    foreach radius {0 3 8 20} {
        # Bins of 2 um that a changed cell's box, grown by the radius, touches.
        set near [dict create]
        set grow [expr {$radius * $dbu}]
        foreach box $changed {
            for {set bx [expr {([$box xMin] - $grow) / $bin}]} {$bx <= ([$box xMax] + $grow) / $bin} {incr bx} {
                for {set by [expr {([$box yMin] - $grow) / $bin}]} {$by <= ([$box yMax] + $grow) / $bin} {incr by} {
                    dict set near "$bx $by" 1
                }
            }
        }
        set locked {}
        foreach inst [$block getInsts] {
            if {![eco_unchanged $inst $placed_before]} {
                continue
            }
            set box [$inst getBBox]
            set free 0
            if {$radius > 0} {
                for {set bx [expr {[$box xMin] / $bin}]} {!$free && $bx <= [$box xMax] / $bin} {incr bx} {
                    for {set by [expr {[$box yMin] / $bin}]} {!$free && $by <= [$box yMax] / $bin} {incr by} {
                        set free [dict exists $near "$bx $by"]
                    }
                }
            }
            if {!$free} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        puts "ECO placement: [llength $changed] new or resized cells, radius $radius um, [llength $locked] unchanged cells locked"
        set failed [catch {detailed_placement} message]
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        if {!$failed} {
            return
        }
        puts "ECO placement: legalization failed at radius $radius um ($message)"
    }
    error "ECO legalization failed at every radius"
}

# -----------------------------------------------------------------------------
# Fanout split and threshold-voltage swap on the routed database
# -----------------------------------------------------------------------------
# The full route of run signoff_fourth left one completion-unit net of 107
# loads in a column of 25 um (even_index[1] through a BUFx10) with 17 fF of
# wire but up to 106 ps of wire delay, since M2 and M3 are resistive here:
# its far loads saw 328 ps of slew at FF against the library's 320. The
# repair at the global route's estimates had not seen it. Each signal net of
# at least MIN_LOADS loads whose extracted slew at a load is over the limit
# has its loads grouped into clusters of at most CLUSTER loads and DIAMETER um
# (cluster_split), and every cluster that holds a load over the limit
# gets a buffer of its own at its centre. Returns the number of buffers.
proc eco_fanout_split {limit min_loads cluster diameter cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {[[ord::get_db] findMaster $cell] eq "NULL"} {
        error "no master $cell"
    }
    set targets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $min_loads} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [sta::find_pin [$iterm getName]]
            if {$pin eq "NULL" || $pin eq ""} {
                error "no timing pin for [$iterm getName]"
            }
            lappend loads [list $iterm $pin [get_property $pin slew_max]]
        }
        if {[llength $loads] < $min_loads} {
            continue
        }
        set worst [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 2}]]
        if {$worst > $limit} {
            lappend targets [list [$net getName] $worst $loads]
        }
    }
    set added 0
    foreach target $targets {
        lassign $target net_name worst loads
        set net [sta::find_net $net_name]
        set pin_of {}
        set slew_of {}
        foreach load $loads {
            dict set pin_of [lindex $load 0] [lindex $load 1]
            dict set slew_of [lindex $load 0] [lindex $load 2]
        }
        set index 0
        foreach group [cluster_split [cluster_pin_points [lmap load $loads {lindex $load 0}]] $cluster $diameter] {
            if {[tcl::mathfunc::max {*}[lmap iterm $group {dict get $slew_of $iterm}]] <= $limit} {
                continue
            }
            lassign [cluster_centre [lmap iterm $group {$iterm getInst}]] x y
            set location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
            set buffer_name eco_split_${added}
            insert_buffer -buffer_cell $cell -net $net \
                -load_pins [lmap iterm $group {dict get $pin_of $iterm}] \
                -location $location -buffer_name $buffer_name -net_name ${buffer_name}_net
            incr index
            incr added
        }
        puts [format "ECO split: %s (%.1f ps, %d loads), %d buffers of %s" $net_name $worst [llength $loads] $index $cell]
    }
    puts "ECO split: [llength $targets] nets over [format %.0f $limit] ps with at least $min_loads loads, $added buffers added"
    return $added
}

# The next faster threshold voltage of an ASAP7 master (R to L, L to SL), or
# NULL. The three flavours share one layout but for the implant layers, so
# a swap changes no pin shape and no wire.
proc eco_vt_faster {master_name} {
    if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $master_name -> base vt]} {
        return NULL
    }
    return [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get {R L L SL} $vt]]
}

proc eco_vt_counts {} {
    set counts {R 0 L 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
            dict incr counts $vt
        }
    }
    return $counts
}

# Rounds of swaps: in each, every cell on the worst path to each endpoint
# under the setup target (ps) goes one threshold voltage faster, unless its
# output's hold slack would fall under the floor (ps) where it was not
# already lower; such a cell is swapped back and left alone after. Clock
# network cells and spares are left out, so that the tree keeps its
# latencies and the islands their masters. Stops when no endpoint is under
# the target, no cell is left to swap, after the last round, or before SLVT
# passes the share (percent of cells) allowed.
proc eco_vt_swap {target floor rounds slvt_share} {
    set barred {}
    set swapped 0
    set cells [llength [[ord::get_db_block] getInsts]]
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [sta::find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $target]
        if {[llength $ends] == 0} {
            break
        }
        set worst [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
        set candidates {}
        foreach end $ends {
            foreach pin [[$end path] pins] {
                if {[sta::is_clock $pin]} {
                    continue
                }
                set inst [sta::sta_to_db_inst [$pin instance]]
                if {$inst eq "NULL" || $inst eq "" || [dict exists $barred [$inst getName]] || [string match spare* [$inst getName]]} {
                    continue
                }
                if {[eco_vt_faster [[$inst getMaster] getName]] ne "NULL"} {
                    dict set candidates [$inst getName] $inst
                }
            }
        }
        if {[dict size $candidates] == 0} {
            break
        }
        set done 0
        set slvt [dict get [eco_vt_counts] SL]
        dict for {name inst} $candidates {
            if {$slvt >= $slvt_share / 100.0 * $cells} {
                puts "ECO vt: SLVT at its share of $slvt_share%, swaps stop"
                set round $rounds
                break
            }
            set old [[$inst getMaster] getName]
            set cell [sta::find_instance $name]
            set outputs [lmap pin [get_pins -of_objects $cell -filter "direction == output"] {set pin}]
            set before [tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_min}]]
            replace_cell $cell [lindex [get_lib_cells */[[eco_vt_faster $old] getName]] 0]
            set after [tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_min}]]
            if {$after < $floor && $after < $before} {
                replace_cell $cell [lindex [get_lib_cells */$old] 0]
                dict set barred $name 1
            } else {
                incr done
                if {[string match *_SL [[$inst getMaster] getName]]} {
                    incr slvt
                }
            }
        }
        incr swapped $done
        puts [format "ECO vt: round %d, %d endpoints under %.1f ps (worst %.1f ps), %d candidates, %d swapped, %d left alone for hold" \
            $round [llength $ends] $target $worst [dict size $candidates] $done [dict size $barred]]
    }
    set ends [sta::find_timing_paths -path_delay max -group_path_count 1]
    puts [format "ECO vt: %d cells swapped, worst setup endpoint %.1f ps, threshold voltages %s" \
        $swapped [get_property [lindex $ends 0] slack] [eco_vt_counts]]
}

# -----------------------------------------------------------------------------
# Route again in full
# -----------------------------------------------------------------------------
# ECO_STEP=reroute routes the repaired database from the start: every signal
# net loses its wire and guides, the global router routes all nets with the
# layers and adjustments of its stage (flow/grt.tcl), a repair at the global
# route's estimates follows, and the detailed router routes the whole design
# with the arguments of the route stage.
#
# With this router the incremental route of the changed nets alone saved no
# time: its first iteration visits every tile and took 32 minutes for 1,302
# nets, against 118 minutes for the whole detailed route, and on run
# signoff_third's repaired database it stopped twice with DRT-1231, and its
# third attempt stayed at 59 violations through its fifth and sixth
# iterations and most of its seventh (run record eco), where the full route
# of the same placement had converged in nine.
#
# The global router is resistance-aware here. Without it, the full route of
# that repaired database converged, but its global route alone took setup at
# SS from +2.6 ps (the repair's figure) to -107.9 ps in the global route's
# estimates and to -131.2 ps extracted: nets on the macros' write data,
# routed again without regard to timing, doubled their capacitance (12.9 to
# 23.7 fF on the worst path). Resistance-aware, the same global route gave
# -2.3 ps, and with 30% of the nets routed as critical -67.2 ps (run record
# eco, section 6). What the new routes still miss, the repair below takes up
# at the global route's estimates, as the global-route stage does, with the
# stage's margins.
if {$::env(ECO_STEP) eq "reroute"} {
    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
        $net clearGuides
    }
    puts "ECO reroute: $cleared nets lose their wires and guides"
    source $::env(HOOKS_DIR)/grt.tcl
    set access_args {}
    append_env_var access_args dbProcessNode -db_process_node 1
    append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    pin_access {*}$access_args
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt \
        {*}$::env(GLOBAL_ROUTE_ARGS) -resistance_aware
    estimate_parasitics -global_routing
    eco_figures routed

    set placed_before [eco_placed]
    global_route -start_incremental
    detailed_placement
    eco_repair repaired
    eco_place $placed_before
    global_route -end_incremental -resistance_aware \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repaired.rpt
    estimate_parasitics -global_routing
    eco_figures legal

    detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/eco_maze.log -droute_end_iter 64 -verbose 1 \
        -drc_report_iter_step 5 {*}[eco_route_args]
    puts "ECO route: [drt::detailed_route_num_drvs] router violations left"
    check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
    if {![design_is_routed]} {
        error "the ECO left unrouted nets"
    }
    orfs_write_db $::env(RESULTS_DIR)/5_2_eco_routed.odb
    puts "ECO route written"
    exit
}

# -----------------------------------------------------------------------------
# Nets whose pins or guides change
# -----------------------------------------------------------------------------
# A net's pins are the master, location and orientation of every instance
# pin on it. The incremental global route gives new guides to nets whose
# pins did not change, when it rips them up to make room; where such a net
# keeps its old wire under new guides, the detailed router left pins
# unconnected (DRT-0206 on a trial block). Those nets get their old guides
# back and keep their wires.
proc eco_pins {net} {
    set items {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend items "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    return [lsort $items]
}

proc eco_guides {net} {
    set items {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set via [$guide getViaLayer]
        lappend items [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "NULL" : [$via getName]}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    return [lsort $items]
}

# The routed nets' pins and guides, as two dicts by net name.
proc eco_snapshot {} {
    set pins {}
    set guides {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set pins [$net getName] [eco_pins $net]
            dict set guides [$net getName] [eco_guides $net]
        }
    }
    return [list $pins $guides]
}

proc eco_restore_guides {net guides} {
    set tech [[ord::get_db] getTech]
    $net clearGuides
    foreach item $guides {
        lassign $item layer via x0 y0 x1 y1 congested to_term jumper
        set box [odb::Rect]
        $box init $x0 $y0 $x1 $y1
        set via_layer [expr {$via eq "NULL" ? "NULL" : [$tech findLayer $via]}]
        set guide [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer $box $congested]
        if {$guide eq "NULL"} {
            error "guide $item of net [$net getName] could not be restored"
        }
        $guide setIsConnectedToTerm $to_term
        $guide setIsJumper $jumper
    }
    if {[eco_guides $net] ne [lsort $guides]} {
        error "net [$net getName] did not get its guides back"
    }
}


# -----------------------------------------------------------------------------
# Late port registers
# -----------------------------------------------------------------------------
# The sign-off holds every port register within 45 ps of the mean register
# clock arrival at SS. In run signoff_eighth one gate clone of the write
# stage was hung on a leaf net, a level below the other gates, and its port
# registers (u_write.data_out) arrived 48.8 ps after the mean. Each gate
# that clocks a port register more than LATE ps after the mean at SS, and
# whose input hangs on a clock buffer's output, moves to that buffer's input
# net, one level up. Returns the number of gates moved.
proc eco_port_gates {late} {
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
    set mean [mean_clock_arrival clk slow]
    set registers [eco_port_registers]
    set gates {}
    set worst 0.0
    dict for {name inst} $registers {
        set pin [sta::find_pin [[$inst findITerm CLK] getName]]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $times clk slow]} {
            continue
        }
        set offset [expr {[sta::time_sta_ui [dict get $times clk slow]] - $mean}]
        set worst [expr {max($worst, $offset)}]
        if {$offset <= $late} {
            continue
        }
        set driver [eco_net_driver [[$inst findITerm CLK] getNet]]
        if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
            set gate_name [$driver getName]
            if {![dict exists $gates $gate_name] || [dict get $gates $gate_name] < $offset} {
                dict set gates $gate_name $offset
            }
        }
    }
    set moved 0
    dict for {gate_name offset} $gates {
        set gate [$block findInst $gate_name]
        set tap [[$gate findITerm CLK] getNet]
        set buffer [eco_net_driver $tap]
        if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
            puts [format "ECO port gates: %s (%.1f ps late) hangs on no buffer, left as it is" $gate_name $offset]
            continue
        }
        set parent [[$buffer findITerm A] getNet]
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $parent
        puts [format "ECO port gates: %s (port registers %.1f ps after the mean) from %s to %s" \
            $gate_name $offset [$tap getName] [$parent getName]]
        incr moved
    }
    puts [format "ECO port gates: %d port registers, latest %.1f ps after the mean of %.1f ps at SS, %d gates moved" \
        [dict size $registers] $worst $mean $moved]
    return $moved
}

# Registers that an input reaches, or that reach an output, through logic
# alone: a walk over the database from the ports, which stops at registers
# and macros. The clock, scan enable and test mode ports are left out, since
# they reach every flop. The chains' end flops count, as in the sign-off,
# because their scan links are timed from scan_in and to scan_out.
proc eco_port_registers {} {
    set block [ord::get_db_block]
    set registers {}
    set seen {}
    set forward {}
    set backward {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name in {clk scan_en test_mode} || [$bterm getNet] eq "NULL"} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            lappend forward [$bterm getNet]
        } else {
            lappend backward [$bterm getNet]
        }
    }
    while {[llength $forward]} {
        set net [lindex $forward end]
        set forward [lrange $forward 0 end-1]
        if {[dict exists $seen f[$net getId]]} {
            continue
        }
        dict set seen f[$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match SDFH* [$master getName]]} {
                if {[[$iterm getMTerm] getName] in {D SI}} {
                    dict set registers [$inst getName] $inst
                }
            } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend forward [$output getNet]
                    }
                }
            }
        }
    }
    while {[llength $backward]} {
        set net [lindex $backward end]
        set backward [lrange $backward 0 end-1]
        if {[dict exists $seen b[$net getId]]} {
            continue
        }
        dict set seen b[$net getId] 1
        set driver [eco_net_driver $net]
        if {$driver eq ""} {
            continue
        }
        set master [$driver getMaster]
        if {[string match SDFH* [$master getName]]} {
            dict set registers [$driver getName] $driver
        } elseif {![$master isBlock]} {
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ne "CLOCK"} {
                    lappend backward [$input getNet]
                }
            }
        }
    }
    return $registers
}

proc eco_net_driver {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# -----------------------------------------------------------------------------
# Gates of late port registers
# -----------------------------------------------------------------------------
# ECO_STEP=gates, in a session of its own ahead of the split: a pin moved in
# the database left the estimator with nets to update, and the split's next
# repair stopped with EST-0104 (inconsistent parasitics state) whatever was
# read again. The gates move (eco_port_gates, over ECO_PORT_LATE ps, 38)
# within an incremental global route, which gives the changed clock nets
# new guides, and those nets lose their wires. The extraction that follows
# leaves them out, the split estimates them from their guides, and its
# route takes them up with its own changes. Writes 5_2_eco_gates.odb.
if {$::env(ECO_STEP) eq "gates"} {
    source $::env(HOOKS_DIR)/grt.tcl
    foreach corner $::eco_corners {
        read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
    }
    set port_late [expr {[info exists ::env(ECO_PORT_LATE)] ? $::env(ECO_PORT_LATE) : 38.0}]
    set before {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set before [$net getName] [eco_pins $net]
        }
    }
    global_route -start_incremental
    eco_port_gates $port_late
    global_route -end_incremental -resistance_aware \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_gates.rpt
    set cleared 0
    dict for {net_name pins} $before {
        set net [$block findNet $net_name]
        if {[eco_pins $net] ne $pins} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr cleared
        }
    }
    puts "ECO gates: $cleared nets lose their wires"
    orfs_write_db $::env(RESULTS_DIR)/5_2_eco_gates.odb
    puts "ECO gates written"
    exit
}

# -----------------------------------------------------------------------------
# Split
# -----------------------------------------------------------------------------
# ECO_STEP=split, the fix on the routed database at its extracted
# parasitics, read for each corner, which gave the sign-off's own setup,
# hold and slew figures on run signoff_fifth's router database (+11.7 ps,
# +4.1 ps and no slew miss, against +11.718, +4.065 and none). So the fix
# repairs what is over the limits and no more: the fanout split
# (eco_fanout_split) of nets of 16 loads or more whose extracted slew at a
# load is over ECO_SPLIT_SLEW ps (the library's 320), electrical repair to
# the limits with a margin of ECO_SPLIT_MARGIN percent (0), and hold repair
# at both corners with a margin of ECO_SPLIT_HOLD ps (10, so that a chip's
# flat timing of eight instances keeps 8 ps of it). The clock slew is
# the exception: the stage has no TT corner, where the sign-off judges it,
# so far clock sinks over 60 ps at SS get a buffer of their own
# (clock_split_buffers, as in the repair step). Then the changed nets alone
# are routed, every other net keeping its wire and its guides. Setup is left
# to the threshold-voltage step, which changes no wire. With nothing to
# change, the database is written unchanged.
#
# The first fix of run signoff_fifth used margins (fanout split over 256 ps,
# electrical repair to 80% of the limits, hold repair to 5 ps): it changed
# 121 nets, and its route held one short beside a context macro's pin edge
# for over 40 iterations, where the sign-off found only four register clock
# pins over their limit without any fix (run record signoff_fifth).
if {$::env(ECO_STEP) eq "split"} {
    set split_slew  [expr {[info exists ::env(ECO_SPLIT_SLEW)]  ? $::env(ECO_SPLIT_SLEW)  : 320.0}]
    set split_loads [expr {[info exists ::env(ECO_SPLIT_LOADS)] ? $::env(ECO_SPLIT_LOADS) : 16}]
    source $::env(HOOKS_DIR)/grt.tcl
    estimate_parasitics -global_routing
    foreach corner $::eco_corners {
        read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
    }
    eco_figures routed
    lassign [eco_snapshot] pins_before guides_before

    set placed_before [eco_placed]
    global_route -start_incremental
    detailed_placement
    set split_hold   [expr {[info exists ::env(ECO_SPLIT_HOLD)]   ? $::env(ECO_SPLIT_HOLD)   : 10.0}]
    set split_margin [expr {[info exists ::env(ECO_SPLIT_MARGIN)] ? $::env(ECO_SPLIT_MARGIN) : 0}]
    clock_split_buffers $eco_clock_slew $eco_clock_sinks $eco_clock_reach $eco_clock_cell
    set added [eco_fanout_split $split_slew $split_loads 24 20.0 BUFx6f_ASAP7_75t_L]
    eco_figures buffered
    set ::env(SLEW_MARGIN) $split_margin
    set ::env(CAP_MARGIN) $split_margin
    repair_design_helper
    repair_timing -hold -hold_margin $split_hold -verbose
    eco_figures repaired
    eco_place $placed_before
    global_route -end_incremental -resistance_aware \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_split.rpt
    set lost 0
    set changed 0
    set restored 0
    dict for {net_name pins} $pins_before {
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            incr lost
        } elseif {[eco_pins $net] ne $pins} {
            odb::dbWire_destroy [$net getWire]
            incr changed
        } elseif {[eco_guides $net] ne [dict get $guides_before $net_name]} {
            eco_restore_guides $net [dict get $guides_before $net_name]
            incr restored
        }
    }
    # Nets in a violation that the route stage's router left (its last
    # report, 5_route_drc.rpt) lose their wires too, so that this route
    # takes them up: the route stage may end at its last iteration with a
    # short or spacing violation that moves between iterations.
    set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
    set leftover 0
    if {[file exists $drc_report]} {
        set file [open $drc_report]
        set text [read $file]
        close $file
        foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net eq "NULL"} {
                # Removed by the repair above, whose new nets are routed.
                puts "ECO split route: net $name of the route stage's violations is gone"
                continue
            }
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr leftover
            }
        }
    }
    puts "ECO split route: $leftover nets of the route stage's leftover violations lose their wires"
    # A route that stopped with DRT-1231 (a pin without an access point in a
    # worker's box, seen on pins of re-routed nets, run record eco, section
    # 5) is run again by the make rule with the pin listed in ECO_REROUTE:
    # every net of the pin's cell loses its wire too.
    set freed 0
    if {[info exists ::env(ECO_REROUTE)] && [file exists $::env(ECO_REROUTE)]} {
        set file [open $::env(ECO_REROUTE)]
        set listed [split [string trim [read $file]] "\n"]
        close $file
        foreach pin_name $listed {
            if {![regexp {^(.*)/[^/]+$} $pin_name -> inst_name]} {
                error "ECO_REROUTE: no cell in $pin_name"
            }
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                error "ECO_REROUTE: no cell $inst_name"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr freed
                }
            }
        }
        puts "ECO split route: [llength $listed] cells listed after DRT-1231, $freed more nets lose their wires"
    }
    set unrouted 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
    }
    puts "ECO split route: $lost nets lost their wires in the split, $changed more changed pins and lose theirs, $restored kept their wires and got their old guides back, $unrouted nets to route"
    if {$unrouted > 0} {
        detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_split_drc.rpt \
            -output_maze $::env(RESULTS_DIR)/eco_split_maze.log -droute_end_iter 64 -verbose 1 \
            -drc_report_iter_step 5 {*}[eco_route_args]
        puts "ECO split route: [drt::detailed_route_num_drvs] router violations left"
        if {[drt::detailed_route_num_drvs] > 0} {
            error "the split's route left router violations"
        }
    }
    check_antennas -report_file $::env(REPORTS_DIR)/eco_split_antennas.log
    if {![design_is_routed]} {
        error "the split left unrouted nets"
    }
    orfs_write_db $::env(RESULTS_DIR)/5_2_eco_split.odb
    puts "ECO split written"
    exit
}

# -----------------------------------------------------------------------------
# Threshold-voltage swap
# -----------------------------------------------------------------------------
# ECO_STEP=vt: eco_vt_swap to a setup target of ECO_VT_TARGET ps (16) at the
# extracted parasitics, with a hold floor of ECO_VT_HOLD ps (10), in up to 12
# rounds, and SLVT kept under 20% of cells against the specification's 25%.
# No wire changes. The figures in this session are left out: after
# replace_cell the worst slack of each corner read -1,309 ps at SS on a
# trial, where every endpoint met the target, so the extraction that
# follows, in a session of its own, gives them.
if {$::env(ECO_STEP) eq "vt"} {
    set vt_target [expr {[info exists ::env(ECO_VT_TARGET)] ? $::env(ECO_VT_TARGET) : 16.0}]
    set vt_floor  [expr {[info exists ::env(ECO_VT_HOLD)]   ? $::env(ECO_VT_HOLD)   : 10.0}]
    foreach corner $::eco_corners {
        read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
    }
    eco_figures split
    eco_vt_swap $vt_target $vt_floor 12 20.0
    orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
    puts "ECO vt written"
    exit
}

# -----------------------------------------------------------------------------
# Extract
# -----------------------------------------------------------------------------
if {$::env(ECO_STEP) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
    # Read for each corner by name: read once, the figures of run
    # signoff_fourth's database were 2 ps better in hold at FF and showed no
    # slew miss, where the sign-off found 21 (run record eco, section 7).
    foreach corner $::eco_corners {
        read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
    }
    eco_figures $::env(ECO_TAG)
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
    report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
    report_checks -path_delay max -fields {slew cap fanout}
    report_check_types -max_slew -max_capacitance -violators
    puts "ECO $::env(ECO_TAG) extracted"
    exit
} elseif {$::env(ECO_STEP) ne "repair"} {
    error "ECO_STEP is $::env(ECO_STEP), not extract, repair, reroute, gates, split or vt"
}

# -----------------------------------------------------------------------------
# 1. Parasitics for the repair
# -----------------------------------------------------------------------------
# The estimator is set to global-route parasitics, which the resizer uses for
# the nets that it changes; every other net keeps its extracted parasitics.
# The global router's layers and adjustments are those of its own stage.
source $::env(HOOKS_DIR)/grt.tcl
estimate_parasitics -global_routing
eco_figures grt
# The SPEF is read for each corner by name. Read once for all corners, it
# left the estimator inconsistent with two corners, and the resizer's first
# insertion stopped with EST-0104.
foreach corner $::eco_corners {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
}
eco_figures spef

# -----------------------------------------------------------------------------
# 2. Repair
# -----------------------------------------------------------------------------
set placed_before [eco_placed]

# Far-reaching clock drivers first, then the repair. The resizer legalizes
# each buffer that it inserts with the detailed placer, which must have run
# once in the session (it stopped with signal 8 in pointOffMacro otherwise);
# on the legal routed placement that run moves nothing. The drivers are not
# resized here: a master swapped through the database left the estimator
# inconsistent, and the next insertion stopped with EST-0104. They were
# sized after the tree (flow/post_cts.tcl).
global_route -start_incremental
detailed_placement
clock_split_buffers $eco_clock_slew $eco_clock_sinks $eco_clock_reach $eco_clock_cell
eco_figures clock
eco_repair repair
eco_place $placed_before
# Ends the incremental global route that gave the repair its estimates; the
# reroute step routes every net again.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

orfs_write_db $::env(RESULTS_DIR)/5_2_eco_placed.odb
puts "ECO repair written"
