# =============================================================================
# eco.tcl: repair on the routed database
# =============================================================================
#
# Runs after detailed routing (flow/route.mk, stage eco), on the router's
# database saved as 5_2_drt.odb, and writes 5_2_route.odb for fill and the
# final stage. ECO_STEP selects one of two steps, each in a session of its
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
#            new and resized cells; then the global router routes the changed
#            nets incrementally, nets that it ripped up without a change get
#            their old guides back and keep their wires, and the detailed
#            router routes the nets that lost theirs; writes 5_2_route.odb.
#
# The stage runs extract on the router's database, repair, and extract on
# the result. Every figure line starts with "ECO " so that the stage's make
# rule and the run record can read them. A step that fails stops the stage.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB) 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(HOOKS_DIR)/regions.tcl
source $::env(HOOKS_DIR)/clock_gates.tcl
source $::env(HOOKS_DIR)/clock_split.tcl

set block [ord::get_db_block]
set ::eco_corners [expr {[info exists ::env(ECO_CORNERS)] ? $::env(ECO_CORNERS) : {slow fast}}]
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10}]
set eco_hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)]  ? $::env(ECO_HOLD_MARGIN)  : 15}]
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
# Nets whose pins or guides change
# -----------------------------------------------------------------------------
# A net's pins are the master, location and orientation of every instance
# pin on it. By the end of the incremental global route, the nets that the
# repair changed and the nets of moved cells have lost their wires (on a
# trial block no net with changed pins kept one); a net whose pins changed
# and kept its wire would lose it here. The incremental global route also gives new
# guides to nets whose pins did not change, when it rips them up to make room;
# where such a net kept its old wire under its new guides, the detailed router
# left pins unconnected (DRT-0206 on a trial block). On the routed database of
# run signoff_third 7,788 nets were given new guides that way, against 746
# that the repair changed, so those nets get their old guides back and keep
# their wires.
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
# Route
# -----------------------------------------------------------------------------
# The detailed router stopped once in the second iteration of this stage's
# re-route with DRT-1231 (a pin without an access point in a worker's box),
# on a scan input of a pointer register of the free-line unit. The route
# therefore runs in a session of its own on the repaired database, and the
# stage's make rule runs it again after such a stop, with the failing pins
# listed in ECO_REROUTE: every net on those pins' cells loses its wire, so
# that the router takes them up from their guides.
if {$::env(ECO_STEP) eq "route"} {
    set rerouted 0
    if {[info exists ::env(ECO_REROUTE)] && [file exists $::env(ECO_REROUTE)]} {
        set file [open $::env(ECO_REROUTE)]
        foreach pin_name [split [string trim [read $file]] "\n"] {
            set slash [string last "/" $pin_name]
            set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                error "ECO_REROUTE names $pin_name, whose cell is not in the design"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr rerouted
                }
            }
        }
        close $file
    }
    set unrouted 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
    }
    puts "ECO route: $rerouted nets on cells named in ECO_REROUTE lose their wires, $unrouted nets to route"
    set route_args {}
    append_env_var route_args dbProcessNode -db_process_node 1
    append_env_var route_args OR_SEED -or_seed 1
    append_env_var route_args OR_K -or_k 1
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1 {*}$route_args
    puts "ECO route: [drt::detailed_route_num_drvs] router violations left"
    check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
    if {![design_is_routed]} {
        error "the ECO left unrouted nets"
    }

    orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
    puts "ECO route written"
    exit
}

# -----------------------------------------------------------------------------
# Extract
# -----------------------------------------------------------------------------
if {$::env(ECO_STEP) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
    read_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
    eco_figures $::env(ECO_TAG)
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
    report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
    report_checks -path_delay max -fields {slew cap fanout}
    report_check_types -max_slew -max_capacitance -violators
    puts "ECO $::env(ECO_TAG) extracted"
    exit
} elseif {$::env(ECO_STEP) ne "repair"} {
    error "ECO_STEP is $::env(ECO_STEP), not extract, repair or route"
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
lassign [eco_snapshot] pins_before guides_before
# Every placed cell as routed, by name, with its master and location: the
# cells that the repair leaves as they are stay where they are below.
set placed_before {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set placed_before [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
    }
}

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
# Slew and capacitance are repaired to 80% of the library limits, since
# the sign-off's own extraction reads the routed wires, not OpenRCX's.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
repair_design_helper
# Setup gets 10 ps of margin for the re-route of the nets that the repair
# changes, which it judges by their global-route estimates.
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose
eco_figures repair

regions_adopt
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

eco_legalize $placed_before
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# -----------------------------------------------------------------------------
# 3. Route the changed nets
# -----------------------------------------------------------------------------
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
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts "ECO route: $lost nets lost their wires in the repair, $changed more changed pins and lose theirs, $restored kept their wires and got their old guides back, $unrouted nets to route"

orfs_write_db $::env(RESULTS_DIR)/5_2_eco_placed.odb
puts "ECO repair written"
