# =============================================================================
# scan_stitch.tcl: scan chains stitched by location
# =============================================================================

# Spare islands first, so that their flops join the chains.
source $::env(HOOKS_DIR)/spares.tcl

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# -----------------------------------------------------------------------------
# Scan flops in placement order
# -----------------------------------------------------------------------------
# The flops are split into equal strips by x, one chain each. A chain climbs
# the west half of its strip and returns down the east half, so both of its
# ends lie at the south edge beside the scan pins.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set total [llength $flops]
if {$total < $chain_count} {
    error "only $total scan flops for $chain_count chains"
}
set flops [lsort -integer -index 1 $flops]

set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($chain + 1) * $total / $chain_count}]
    set strip [lrange $flops $start [expr {$end - 1}]]
    set half [expr {[llength $strip] / 2}]
    set up   [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    lappend chains [lmap flop [concat $up $down] {lindex $flop 0}]
    set start $end
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------
# SDFH has only QN, so each flop passes its SI on inverted. A chain of odd
# length delivers scan_in inverted at scan_out, which the chain file records.
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain length scan_in scan_out inverting first_flop last_flop"

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop [lindex $chains $chain] {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_[$flop getName]"]
            [$flop findITerm QN] connect $previous
        }
    }

    # The RTL ties scan_out low; that tie cell goes once the port is moved.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }

    set length [llength [lindex $chains $chain]]
    puts $report [format "%2d %5d scan_in\[%d\] scan_out\[%d\] %s %s %s" $chain $length $chain $chain \
        [expr {$length % 2 ? "yes" : "no"}] \
        [[lindex $chains $chain 0] getName] [[lindex $chains $chain end] getName]]
}
close $report

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------
set order [open $::env(RESULTS_DIR)/scan_order.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach flop [lindex $chains $chain] {
        puts $order "$chain [$flop getName]"
    }
}
close $order
puts "Scan stitching: $total flops in $chain_count chains of\
    [llength [lindex $chains 0]] to [llength [lindex $chains end]]"
