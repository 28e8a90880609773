# =============================================================================
# correlation.tcl: global-route estimate against extracted parasitics
# =============================================================================
# CORR_PASS=routed must run before CORR_PASS=estimate with the same
# CORR_OUT, because the estimate times the routed session's paths again.

source $::env(SCRIPTS_DIR)/load.tcl

set pass $::env(CORR_PASS)
set out_dir $::env(CORR_OUT)
set path_count [expr {[info exists ::env(CORR_PATHS)] ? $::env(CORR_PATHS) : 20}]
set sdc_file [expr {[info exists ::env(CORR_SDC)] ? $::env(CORR_SDC) : "5_1_grt.sdc"}]
set tag [expr {[info exists ::env(CORR_TAG)] ? $::env(CORR_TAG) : $pass}]
set corners {slow fast}
set routing_layers {M1 M2 M3 M4 M5 M6 M7}
set cut_layers {V1 V2 V3 V4 V5 V6}
file mkdir $out_dir

# -----------------------------------------------------------------------------
# Path reports
# -----------------------------------------------------------------------------
# One path in the full format with the expanded clock paths, as text.
proc corr_report {arguments} {
    sta::redirect_string_begin
    set failed [catch {
        report_checks -path_delay max -scenes slow -format full_clock_expanded \
            -fields {slew cap fanout input_pins} -digits 3 {*}$arguments
    } message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error "CORR report_checks $arguments: $message"
    }
    return $text
}

# Pin lines in order, each a dict of section (launch, data, capture), pin,
# edge, cap (output pins only), slew, incr and time, plus the path's totals.
proc corr_parse {text} {
    set start ""
    set end ""
    set section launch
    set pins {}
    set totals [dict create]
    foreach line [split $text "\n"] {
        set words [regexp -all -inline {\S+} $line]
        if {[regexp {^Startpoint: (\S+)} $line -> start] || [regexp {^Endpoint: (\S+)} $line -> end]} {
            continue
        }
        if {[llength $words] >= 4 && [lindex $words end-2] in {^ v}} {
            set numbers [lrange $words 0 end-3]
            set pin [lindex $words end-1]
            set record [dict create section $section pin $pin edge [lindex $words end-2] \
                slew [lindex $numbers end-2] incr [lindex $numbers end-1] time [lindex $numbers end]]
            if {[llength $numbers] == 5} {
                dict set record cap [lindex $numbers 1]
            }
            if {$section eq "launch" && [llength $numbers] == 5 && [file dirname $pin] eq $start} {
                dict set record section data
                set section data
            } elseif {$section eq "launch" && $pin eq $start} {
                dict set record section data
                set section data
            }
            lappend pins $record
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> value]} {
            if {![dict exists $totals arrival]} {
                dict set totals arrival $value
                set section capture
            }
        } elseif {$section eq "capture" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> value]} {
            dict set totals edge $value
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $line -> value]} {
            dict set totals uncertainty $value
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
            dict set totals crpr $value
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library setup time} $line -> value]} {
            dict set totals setup $value
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+output external delay} $line -> value]} {
            dict set totals output_delay $value
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} {
            dict set totals slack $value
        }
    }
    foreach key {arrival edge slack} {
        if {![dict exists $totals $key]} {
            error "CORR no $key in the report of $start to $end"
        }
    }
    set data 0
    foreach record $pins {
        if {[dict get $record section] eq "data"} {
            incr data
        }
    }
    if {$start eq "" || $end eq "" || $data < 2} {
        error "CORR report of $start to $end has no data path"
    }
    return [dict create start $start end $end pins $pins totals $totals]
}

# Stages of one section: each output pin with the input pin after it.
# Cell delay is the output pin's increment, wire delay the load pin's, and
# the load's slew and the driver's load capacitance go with them.
proc corr_stages {path section} {
    set stages {}
    set driver {}
    foreach record [dict get $path pins] {
        if {[dict get $record section] ne $section} {
            continue
        }
        if {[dict exists $record cap]} {
            set driver $record
        } elseif {$driver ne {}} {
            lappend stages [dict create driver [dict get $driver pin] load [dict get $record pin] \
                cell [dict get $driver incr] wire [dict get $record incr] slew [dict get $record slew] \
                cap [dict get $driver cap] edge [dict get $record edge]]
            set driver {}
        }
    }
    return $stages
}

# Clock arrivals: at the last clock pin before the data path, and at the
# endpoint's clock pin against its edge.
proc corr_clocks {path} {
    set launch 0.0
    set capture 0.0
    foreach record [dict get $path pins] {
        switch [dict get $record section] {
            launch  {set launch [dict get $record time]}
            capture {set capture [expr {[dict get $record time] - [dict get $path totals edge]}]}
        }
    }
    return [list $launch $capture]
}

proc corr_sum {stages key} {
    set sum 0.0
    foreach stage $stages {
        set sum [expr {$sum + [dict get $stage $key]}]
    }
    return $sum
}

# -----------------------------------------------------------------------------
# Layer RC in the session
# -----------------------------------------------------------------------------
# Ohm and fF per um of each routing layer at its default width, and ohm per
# cut, as set_layer_rc left them in the technology.
proc corr_layer_rc {layers cuts} {
    set tech [[ord::get_db] getTech]
    set dbu [$tech getDbUnitsPerMicron]
    set rc [dict create]
    foreach name $layers {
        set layer [$tech findLayer $name]
        set width [expr {double([$layer getWidth]) / $dbu}]
        dict set rc $name [list [expr {[$layer getResistance] / $width}] [expr {[$layer getCapacitance] * $width * 1000.0}]]
    }
    foreach name $cuts {
        dict set rc $name [list [[$tech findLayer $name] getResistance] 0.0]
    }
    return $rc
}

# The database net that a driver pin of a report (inst/pin or port) drives.
# The database keeps brackets in cell names escaped, and the reports do
# not; a macro's pin names keep their plain brackets.
proc corr_net {pin} {
    set block [ord::get_db_block]
    set term NULL
    if {[regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name]} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        if {$inst ne "NULL"} {
            set term [$inst findITerm $pin_name]
        }
    } else {
        set term [$block findBTerm $pin]
    }
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "CORR no net on $pin"
    }
    return [[$term getNet] getName]
}

# -----------------------------------------------------------------------------
# Slack figures
# -----------------------------------------------------------------------------
proc corr_figures {tag corners} {
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        puts [format "CORR %-9s %-4s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $tag $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
}

# =============================================================================
# Routed pass
# =============================================================================
if {$pass eq "routed"} {
    load_design $::env(CORR_ROUTED_DB) $sdc_file
    set_propagated_clock [all_clocks]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Extracted parasitics
    # Read for each corner by name, as the post-route stage reads them.
    foreach corner $corners {
        set variable CORR_SPEF_[string toupper $corner]
        set spef [expr {[info exists ::env($variable)] ? $::env($variable) : $::env(CORR_SPEF)}]
        read_spef -corner $corner [file join $::env(RESULTS_DIR) $spef]
    }
    corr_figures routed $corners

    # Worst endpoints at SS
    set file [open $out_dir/routed_paths.txt w]
    set path_nets [dict create]
    set index 0
    # Each report runs a search of its own, which frees the path ends of the
    # last one, so the endpoints are listed by name first.
    set endpoints {}
    foreach end [sta::find_timing_paths -path_delay max -group_path_count $path_count \
                     -endpoint_path_count 1 -scenes slow] {
        lappend endpoints [list [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]]
    }
    foreach endpoint $endpoints {
        lassign $endpoint end_pin end_slack
        set path [corr_parse [corr_report [list -to $end_pin]]]
        set slack [dict get $path totals slack]
        if {abs($slack - $end_slack) > 0.05} {
            error "CORR report of $end_pin reads $slack ps, the path end $end_slack ps"
        }
        puts $file [list $index $path]
        foreach section {launch data capture} {
            foreach stage [corr_stages $path $section] {
                dict set path_nets [corr_net [dict get $stage driver]] $section
            }
        }
        incr index
    }
    close $file
    puts "CORR routed $index endpoints, [dict size $path_nets] nets on their paths"

    # SPEF of the slow corner
    # Wire capacitance (ground and coupling, fF) and resistance (ohm) of
    # every net, summed over the SPEF's own sections.
    set variable CORR_SPEF_SLOW
    set spef [file join $::env(RESULTS_DIR) [expr {[info exists ::env($variable)] ? $::env($variable) : $::env(CORR_SPEF)}]]
    set channel [open $spef]
    set names [dict create]
    set spef_cap [dict create]
    set spef_res [dict create]
    set spef_coupling [dict create]
    set mode header
    set net ""
    set cap_scale 1000.0
    while {[gets $channel line] >= 0} {
        switch -glob -- $line {
            {\*C_UNIT*} {
                if {[lindex $line 2] ne "PF" && [lindex $line 2] ne "FF"} {
                    error "CORR SPEF capacitance unit [lrange $line 1 2] not read"
                }
                set cap_scale [expr {[lindex $line 2] eq "PF" ? 1000.0 * [lindex $line 1] : [lindex $line 1]}]
            }
            {\*NAME_MAP*} {set mode names}
            {\*D_NET *} {
                set net [lindex $line 1]
                if {[dict exists $names $net]} {
                    set net [dict get $names $net]
                }
                set net [string map {\\ {}} $net]
                set cap 0.0
                set coupling 0.0
                set res 0.0
                set mode conn
            }
            {\*CAP*} {set mode cap}
            {\*RES*} {set mode res}
            {\*END*} {
                dict set spef_cap $net $cap
                dict set spef_coupling $net $coupling
                dict set spef_res $net $res
                set mode none
            }
            default {
                switch $mode {
                    names {
                        if {[llength $line] == 2} {
                            dict set names [lindex $line 0] [lindex $line 1]
                        }
                    }
                    cap {
                        set words [regexp -all -inline {\S+} $line]
                        if {[llength $words] == 3} {
                            set cap [expr {$cap + [lindex $words 2] * $cap_scale}]
                        } elseif {[llength $words] == 4} {
                            set cap [expr {$cap + [lindex $words 3] * $cap_scale}]
                            set coupling [expr {$coupling + [lindex $words 3] * $cap_scale}]
                        }
                    }
                    res {
                        set words [regexp -all -inline {\S+} $line]
                        if {[llength $words] == 4} {
                            set res [expr {$res + [lindex $words 3]}]
                        }
                    }
                }
            }
        }
    }
    close $channel
    if {[dict size $spef_cap] == 0} {
        error "CORR no net read from $spef"
    }
    puts "CORR routed [dict size $spef_cap] nets read from [file tail $spef]"

    # Routed wires by layer
    # Length (um) on each routing layer and cuts on each via layer, from
    # every signal and clock net's wire.
    set decoder [odb::dbWireDecoder]
    set wires [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
            continue
        }
        set counts [dict create]
        foreach name $routing_layers {
            dict set counts $name 0.0
        }
        foreach name $cut_layers {
            dict set counts $name 0
        }
        $decoder begin [$net getWire]
        set previous {}
        while {1} {
            set opcode [$decoder next]
            if {$opcode == $odb::dbWireDecoder_END_DECODE} {
                break
            }
            if {$opcode == $odb::dbWireDecoder_POINT} {
                set point [$decoder getPoint]
                set layer [[$decoder getLayer] getName]
                if {$previous ne {} && [dict exists $counts $layer]} {
                    set length [expr {(abs([lindex $point 0] - [lindex $previous 0]) \
                        + abs([lindex $point 1] - [lindex $previous 1])) / double($dbu)}]
                    dict set counts $layer [expr {[dict get $counts $layer] + $length}]
                }
                set previous $point
            } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
                set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
                set cut V[[$via getBottomLayer] getRoutingLevel]
                if {[dict exists $counts $cut]} {
                    dict incr counts $cut
                }
            } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                                       $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                set previous {}
            }
        }
        dict set wires [string map {\\ {}} [$net getName]] [list [$net getSigType] $counts]
    }
    puts "CORR routed [dict size $wires] routed nets decoded"

    # Fit of the extracted RC
    # Least squares over every routed signal net: wire capacitance against
    # length per layer, resistance against length per layer and cuts.
    proc corr_fit {rows size} {
        for {set i 0} {$i < $size} {incr i} {
            for {set j 0} {$j <= $size} {incr j} {
                set normal($i,$j) 0.0
            }
        }
        foreach row $rows {
            lassign $row x y
            for {set i 0} {$i < $size} {incr i} {
                set xi [lindex $x $i]
                if {$xi == 0} {
                    continue
                }
                for {set j 0} {$j < $size} {incr j} {
                    set normal($i,$j) [expr {$normal($i,$j) + $xi * [lindex $x $j]}]
                }
                set normal($i,$size) [expr {$normal($i,$size) + $xi * $y}]
            }
        }
        # A layer that no net uses gets a coefficient of zero.
        for {set i 0} {$i < $size} {incr i} {
            if {$normal($i,$i) == 0} {
                set normal($i,$i) 1.0
            }
        }
        for {set k 0} {$k < $size} {incr k} {
            set best $k
            for {set i $k} {$i < $size} {incr i} {
                if {abs($normal($i,$k)) > abs($normal($best,$k))} {
                    set best $i
                }
            }
            if {abs($normal($best,$k)) < 1e-9} {
                error "CORR fit: column $k has no data"
            }
            for {set j 0} {$j <= $size} {incr j} {
                set swap $normal($k,$j)
                set normal($k,$j) $normal($best,$j)
                set normal($best,$j) $swap
            }
            for {set i 0} {$i < $size} {incr i} {
                if {$i == $k} {
                    continue
                }
                set factor [expr {$normal($i,$k) / $normal($k,$k)}]
                for {set j $k} {$j <= $size} {incr j} {
                    set normal($i,$j) [expr {$normal($i,$j) - $factor * $normal($k,$j)}]
                }
            }
        }
        set result {}
        for {set i 0} {$i < $size} {incr i} {
            lappend result [expr {$normal($i,$size) / $normal($i,$i)}]
        }
        return $result
    }

    # Signal and clock nets are fitted apart, since the tree's nets have
    # their own spacing rule. M1 carries only pin access here.
    set platform [corr_layer_rc $routing_layers $cut_layers]
    foreach type {SIGNAL CLOCK} {
        set cap_rows {}
        set res_rows {}
        dict for {name wire} $wires {
            lassign $wire net_type counts
            if {$net_type ne $type} {
                continue
            }
            if {![dict exists $spef_cap $name]} {
                error "CORR routed net $name is not in [file tail $spef]"
            }
            set lengths [lmap layer $routing_layers {dict get $counts $layer}]
            set cuts [lmap cut $cut_layers {dict get $counts $cut}]
            lappend cap_rows [list $lengths [dict get $spef_cap $name]]
            lappend res_rows [list [concat $lengths $cuts] [dict get $spef_res $name]]
        }
        set cap_fit [corr_fit $cap_rows [llength $routing_layers]]
        set res_fit [corr_fit $res_rows [expr {[llength $routing_layers] + [llength $cut_layers]}]]

        set group [string tolower $type]
        set file [open $out_dir/rc_fit_$group.txt w]
        puts "CORR fit $group over [llength $cap_rows] nets"
        puts [format "CORR fit %-6s %-3s %12s %12s %12s %12s" $group layer "ohm/um est" "ohm/um ext" "fF/um est" "fF/um ext"]
        foreach layer $routing_layers r [lrange $res_fit 0 [llength $routing_layers]-1] c $cap_fit {
            lassign [dict get $platform $layer] r_est c_est
            puts [format "CORR fit %-6s %-3s %12.2f %12.2f %12.4f %12.4f" $group $layer $r_est $r $c_est $c]
            puts $file [list $layer $r $c]
        }
        foreach cut $cut_layers r [lrange $res_fit [llength $routing_layers] end] {
            puts [format "CORR fit %-6s %-3s %12.2f %12.2f" $group $cut [lindex [dict get $platform $cut] 0] $r]
            puts $file [list $cut $r 0.0]
        }
        close $file
    }

    # Nets of the paths
    set file [open $out_dir/routed_nets.txt w]
    dict for {db_name section} $path_nets {
        set name [string map {\\ {}} $db_name]
        if {![dict exists $wires $name]} {
            error "CORR net $name on a path has no routed wire"
        }
        puts $file [list $db_name $section [lindex [dict get $wires $name] 1] \
            [dict get $spef_cap $name] [dict get $spef_coupling $name] [dict get $spef_res $name]]
    }
    close $file

    # Every routed net by layer, for the flow's totals
    set totals [dict create]
    dict for {name wire} $wires {
        lassign $wire type counts
        dict for {layer value} $counts {
            dict set totals $type $layer [expr {([dict exists $totals $type $layer] ? [dict get $totals $type $layer] : 0.0) + $value}]
        }
    }
    set file [open $out_dir/routed_layers.txt w]
    puts $file $totals
    close $file
    puts "CORR routed done"
    exit
}

if {$pass ne "estimate"} {
    error "CORR_PASS is $pass, not routed or estimate"
}

# =============================================================================
# Estimate pass
# =============================================================================
# The global router's layers and the clock wire setting come from the flow's
# own hook, then CORR_RC_TCL (a correction under trial) if it is given.
load_design $::env(CORR_GRT_DB) $sdc_file
set_propagated_clock [all_clocks]
source $::env(HOOKS_DIR)/grt.tcl
if {[info exists ::env(CORR_RC_TCL)] && $::env(CORR_RC_TCL) ne ""} {
    puts "CORR $tag sources $::env(CORR_RC_TCL)"
    source $::env(CORR_RC_TCL)
}
estimate_parasitics -global_routing
corr_figures $tag $corners
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Routed paths timed again
# Every pin of the routed path's data section is named with its transition,
# so the estimate times exactly that path.
foreach name {routed_paths.txt routed_nets.txt routed_layers.txt rc_fit_signal.txt rc_fit_clock.txt} {
    if {![file exists $out_dir/$name]} {
        error "CORR no $out_dir/$name: the routed pass must run first"
    }
}
set channel [open $out_dir/routed_paths.txt]
set routed_paths [split [string trim [read $channel]] "\n"]
close $channel
if {[llength $routed_paths] == 0} {
    error "CORR no routed path in $out_dir/routed_paths.txt"
}

set stage_csv [open $out_dir/${tag}_stages.csv w]
puts $stage_csv "path,section,driver,load,cell_est_ps,cell_ext_ps,wire_est_ps,wire_ext_ps,slew_est_ps,slew_ext_ps,cap_est_ff,cap_ext_ff"
set path_csv [open $out_dir/${tag}_paths.csv w]
puts $path_csv "path,endpoint,stages,slack_est_ps,slack_ext_ps,arrival_est_ps,arrival_ext_ps,cell_est_ps,cell_ext_ps,wire_est_ps,wire_ext_ps,launch_est_ps,launch_ext_ps,capture_est_ps,capture_ext_ps,crpr_est_ps,crpr_ext_ps,setup_est_ps,setup_ext_ps"

set sums [dict create]
foreach key {slack cell wire launch capture crpr setup data_cap clock_cap} {
    dict set sums $key {0.0 0.0}
}
proc corr_add {key estimate extracted} {
    upvar sums sums
    lassign [dict get $sums $key] a b
    dict set sums $key [list [expr {$a + $estimate}] [expr {$b + $extracted}]]
}

puts [format "CORR %-9s %4s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s  %s" $tag path "slack" "ext" \
    "cell" "ext" "wire" "ext" "launch" "ext" "capture" "ext" endpoint]
foreach line $routed_paths {
    lassign $line index routed
    set arguments {}
    foreach record [dict get $routed pins] {
        if {[dict get $record section] eq "data"} {
            lappend arguments [expr {[dict get $record edge] eq "^" ? "-rise_through" : "-fall_through"}] [dict get $record pin]
        }
    }
    set estimate [corr_parse [corr_report $arguments]]
    set routed_stages [corr_stages $routed data]
    set estimate_stages [corr_stages $estimate data]
    if {[lmap s $routed_stages {dict get $s driver}] ne [lmap s $estimate_stages {dict get $s driver}]} {
        error "CORR path $index: the estimate's path to [dict get $routed end] takes other pins"
    }

    # Stages, clock ones too
    foreach section {launch data capture} {
        set other [corr_stages $estimate $section]
        foreach stage_ext [corr_stages $routed $section] {
            set stage_est [lindex [lmap s $other {expr {[dict get $s driver] eq [dict get $stage_ext driver] ? $s : [continue]}}] 0]
            if {$stage_est eq ""} {
                continue
            }
            puts $stage_csv [join [list $index $section [dict get $stage_ext driver] [dict get $stage_ext load] \
                [dict get $stage_est cell] [dict get $stage_ext cell] [dict get $stage_est wire] [dict get $stage_ext wire] \
                [dict get $stage_est slew] [dict get $stage_ext slew] [dict get $stage_est cap] [dict get $stage_ext cap]] ,]
            if {$section eq "data"} {
                corr_add data_cap [dict get $stage_est cap] [dict get $stage_ext cap]
            } else {
                corr_add clock_cap [dict get $stage_est cap] [dict get $stage_ext cap]
            }
        }
    }

    # Totals of the path
    set values {}
    foreach path [list $estimate $routed] stages [list $estimate_stages $routed_stages] {
        lassign [corr_clocks $path] launch capture
        set totals [dict get $path totals]
        dict set values [expr {$path eq $estimate ? "est" : "ext"}] [dict create \
            slack [dict get $totals slack] arrival [dict get $totals arrival] \
            cell [corr_sum $stages cell] wire [corr_sum $stages wire] launch $launch capture $capture \
            crpr [expr {[dict exists $totals crpr] ? [dict get $totals crpr] : 0.0}] \
            setup [expr {[dict exists $totals setup] ? [dict get $totals setup] : 0.0}]]
    }
    set row [list $index [dict get $routed end] [llength $routed_stages]]
    foreach key {slack arrival cell wire launch capture crpr setup} {
        lappend row [format %.2f [dict get $values est $key]] [format %.2f [dict get $values ext $key]]
        if {$key ne "arrival"} {
            corr_add $key [dict get $values est $key] [dict get $values ext $key]
        }
    }
    puts $path_csv [join $row ,]
    puts [format "CORR %-9s %4d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f  %s" $tag $index \
        {*}[concat {*}[lmap key {slack cell wire launch capture} {list [dict get $values est $key] [dict get $values ext $key]}]] \
        [dict get $routed end]]
}
close $stage_csv
close $path_csv

# Mean over the paths
set paths [llength $routed_paths]
puts [format "CORR %-9s mean of %d paths (estimate, extracted, difference in ps; capacitance in fF per path)" $tag $paths]
foreach key {slack cell wire launch capture crpr setup data_cap clock_cap} {
    lassign [dict get $sums $key] estimate extracted
    puts [format "CORR %-9s mean %-9s %9.1f %9.1f %9.1f" $tag $key \
        [expr {$estimate / $paths}] [expr {$extracted / $paths}] [expr {($extracted - $estimate) / $paths}]]
}

# -----------------------------------------------------------------------------
# Layers of the path nets
# -----------------------------------------------------------------------------
# Guide length per layer is a box's long side less one gcell, the span
# between the gcell centres that the estimate joins. The estimated RC per
# layer is that length at the session's layer RC, the extracted one the
# routed length at the fitted RC, so the two columns of each kind differ by
# layer mix, detour and RC per um together.
set estimated_rc [corr_layer_rc $routing_layers $cut_layers]
set fitted [dict create]
foreach group {data clock} name {signal clock} {
    set channel [open $out_dir/rc_fit_$name.txt]
    foreach line [split [string trim [read $channel]] "\n"] {
        dict set fitted $group [lindex $line 0] [lrange $line 1 2]
    }
    close $channel
}

set channel [open $out_dir/routed_nets.txt]
set net_lines [split [string trim [read $channel]] "\n"]
close $channel

set layer_csv [open $out_dir/${tag}_layers.csv w]
puts $layer_csv "group,layer,guide_um,routed_um,cap_est_ff,cap_ext_ff,res_est_ohm,res_ext_ohm"
foreach group {data clock} {
    set layer_sum [dict create]
    set wire_cap_ext 0.0
    set coupling_ext 0.0
    set res_ext 0.0
    set nets 0
    foreach line $net_lines {
        lassign $line name section counts cap coupling res
        if {($group eq "data") != ($section eq "data")} {
            continue
        }
        incr nets
        set wire_cap_ext [expr {$wire_cap_ext + $cap}]
        set coupling_ext [expr {$coupling_ext + $coupling}]
        set res_ext [expr {$res_ext + $res}]
        set guides [dict create]
        foreach guide [[$block findNet $name] getGuides] {
            set box [$guide getBox]
            set layer [[$guide getLayer] getName]
            set length [expr {double(max([$box dx], [$box dy]) - min([$box dx], [$box dy])) / $dbu}]
            dict set guides $layer [expr {([dict exists $guides $layer] ? [dict get $guides $layer] : 0.0) + $length}]
        }
        foreach layer [concat $routing_layers $cut_layers] {
            set guide [expr {[dict exists $guides $layer] ? [dict get $guides $layer] : 0.0}]
            set routed [dict get $counts $layer]
            foreach key {guide routed} value [list $guide $routed] {
                dict set layer_sum $layer $key [expr {([dict exists $layer_sum $layer $key] ? [dict get $layer_sum $layer $key] : 0.0) + $value}]
            }
        }
    }
    puts [format "CORR %-9s %-5s nets %d: extracted wire cap %.1f fF (coupling %.1f fF), wire resistance %.0f ohm" \
        $tag $group $nets $wire_cap_ext $coupling_ext $res_ext]
    puts [format "CORR %-9s %-5s %-5s %10s %10s %10s %10s %10s %10s" $tag $group layer "guide um" "routed um" \
        "C est fF" "C ext fF" "R est ohm" "R ext ohm"]
    set total [dict create guide 0.0 routed 0.0 cap_est 0.0 cap_ext 0.0 res_est 0.0 res_ext 0.0]
    foreach layer $routing_layers {
        set guide [dict get $layer_sum $layer guide]
        set routed [dict get $layer_sum $layer routed]
        lassign [dict get $estimated_rc $layer] r_est c_est
        lassign [dict get $fitted $group $layer] r_ext c_ext
        set row [list $guide $routed [expr {$guide * $c_est}] [expr {$routed * $c_ext}] \
            [expr {$guide * $r_est}] [expr {$routed * $r_ext}]]
        foreach key {guide routed cap_est cap_ext res_est res_ext} value $row {
            dict set total $key [expr {[dict get $total $key] + $value}]
        }
        puts [format "CORR %-9s %-5s %-5s %10.1f %10.1f %10.2f %10.2f %10.0f %10.0f" $tag $group $layer {*}$row]
        puts $layer_csv [join [concat $group $layer [lmap value $row {format %.3f $value}]] ,]
    }
    puts [format "CORR %-9s %-5s %-5s %10.1f %10.1f %10.2f %10.2f %10.0f %10.0f" $tag $group total \
        {*}[lmap key {guide routed cap_est cap_ext res_est res_ext} {dict get $total $key}]]
    foreach cut $cut_layers {
        set routed [dict get $layer_sum $cut routed]
        puts [format "CORR %-9s %-5s %-5s %10s %10.0f %10s %10s %10.0f %10.0f" $tag $group $cut - $routed - - \
            [expr {$routed * [lindex [dict get $estimated_rc $cut] 0]}] [expr {$routed * [lindex [dict get $fitted $group $cut] 0]}]]
        puts $layer_csv [join [list $group $cut 0 [format %.0f $routed] 0 0 \
            [format %.3f [expr {$routed * [lindex [dict get $estimated_rc $cut] 0]}]] \
            [format %.3f [expr {$routed * [lindex [dict get $fitted $group $cut] 0]}]]] ,]
    }
}

# Every signal net
# Routed length over guide length per layer, and the capacitance per um of
# guide that the fitted extraction gives: the layer RC that would make the
# estimate of an average net match its extraction.
set channel [open $out_dir/routed_layers.txt]
set routed_totals [read $channel]
close $channel
set guides [dict create]
foreach layer $routing_layers {
    dict set guides $layer 0.0
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [[$guide getLayer] getName]
        if {[dict exists $guides $layer]} {
            dict set guides $layer [expr {[dict get $guides $layer] + double(max([$box dx], [$box dy]) - min([$box dx], [$box dy])) / $dbu}]
        }
    }
}
puts [format "CORR %-9s all   %-5s %10s %10s %8s %10s %10s %10s" $tag layer "guide um" "routed um" ratio     "fF/um est" "fF/um ext" "fF/um eff"]
set guide_sum 0.0
set cap_est_sum 0.0
set cap_ext_sum 0.0
foreach layer $routing_layers {
    set guide [dict get $guides $layer]
    set routed [dict get $routed_totals SIGNAL $layer]
    lassign [dict get $estimated_rc $layer] r_est c_est
    lassign [dict get $fitted data $layer] r_ext c_ext
    set effective [expr {$guide > 0 ? $c_ext * $routed / $guide : 0.0}]
    set guide_sum [expr {$guide_sum + $guide}]
    set cap_est_sum [expr {$cap_est_sum + $guide * $c_est}]
    set cap_ext_sum [expr {$cap_ext_sum + $routed * $c_ext}]
    puts [format "CORR %-9s all   %-5s %10.0f %10.0f %8.3f %10.4f %10.4f %10.4f" $tag $layer $guide $routed \
        [expr {$guide > 0 ? $routed / $guide : 0.0}] $c_est $c_ext $effective]
    puts $layer_csv [join [list all $layer [format %.1f $guide] [format %.1f $routed] \
        [format %.3f [expr {$guide * $c_est}]] [format %.3f [expr {$routed * $c_ext}]] \
        [format %.1f [expr {$guide * $r_est}]] [format %.1f [expr {$routed * $r_ext}]]] ,]
}
puts [format "CORR %-9s all   total %10.0f %10s %8s %10.4f %10.4f" $tag $guide_sum - - \
    [expr {$cap_est_sum / $guide_sum}] [expr {$cap_ext_sum / $guide_sum}]]
close $layer_csv
puts "CORR $tag done"
