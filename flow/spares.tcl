# =============================================================================
# spares.tcl: spare-cell islands for metal-only changes
# =============================================================================

source $::env(HOOKS_DIR)/clusters.tcl

# Hooks are sourced inside a procedure, and the procedures below share these.
global dbu rows site row_height row_base obstacles hard island_width islands

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Island contents
# -----------------------------------------------------------------------------
# Kind, master, count and the tie level that holds the output still. The
# tie cells sit in the middle of the island to keep the tie nets short.
set island_cells {
    nand2 NAND2x1_ASAP7_75t_L  2 lo
    nor2  NOR2x1_ASAP7_75t_L   1 hi
    aoi22 AOI22x1_ASAP7_75t_L  1 lo
    ao22  AO22x1_ASAP7_75t_L   2 lo
    tiehi TIEHIx1_ASAP7_75t_L  1 -
    tielo TIELOx1_ASAP7_75t_L  1 -
    xor2  XOR2x2_ASAP7_75t_L   1 lo
    inv   INVx2_ASAP7_75t_L    2 lo
    buf2  BUFx2_ASAP7_75t_L    1 lo
    buf4  BUFx4f_ASAP7_75t_L   1 lo
    delay HB1xp67_ASAP7_75t_R  2 lo
    flop  SDFHx1_ASAP7_75t_L   1 lo
}

set island_width 0
foreach {kind master_name count level} $island_cells {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set island_width [expr {$island_width + $count * [$master getWidth]}]
}

# -----------------------------------------------------------------------------
# Rows and obstacles
# -----------------------------------------------------------------------------
# Obstacles are the fixed cells (taps, end caps), the macros with their
# halo, and the placement blockages (the keep-out), kept as x intervals per
# row. Each island lies in one row segment, clear of all of them by a site.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set site [lindex $rows 0 5]
set row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 0]}]
set row_base [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]

set obstacles [dict create]
set hard [dict create]
proc spare_block {x0 y0 x1 y1 {kind soft}} {
    set first [expr {int(floor(double($y0 - $::row_base) / $::row_height))}]
    set last  [expr {int(ceil(double($y1 - $::row_base) / $::row_height)) - 1}]
    for {set k $first} {$k <= $last} {incr k} {
        dict lappend ::obstacles $k [list $x0 $x1]
        if {$kind eq "hard"} {
            dict lappend ::hard $k [list $x0 $x1]
        }
    }
}

set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        spare_block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] hard
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        spare_block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    spare_block [$box xMin] [$box yMin] [$box xMax] [$box yMax] hard
}

proc spare_clear {x0 x1 y {table obstacles}} {
    set k [expr {($y - $::row_base) / $::row_height}]
    if {![dict exists [set ::$table] $k]} {
        return 1
    }
    foreach interval [dict get [set ::$table] $k] {
        lassign $interval bx0 bx1
        if {$x0 < $bx1 && $x1 > $bx0} {
            return 0
        }
    }
    return 1
}

# The nearest legal origin to a target point, searched outward row by row.
proc spare_spot {target_x target_y} {
    set best {}
    set best_distance inf
    set width $::island_width
    set site $::site
    foreach row [lsort -real -index 0 [lmap row $::rows {
            list [expr {abs([lindex $row 0] - $target_y)}] {*}$row}]] {
        lassign $row dy y x_min x_max y_max orient
        if {$dy >= $best_distance} {
            break
        }
        set low  [expr {$x_min + $site}]
        set high [expr {$x_max - $site - $width}]
        if {$high < $low} {
            continue
        }
        set start [expr {$x_min + round(($target_x - $width / 2.0 - $x_min) / $site) * $site}]
        set start [expr {min(max($start, $low), $high)}]
        for {set step 0} {$step * $site + $dy < $best_distance} {incr step} {
            set found 0
            foreach x [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
                if {$x < $low || $x > $high} {
                    continue
                }
                if {[spare_clear [expr {$x - $site}] [expr {$x + $width + $site}] $y]} {
                    set distance [expr {abs($x + $width / 2.0 - $target_x) + $dy}]
                    if {$distance < $best_distance} {
                        set best_distance $distance
                        set best [list $x $y $orient]
                    }
                    set found 1
                }
            }
            if {$found || ($start - $step * $site < $low && $start + $step * $site > $high)} {
                break
            }
        }
    }
    if {$best eq {}} {
        error [format "no spot for a spare island near (%.1f %.1f)" \
            [expr {$target_x / $::dbu}] [expr {$target_y / $::dbu}]]
    }
    return $best
}

# -----------------------------------------------------------------------------
# Island targets
# -----------------------------------------------------------------------------
# The cells of the write stage, the context unit, the completion queue and
# the register block are clustered by at most SPARE_DENSE_CELLS, the rest by
# at most SPARE_CELLS, within SPARE_SPAN um (half perimeter), and each
# cluster gets an island at its centre in this first global placement.
set dense {}
set sparse {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    lassign [$inst getLocation] x y
    if {[regexp {^u_(write|context|completion|registers)[.]} [$inst getName]]} {
        lappend dense [list $x $y $inst]
    } else {
        lappend sparse [list $x $y $inst]
    }
}

set targets {}
foreach {group_name points cluster} [list dense $dense $::env(SPARE_DENSE_CELLS) other $sparse $::env(SPARE_CELLS)] {
    set groups [cluster_split $points $cluster $::env(SPARE_SPAN)]
    foreach group $groups {
        lappend targets [list {*}[cluster_centre $group] $group_name]
    }
    puts [format "Spare clusters: %s units, %d cells in %d clusters, %.0f cells an island" \
        $group_name [llength $points] [llength $groups] [expr {double([llength $points]) / [llength $groups]}]]
}

# -----------------------------------------------------------------------------
# Islands
# -----------------------------------------------------------------------------
set islands {}
proc spare_island_add {target_x target_y origin} {
    lassign [spare_spot $target_x $target_y] x y orient
    spare_block $x $y [expr {$x + $::island_width}] [expr {$y + $::row_height}]
    lappend ::islands [list $x $y $orient $origin]
}
foreach target $targets {
    spare_island_add {*}$target
}

# -----------------------------------------------------------------------------
# Reach over the rows
# -----------------------------------------------------------------------------
# Cells move after this first placement, so reach is planned over the rows
# rather than over the cells: every sample point of every row (each 3 um of
# every fourth row) must lie within SPARE_PLAN_REACH um of an island centre.
# Uncovered points are clustered and get an island at each centre, until
# none is left.
set samples {}
set sample_step [expr {3 * $dbu}]
foreach row $rows {
    lassign $row y x_min x_max
    if {(($y - [lindex $rows 0 0]) / $row_height) % 4} {
        continue
    }
    for {set x [expr {$x_min + $sample_step / 2}]} {$x < $x_max} {incr x $sample_step} {
        if {[spare_clear $x [expr {$x + 1}] $y hard]} {
            lappend samples [list $x [expr {$y + $row_height / 2}]]
        }
    }
}

proc spare_uncovered {samples reach} {
    set uncovered {}
    foreach sample $samples {
        lassign $sample x y
        set near 0
        foreach island $::islands {
            set centre_x [expr {[lindex $island 0] + $::island_width / 2}]
            set centre_y [expr {[lindex $island 1] + $::row_height / 2}]
            if {abs($x - $centre_x) + abs($y - $centre_y) <= $reach} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend uncovered [list $x $y $sample]
        }
    }
    return $uncovered
}

set reach [expr {$::env(SPARE_PLAN_REACH) * $dbu}]
for {set round 1} {1} {incr round} {
    set uncovered [spare_uncovered $samples $reach]
    if {[llength $uncovered] == 0} {
        break
    }
    if {$round > 8} {
        error "[llength $uncovered] row points still beyond $::env(SPARE_PLAN_REACH) um of an island"
    }
    set added 0
    foreach group [cluster_split $uncovered 1000000 $::env(SPARE_PLAN_REACH)] {
        set sum_x 0.0
        set sum_y 0.0
        foreach sample $group {
            set sum_x [expr {$sum_x + [lindex $sample 0]}]
            set sum_y [expr {$sum_y + [lindex $sample 1]}]
        }
        spare_island_add [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}] reach
        incr added
    }
    puts "Spare reach: round $round, [llength $uncovered] row points uncovered, $added islands added"
}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# Every spare is fixed (FIRM, DEF FIXED) and named spare_ISLAND_KIND_N. Gates and tie cells are
# dont_touch so that no repair sizes, buffers or removes them. The flops are
# left free, because a dont_touch register stops the tree builder, and are
# clocked from the free tree, with D tied low and SE on scan_en, so that the
# stitching below takes them into the chains.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set table [open $::env(RESULTS_DIR)/spares.txt w]
puts $table "# island x_um y_um origin cells"

set index 0
foreach island $islands {
    lassign $island x y orient origin
    set spare_tie(hi) [odb::dbNet_create $block spare_${index}_hi]
    set spare_tie(lo) [odb::dbNet_create $block spare_${index}_lo]
    set cells 0
    foreach {kind master_name count level} $island_cells {
        set master [[ord::get_db] findMaster $master_name]
        for {set n 0} {$n < $count} {incr n} {
            set name [expr {$count == 1 && [string match tie* $kind] ? "spare_${index}_$kind" : "spare_${index}_${kind}_$n"}]
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set x [expr {$x + [$master getWidth]}]
            incr cells
            switch $kind {
                tiehi {
                    [$inst findITerm H] connect $spare_tie(hi)
                }
                tielo {
                    [$inst findITerm L] connect $spare_tie(lo)
                }
                flop {
                    [$inst findITerm D]   connect $spare_tie(lo)
                    [$inst findITerm SE]  connect $scan_enable
                    [$inst findITerm CLK] connect $clock_net
                }
                default {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect $spare_tie($level)
                        }
                    }
                }
            }
        }
    }
    puts $table [format "%3d %8.3f %8.3f %-7s %d" $index \
        [expr {double([lindex $island 0]) / $dbu}] [expr {double($y) / $dbu}] $origin $cells]
    incr index
}
close $table

# Supplies first: global_connect skips dont_touch cells.
global_connect
set spare_area 0.0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![string match SDFH* [$master getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts [format "Spare islands: %d (%d at cluster centres, %d for reach), %d cells, %.1f um2" \
    $index [llength $targets] [expr {$index - [llength $targets]}] \
    [expr {$index * $cells}] $spare_area]
