# =============================================================================
# clusters.tcl: clustering of pins and cells by location
# =============================================================================

# Points are {x y item} in database units. A set is halved along the longer
# side of its box until each part holds at most CLUSTER points within a half
# perimeter of DIAMETER um. Returns the items, one list a cluster.
proc ::cluster_split {points cluster diameter} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {[llength $points] == 1 || ([llength $points] <= $cluster && $width + $height <= $diameter * $dbu)} {
        return [list [lmap point $points {lindex $point 2}]]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [cluster_split [lrange $sorted 0 [expr {$half - 1}]] $cluster $diameter] \
                   [cluster_split [lrange $sorted $half end] $cluster $diameter]]
}

# Pins as points, at their shapes' centre or else at their cell's origin.
proc ::cluster_pin_points {iterms} {
    set points {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend points [list $x $y $iterm]
    }
    return $points
}

# Mean origin of a cluster's cells, in database units.
proc ::cluster_centre {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}
