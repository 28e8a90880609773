# =============================================================================
# gate_clones.tcl: clock gates cloned per register cluster
# =============================================================================

# A clock gate whose registers spread wider than one leaf cluster is cloned,
# so that each clone drives one cluster directly and the gated registers sit
# one cell below the tree, as the free registers sit below their leaf
# buffers. The write stage's four gates clock 512 to 909 beat registers over
# the whole array, and behind a single gate they needed a subtree of their
# own, which the tree builder then matched with a delay chain on the free
# tree (run record clock_tree, section 3).
#
# The sinks of each gate are split by halving their box along its longer
# side until a cluster holds at most CLUSTER sinks within a half perimeter
# of DIAMETER um (::cluster_split). The original gate keeps the
# first cluster, and each further cluster gets a clone of the given master
# with the same enable, test enable and clock, named after the gate with
# _clone_N. Every gate, clone or not, is moved to the centre of its
# sinks. Legalization is left to the caller.

proc ::gate_clones_build {cluster diameter master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && ![string match spare* [$inst getName]]} {
            lappend gates [$inst getName]
        }
    }
    set gates [lsort $gates]

    set cloned 0
    set clones 0
    set largest 0
    foreach gate_name $gates {
        set gate [$block findInst $gate_name]
        set output [[$gate findITerm GCLK] getNet]
        if {$output eq "NULL"} {
            error "$gate_name drives no net"
        }
        set sinks {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks $iterm
            }
        }
        set groups [cluster_split [cluster_pin_points $sinks] $cluster $diameter]

        set index 0
        foreach group $groups {
            if {$index == 0} {
                set inst $gate
                $inst swapMaster $master
            } else {
                set inst [odb::dbInst_create $block $master ${gate_name}_clone_$index]
                foreach pin_name {CLK ENA SE} {
                    [$inst findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet]
                }
                set net [odb::dbNet_create $block [$output getName]_clone_$index]
                $net setSigType CLOCK
                [$inst findITerm GCLK] connect $net
                foreach iterm $group {
                    $iterm disconnect
                    $iterm connect $net
                }
            }
            lassign [cluster_centre [lmap iterm $group {$iterm getInst}]] x y
            $inst setLocation [expr {int($x)}] [expr {int($y)}]
            $inst setPlacementStatus PLACED
            set largest [expr {max($largest, [llength $group])}]
            incr index
        }
        if {$index > 1} {
            incr cloned
            incr clones [expr {$index - 1}]
        }
    }
    global_connect
    puts [format "Gate clones: %d gates, %d of them cloned into %d clones of %s, at most %d sinks a gate" \
        [llength $gates] $cloned $clones $master_name $largest]
    return [expr {[llength $gates] + $clones}]
}
