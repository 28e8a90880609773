# =============================================================================
# clock_split.tcl: overloaded clock tree buffers split by sink cluster
# =============================================================================

# After the tree, five level-two buffers of the write stage's gated subtrees
# drive a few leaf buffers and registers spread over boxes of up to 95 x 64
# um, and even at BUFx24 (flow/clock_gates.tcl) their far registers saw 63
# to 168 ps of clock slew at the slow corner (run record eco). Each driver
# with a register sink over the limit has its register sinks grouped into
# clusters of at most CLUSTER sinks and DIAMETER um, by halving the sinks'
# box along its longer side (flow/clusters.tcl), and every cluster that holds a sink over the
# limit gets a buffer of its own at its centre, inserted by the resizer
# (insert_buffer) so that the parasitics stay consistent. Its sinks' latency
# grows by the new stage less what the slow edge cost; the repair that
# follows sees it. Legalization and routing of the new buffers are left to
# the caller. flow/clock_gates.tcl and flow/clusters.tcl must be sourced
# first. The tree stage
# (flow/post_cts.tcl) runs it with placement parasitics, and the post-route
# stage (flow/eco.tcl) again with extracted ones.

proc ::clock_split_buffers {limit cluster diameter cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {[[ord::get_db] findMaster $cell] eq "NULL"} {
        error "no master $cell"
    }
    # Register clock pins over the limit, by the name of their driver.
    set sinks {}
    foreach pin [sta::all_registers -clock_pins] {
        # The macros' clock pins are off the tree during the tree stage.
        if {[[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
            continue
        }
        set slew [get_property $pin slew_max]
        set driver [clock_pin_driver $pin]
        dict lappend sinks [[$driver getInst] getName] [list $pin [sta::sta_to_db_pin $pin] $slew]
    }
    set split 0
    set added 0
    dict for {name entries} $sinks {
        set worst [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 2}]]
        set driver [$block findInst $name]
        if {$worst <= $limit || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        set net [get_nets -of_objects [lindex $entries 0 0]]
        set iterms [lmap entry $entries {lindex $entry 1}]
        set pin_of {}
        set slew_of {}
        foreach entry $entries {
            dict set pin_of [lindex $entry 1] [lindex $entry 0]
            dict set slew_of [lindex $entry 1] [lindex $entry 2]
        }
        set index 0
        foreach group [cluster_split [cluster_pin_points $iterms] $cluster $diameter] {
            if {[tcl::mathfunc::max {*}[lmap iterm $group {dict get $slew_of $iterm}]] <= $limit} {
                continue
            }
            lassign [cluster_centre [lmap iterm $group {$iterm getInst}]] x y
            set location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
            set buffer_name ${name}_split_$index
            set result [insert_buffer -buffer_cell $cell -net $net \
                -load_pins [lmap iterm $group {dict get $pin_of $iterm}] \
                -location $location -buffer_name $buffer_name -net_name clknet_$buffer_name]
            # The resizer may add a number to the names given.
            set buffer [$block findInst $buffer_name]
            if {$buffer eq "NULL"} {
                set buffer [sta::sta_to_db_inst $result]
            }
            if {$buffer eq "NULL" || $buffer eq ""} {
                error "insert_buffer made no $buffer_name (it gave '$result')"
            }
            [[$buffer findITerm Y] getNet] setSigType CLOCK
            incr index
        }
        puts [format "Clock split: %s (%.1f ps, %d register sinks), %d buffers of %s added" \
            $name $worst [llength $entries] $index $cell]
        incr split
        incr added $index
    }
    puts "Clock split: $split buffers given $added new buffers"
    return $split
}
