# =============================================================================
# error_seen.tcl: ERROR_SEEN register in metal through the spares
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(HOOKS_DIR)/clusters.tcl
source $::env(HOOKS_DIR)/route_args.tcl

set step $::env(ECO_STEP)
if {$step eq "edit"} {
    load_design 5_eco_base.odb 5_eco_base.sdc
    set spef $::env(RESULTS_DIR)/5_eco_base.spef
} elseif {$step eq "report"} {
    load_design 6_final.odb 6_final.sdc
    set spef $::env(RESULTS_DIR)/6_final.spef
} elseif {$step eq "holds"} {
    # One sign-off mode's SDC, or the flow's own, on the base or the ECO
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
set spare_tag  "ERROR SEEN ECO"
set spare_stem error_seen
source $::env(HOOKS_DIR)/spare_procs.tcl

# -----------------------------------------------------------------------------
# Hold endpoints
# -----------------------------------------------------------------------------
# Every endpoint under a hold slack, in ps, at one corner, with its slack,
# worst first. Names are the database's (an instance pin or a port).
proc hold_endpoints {corner below} {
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

# The list of each session goes to holds_MODE_DATABASE.txt as well, one
# endpoint a line: corner, slack in ps, database name.
if {$step eq "holds"} {
    set file [open $::env(RESULTS_DIR)/holds_${mode}_$::env(ECO_DB).txt w]
    foreach corner {slow fast} {
        set ends [hold_endpoints $corner 12.0]
        foreach end $ends {
            lassign $end name slack full_name
            puts $file [list $corner [format %.1f $slack] $name]
            if {$slack < 10.0} {
                puts [format "ERROR SEEN ECO hold %-5s %-10s %-4s %6.1f ps %s" $mode $::env(ECO_DB) $corner \
                    $slack $full_name]
            }
        }
        puts [format "ERROR SEEN ECO hold %-5s %-10s %-4s %d endpoints under 10 ps, %d under 12 ps" $mode \
            $::env(ECO_DB) $corner [llength [lmap end $ends {expr {[lindex $end 1] < 10.0 ? 1 : [continue]}}]] \
            [llength $ends]]
    }
    close $file
    puts "ERROR SEEN ECO holds done"
    exit
}

# -----------------------------------------------------------------------------
# Live nets of the base
# -----------------------------------------------------------------------------
# Each net that the change reads, with its driver in the base. Register
# outputs are QN, so an event strobe's net is high while its lane has no
# event. The nets were found by their function in the base's final netlist
# (Vienne-ERE specification, section 14.5), and each copy is the one that
# passes nearest the spares that read it.
set live {
    word_3          net9508     place9525
    word_1          net9463     place9480
    word_2_n        _23891_     u_registers._57706_
    word_0_n        net9507     place9524
    write_high      _23634_     u_registers._57419_
    word_high       _23536_     u_registers._57321_
    read_n          net8951     place8968
    reset_low       net9833     place9850
    reset_high      _24011_     u_registers._57836_
    data_0_n        net9492     place9509
    data_1_n        net9496     place9513
    data_2_n        net9501     place9518
    data_3_n        net9497     place9514
    crc_none_0      _00689_     {u_registers.crc_lanes\[0\]$_SDFF_PP0_}
    crc_none_1      _00697_     {u_registers.crc_lanes\[1\]$_SDFF_PP0_}
    crc_none_23     _23905_     u_registers._57720_
    length_none_0   _00692_     {u_registers.lane_event\[0\]$_SDFF_PP0_}
    length_none_e   _00682_     u_registers.length_event$_SDFF_PP0_
    length_none_123 _28557_     u_registers._63047_
    sequence_none_0 _00690_     {u_registers.lane_event\[2\]$_SDFF_PP0_}
    sequence_none_1 _00698_     {u_registers.lane_event\[9\]$_SDFF_PP0_}
    sequence_none_23 _28364_    u_registers._62824_
    framing_none    net10624    place10641
    rdata_0_old     _09853_     u_registers._63902_
    rdata_1_old     _09852_     u_registers._63880_
    rdata_2_old     _09851_     u_registers._63854_
    rdata_3_old     _09850_     u_registers._63834_
}

set nets {}
foreach {name net_name driver_name} $live {
    set net [$block findNet $net_name]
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

# -----------------------------------------------------------------------------
# Spare map
# -----------------------------------------------------------------------------
# Each row takes a free spare, gives its output a new net and moves its
# inputs onto live nets, new nets, its island's ties (hi, lo) or a flag
# (seen_*, the QN net of that flag's spare flop). The flags are registers
# with a synchronous reset and their loads on QN, so D is the inverted next
# state forced high by reset: D = NAND(next, not reset) (Vienne-ERE
# specification, section 14.4).
set flops {
    seen_crc      spare_57_flop_0
    seen_length   spare_56_flop_0
    seen_sequence spare_51_flop_0
    seen_framing  spare_60_flop_0
}

set gates {
    spare_63_nand2_0  error_seen_word_a       {A word_3 B word_1}
    spare_63_nand2_1  error_seen_word_b       {A word_2_n B word_0_n}
    spare_63_nor2_0   error_seen_word         {A error_seen_word_a B error_seen_word_b}
    spare_63_aoi22_0  error_seen_write_n      {A1 error_seen_word A2 write_high B1 lo B2 lo}
    spare_63_ao22_0   error_seen_read_word    {A1 error_seen_word A2 word_high B1 lo B2 lo}
    spare_63_inv_0    error_seen_read_access  {A read_n}
    spare_63_ao22_1   error_seen_read         {A1 error_seen_read_word A2 error_seen_read_access B1 lo B2 lo}

    spare_57_ao22_0   error_seen_crc_kept     {A1 seen_crc A2 error_seen_write_n B1 seen_crc B2 data_0_n}
    spare_57_nand2_0  error_seen_crc_lanes_n  {A crc_none_0 B crc_none_1}
    spare_57_nor2_0   error_seen_crc_hold     {A error_seen_crc_lanes_n B error_seen_crc_kept}
    spare_57_ao22_1   error_seen_crc_next_n   {A1 error_seen_crc_hold A2 crc_none_23 B1 reset_high B2 hi}

    spare_56_aoi22_0  error_seen_length_kept_n {A1 seen_length A2 error_seen_write_n B1 seen_length B2 data_1_n}
    spare_56_nand2_0  error_seen_length_lanes_n {A length_none_0 B length_none_e}
    spare_56_nand2_1  error_seen_length_rest_n {A length_none_123 B error_seen_length_kept_n}
    spare_56_nor2_0   error_seen_length_hold  {A error_seen_length_lanes_n B error_seen_length_rest_n}
    spare_56_ao22_0   error_seen_length_next_n {A1 error_seen_length_hold A2 hi B1 reset_low B2 hi}

    spare_51_ao22_0   error_seen_sequence_kept {A1 seen_sequence A2 error_seen_write_n B1 seen_sequence B2 data_2_n}
    spare_51_nand2_0  error_seen_sequence_lanes_n {A sequence_none_0 B sequence_none_1}
    spare_51_nor2_0   error_seen_sequence_hold {A error_seen_sequence_lanes_n B error_seen_sequence_kept}
    spare_51_ao22_1   error_seen_sequence_next_n {A1 error_seen_sequence_hold A2 sequence_none_23 B1 reset_low B2 hi}

    spare_60_aoi22_0  error_seen_framing_kept_n {A1 seen_framing A2 error_seen_write_n B1 seen_framing B2 data_3_n}
    spare_60_ao22_0   error_seen_framing_next_n {A1 framing_none A2 error_seen_framing_kept_n B1 reset_high B2 hi}

    spare_62_ao22_0   error_seen_rdata_0      {A1 rdata_0_old A2 hi B1 error_seen_read B2 seen_crc}
    spare_62_ao22_1   error_seen_rdata_1      {A1 rdata_1_old A2 hi B1 error_seen_read B2 seen_length}
    spare_56_ao22_1   error_seen_rdata_2      {A1 rdata_2_old A2 hi B1 error_seen_read B2 seen_sequence}
    spare_60_ao22_1   error_seen_rdata_3      {A1 rdata_3_old A2 hi B1 error_seen_read B2 seen_framing}
}

# Flag registers' D and the read data registers' D
set loads {
    spare_57_flop_0                        D error_seen_crc_next_n
    spare_56_flop_0                        D error_seen_length_next_n
    spare_51_flop_0                        D error_seen_sequence_next_n
    spare_60_flop_0                        D error_seen_framing_next_n
    {u_registers.rdata\[0\]$_SDFF_PN0_}      D error_seen_rdata_0
    {u_registers.rdata\[1\]$_SDFF_PN0_}      D error_seen_rdata_1
    {u_registers.rdata\[2\]$_SDFF_PN0_}      D error_seen_rdata_2
    {u_registers.rdata\[3\]$_SDFF_PN0_}      D error_seen_rdata_3
}

# -----------------------------------------------------------------------------
# Report on the routed and extracted result
# -----------------------------------------------------------------------------
# Each new endpoint and each new net, with its routed length.
proc wire_um {net} {
    set file $::env(RESULTS_DIR)/error_seen_wire.txt
    report_wire_length -net [$net getName] -detailed_route -file $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp -line {^drt: \S+ (\S+) } $text -> length]} {
        error "no routed length of [$net getName]"
    }
    return [format %.1f $length]
}

if {$step eq "report"} {
    spare_figures after
    foreach {inst_name pin_name net_name} $loads {
        set pin [get_pins $inst_name/$pin_name]
        puts [format "ERROR SEEN ECO endpoint %-32s setup %7.1f ps  hold %7.1f ps" [get_full_name $pin] \
            [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    foreach {inst_name net_name inputs} $gates {
        set net [$block findNet $net_name]
        puts [format "ERROR SEEN ECO net %-30s %2d pins  %6s um" $net_name [llength [$net getITerms]] [wire_um $net]]
    }
    foreach {name inst_name} $flops {
        set net [[[$block findInst $inst_name] findITerm QN] getNet]
        puts [format "ERROR SEEN ECO net %-30s %2d pins  %6s um (%s)" [$net getName] [llength [$net getITerms]] \
            [wire_um $net] $name]
    }
    foreach {inst_name pin_name net_name} $loads {
        report_checks -path_delay max -to [get_pins $inst_name/$pin_name] -format full_clock_expanded
        report_checks -path_delay min -to [get_pins $inst_name/$pin_name] -format full_clock_expanded
    }
    puts "ERROR SEEN ECO report done"
    exit
}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------
spare_figures before
global_route -start_incremental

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
puts "ERROR SEEN ECO: [expr {[llength $gates] / 3}] gates and [expr {[llength $flops] / 2}] flops taken"

# Half perimeter of each new net's pins, the length that routing will at least
# take
proc pins_um {net} {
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
foreach {inst_name net_name inputs} $gates {
    set net [dict get $nets $net_name]
    puts [format "ERROR SEEN ECO new net %-30s %2d pins  %6s um half perimeter" $net_name \
        [llength [$net getITerms]] [pins_um $net]]
}
foreach {name inst_name} $flops {
    set net [dict get $nets $name]
    puts [format "ERROR SEEN ECO new net %-30s %2d pins  %6s um half perimeter (%s)" [$net getName] \
        [llength [$net getITerms]] [pins_um $net] $name]
}

foreach {inst_name pin_name net_name} $loads {
    set pin [get_pins $inst_name/$pin_name]
    puts [format "ERROR SEEN ECO placed %-32s setup %7.1f ps  hold %7.1f ps (no wire on the new nets)" \
        [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
}

# -----------------------------------------------------------------------------
# Hold repair
# -----------------------------------------------------------------------------
# Every endpoint of the base under 12 ps of hold at FF, in any sign-off mode
# or the flow's own constraints (the holds_*_5_eco_base.txt lists, written
# before this step), takes a spare HB1xp67 on its own pin, for the goal of
# 10 ps after routing: the delay cell nearest the pin on the way from the
# driver drives the pin, and the old net drives the delay cell. The pin is
# timed again, and where its setup at SS falls under 40 ps (the goal's 13 ps
# and the new wire's share) the delay cell is taken out again and the
# endpoint listed.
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
        puts [format "ERROR SEEN ECO hold repair: %s %.1f ps left, not a cell pin" $name $slack]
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
    set delayed [spare_new_net error_seen_hold_[expr {$repaired + 1}]]
    spare_connect $delay A $old
    spare_connect $delay Y $delayed
    spare_connect [$iterm getInst] [[$iterm getMTerm] getName] $delayed
    if {[get_property $pin slack_max] < 40.0} {
        puts [format "ERROR SEEN ECO hold repair: %s %.1f ps left, setup %.1f ps with %s and %.1f ps without" \
            $name $slack [get_property $pin slack_max] [$delay getName] $setup]
        spare_connect [$iterm getInst] [[$iterm getMTerm] getName] $old
        spare_connect $delay A [spare_island_net $delay lo]
        [$delay findITerm Y] disconnect
        dict unset ::touched [$delayed getName]
        odb::dbNet_destroy $delayed
        continue
    }
    incr repaired
    puts $used "[$delay getName] hold_$repaired"
    puts [format "ERROR SEEN ECO hold repair: %s %.1f ps through %s (%s um away), %.1f ps before routing, setup %.1f ps (%.1f ps without)" \
        $name $slack [$delay getName] [spare_distance_um $delay $x $y] [get_property $pin slack_min] \
        [get_property $pin slack_max] $setup]
}
puts "ERROR SEEN ECO hold repair: $repaired endpoints through spare delay cells"
close $used
spare_hold

# -----------------------------------------------------------------------------
# Route of the touched nets
# -----------------------------------------------------------------------------
spare_route
