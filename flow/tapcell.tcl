# =============================================================================
# tapcell.tcl: rows around the keep-out, taps and end caps
# =============================================================================

set block [ord::get_db_block]
set keepout [[lindex [$block getBlockages] 0] getBBox]

# -----------------------------------------------------------------------------
# Rows cut at the keep-out
# -----------------------------------------------------------------------------
# tapcell cuts rows only around instances, so rows that enter the keep-out are
# shortened here first, or taps and end caps would land inside it.
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [$keepout yMin] || [$box xMax] <= [$keepout xMin]} {
        continue
    }
    set site [$row getSite]
    set sites [expr {([$keepout xMin] - [$box xMin]) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites $spacing
    }
    incr cut
}
puts "Keep-out: $cut rows shortened"

# -----------------------------------------------------------------------------
# Taps and end caps
# -----------------------------------------------------------------------------
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_HALO) \
    -halo_width_y $::env(MACRO_HALO)
