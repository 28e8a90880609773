# =============================================================================
# spare_eco.tcl: metal-only change through the spare islands
# =============================================================================

# ECO_STEP edit or report (flow/spare_eco.mk); flow/spare_procs.tcl loads
# the step's database.
set spare_tag  "SPARE ECO"
set spare_stem spare_eco
source $::env(HOOKS_DIR)/spare_procs.tcl
set edits_file $::env(RESULTS_DIR)/spare_eco_edits.txt

# -----------------------------------------------------------------------------
# Report on the routed and extracted result
# -----------------------------------------------------------------------------
# The edit step lists each change with its figures before the change. The
# report reads them back and gives the same figures on the final database.
# The repaired net's slew and the worst signal slew must both fall below
# the base's.
if {$step eq "report"} {
    set file [open $edits_file]
    set edits [split [string trim [read $file]] "\n"]
    close $file
    set worst_after [spare_figures after]
    set failed 0
    foreach edit $edits {
        set fields [lassign $edit kind]
        switch $kind {
            slew {
                lassign $fields net_name before worst_before buffer_net
                lassign [spare_net_slew [$block findNet $net_name]] after where
                lassign [spare_net_slew [$block findNet $buffer_net]] buffered buffered_where
                puts [format "SPARE ECO slew: net %s %.1f ps before, %.1f ps after at %s; buffered loads %.1f ps at %s" \
                    $net_name $before $after $where $buffered $buffered_where]
                set repaired [expr {max($after, $buffered)}]
                if {$repaired >= $before} {
                    puts "SPARE ECO FAIL the repaired net's slew is not below the base's"
                    incr failed
                }
                if {$worst_after >= $worst_before} {
                    puts [format "SPARE ECO FAIL worst signal slew %.1f ps is not below the base's %.1f ps" \
                        $worst_after $worst_before]
                    incr failed
                }
            }
            pin {
                lassign $fields pin_name setup_before hold_before
                puts [format "SPARE ECO timing: %s setup %s ps (before %s), hold %s ps (before %s)" $pin_name \
                    [spare_slack $pin_name slack_max] $setup_before [spare_slack $pin_name slack_min] $hold_before]
            }
            flop {
                lassign $fields flop_name
                foreach pin_name [list $flop_name/D $flop_name/SI] {
                    puts [format "SPARE ECO flop: %s setup %s ps, hold %s ps" $pin_name \
                        [spare_slack $pin_name slack_max] [spare_slack $pin_name slack_min]]
                }
                report_checks -path_delay max -to [get_pins $flop_name/D] -format full_clock_expanded
                report_checks -path_delay min -to [get_pins $flop_name/D] -format full_clock_expanded
                report_checks -path_delay min -from [get_pins $flop_name/CLK] -format full_clock_expanded
            }
        }
    }
    if {$failed} {
        error "the spare ECO missed $failed of its targets"
    }
    puts "SPARE ECO report done"
    exit
}

set worst_before [spare_figures before]
set edits [open $edits_file w]
global_route -start_incremental

# -----------------------------------------------------------------------------
# (a) The worst slew net through a spare buffer
# -----------------------------------------------------------------------------
# Its loads are clustered by place (at most half of them within 20 um), and
# the cluster that holds the worst load moves onto the spare BUFx4f nearest
# its centre on the way from the driver. With a single load, the buffer
# takes that load, and where the worst pin drives an output port, the
# buffer drives the port.
lassign [spare_worst_slew] slew_before worst_pin slew_net_name
set slew_net [$block findNet $slew_net_name]
set driver ""
foreach iterm [$slew_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
    }
}
set from [expr {$driver eq "" ? {} : [$driver getLocation]}]
set buffer_net [spare_new_net spare_eco_slew]
set pins_before {}
set ports [$slew_net getBTerms]
if {[llength $ports]} {
    # An output port: the spare nearest its pin on the way from the driver
    # drives the port's net, and the old driver drives the spare. The port
    # keeps its net, whose name the netlist gives the port.
    set port [lindex $ports 0]
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set buffer [spare_nearest buf4 $centre_x $centre_y $from]
    foreach iterm [$slew_net getITerms] {
        if {[$iterm isOutputSignal]} {
            spare_connect [$iterm getInst] [[$iterm getMTerm] getName] $buffer_net
        }
    }
    spare_connect $buffer A $buffer_net
    spare_connect $buffer Y $slew_net
    set moved_label "port [$port getName]"
} else {
    set loads [lmap iterm [$slew_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set groups [cluster_split [cluster_pin_points $loads] [expr {max(1, [llength $loads] / 2)}] 20.0]
    set moved [lindex $groups 0]
    foreach group $groups {
        if {[lsearch -exact [lmap iterm $group {$iterm getName}] $worst_pin] >= 0} {
            set moved $group
        }
    }
    lassign [cluster_centre [lmap iterm $moved {$iterm getInst}]] centre_x centre_y
    set buffer [spare_nearest buf4 $centre_x $centre_y $from]
    foreach iterm $moved {
        lappend pins_before [list [$iterm getName] [spare_slack [$iterm getName] slack_max] [spare_slack [$iterm getName] slack_min]]
    }
    spare_connect $buffer A $slew_net
    foreach iterm $moved {
        spare_connect [$iterm getInst] [[$iterm getMTerm] getName] $buffer_net
    }
    spare_connect $buffer Y $buffer_net
    set moved_label "[llength $moved] of [llength $loads] loads"
}
puts [format "SPARE ECO (a): net %s, %.1f ps at %s, %s onto %s at %s um from their centre" \
    $slew_net_name $slew_before $worst_pin $moved_label [$buffer getName] \
    [spare_distance_um $buffer $centre_x $centre_y]]
puts $edits [list slew $slew_net_name $slew_before $worst_before spare_eco_slew]
foreach item $pins_before {
    puts $edits [list pin {*}$item]
}

# -----------------------------------------------------------------------------
# (b) A net driven again through a spare NAND2 and inverter
# -----------------------------------------------------------------------------
# A net of one load, with setup slack of at least 150 ps at SS, whose load
# lies within 10 um of a free NAND2: the load then takes NAND2 (net, 1)
# inverted, which is the net itself. The NAND2's second input moves from
# the low to the high tie of its island.
set chosen ""
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [string match spare* [$net getName]]
            || [dict exists $touched [$net getName]] || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
        continue
    }
    set load ""
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set load $iterm
        } elseif {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$load eq "" || $driver eq "" || [string match spare* [[$load getInst] getName]]
            || [string match spare* [[$driver getInst] getName]] || [sta::is_clock [spare_pin $load]]} {
        continue
    }
    set pin [spare_pin $load]
    if {[get_property $pin slack_max] < 150 || [get_property $pin slack_min] < 20} {
        continue
    }
    lassign [[$load getInst] getLocation] x y
    set nand [spare_nearest nand2 $x $y]
    if {[spare_distance_um $nand $x $y] <= 10.0} {
        set chosen [list $net $load $nand $x $y]
        break
    }
}
if {$chosen eq ""} {
    error "no net for the NAND2 and inverter change"
}
lassign $chosen net load nand x y
set inverter [spare_nearest inv $x $y]
set load_name [$load getName]
puts $edits [list pin $load_name [spare_slack $load_name slack_max] [spare_slack $load_name slack_min]]
set inner [spare_new_net spare_eco_nand]
set outer [spare_new_net spare_eco_redrive]
spare_connect $nand A $net
spare_connect $nand B [spare_island_net $nand hi]
spare_connect $nand Y $inner
spare_connect $inverter A $inner
spare_connect $inverter Y $outer
spare_connect [$load getInst] [[$load getMTerm] getName] $outer
puts [format "SPARE ECO (b): net %s to %s through %s and %s" [$net getName] $load_name \
    [$nand getName] [$inverter getName]]

# -----------------------------------------------------------------------------
# (c) A spare register on a live net
# -----------------------------------------------------------------------------
# The spare flop nearest the die's centre takes, as D, the QN net of a
# functional flop nearby, so that it captures on the running clock; its QN
# keeps only its scan link. A flop-to-flop path is the hold case, and the
# trial takes the hardest one: of the 20 nearest flops, the one whose QN
# gives D the least hold slack at FF. Where that slack before routing is
# under ECO_SPARE_HOLD ps (22, the flow's hold margin before routing), D
# takes the net through a spare HB1xp67 instead.
set die [$block getDieArea]
set spare_flop [spare_nearest flop [expr {[$die xMax] / 2}] [expr {[$die yMax] / 2}]]
lassign [$spare_flop getLocation] x y
set nearby {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL" || [dict exists $touched [$net getName]] || [llength [$net getBTerms]]} {
        continue
    }
    lassign [$inst getLocation] ix iy
    lappend nearby [list $inst [expr {abs($ix - $x) + abs($iy - $y)}]]
}
set data_pin [$spare_flop findITerm D]
set tie [$data_pin getNet]
spare_release $spare_flop
spare_release $tie
set source ""
set source_hold inf
foreach candidate [lrange [lsort -real -index 1 $nearby] 0 19] {
    lassign $candidate inst distance
    $data_pin disconnect
    $data_pin connect [[$inst findITerm QN] getNet]
    set hold [get_property [get_pins [$spare_flop getName]/D] slack_min]
    if {$hold < $source_hold} {
        set source $inst
        set source_hold $hold
        set source_distance $distance
    }
}
$data_pin disconnect
$data_pin connect $tie

set live [[$source findITerm QN] getNet]
spare_connect $spare_flop D $live
set hold_margin [expr {[info exists ::env(ECO_SPARE_HOLD)] ? $::env(ECO_SPARE_HOLD) : 22.0}]
set hold [get_property [get_pins [$spare_flop getName]/D] slack_min]
puts [format "SPARE ECO (c): %s/D on %s (QN of %s, %.1f um away), hold %.1f ps at FF before routing" \
    [$spare_flop getName] [$live getName] [$source getName] [expr {$source_distance / double($dbu)}] $hold]
if {$hold < $hold_margin} {
    set delay [spare_nearest delay $x $y]
    set delayed [spare_new_net spare_eco_hold]
    spare_connect $delay A $live
    spare_connect $delay Y $delayed
    spare_connect $spare_flop D $delayed
    puts [format "SPARE ECO (c): hold under %.1f ps, D through %s, hold %.1f ps before routing" $hold_margin \
        [$delay getName] [get_property [get_pins [$spare_flop getName]/D] slack_min]]
}
puts $edits [list flop [$spare_flop getName]]
close $edits
spare_hold

# -----------------------------------------------------------------------------
# Route of the touched nets
# -----------------------------------------------------------------------------
spare_route
