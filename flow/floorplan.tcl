# =============================================================================
# floorplan.tcl: keep-out and scan flops after floorplan initialization
# =============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# -----------------------------------------------------------------------------
# Northeast keep-out
# -----------------------------------------------------------------------------
# Reserved for the chip's process and voltage monitor: no cells and no signal
# or supply wiring on M1 to M7. Supply straps on M8 and M9 may cross it.
set keepout_x [expr {[$die xMax] - round($::env(KEEPOUT_WIDTH) * $dbu)}]
set keepout_y [expr {[$die yMax] - round($::env(KEEPOUT_HEIGHT) * $dbu)}]

set blockage [odb::dbBlockage_create $block $keepout_x $keepout_y [$die xMax] [$die yMax]]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        $keepout_x $keepout_y [$die xMax] [$die yMax]
}
puts [format "Keep-out placed at (%.3f %.3f) to (%.3f %.3f)" \
    [expr {double($keepout_x) / $dbu}] [expr {double($keepout_y) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
source $::env(HOOKS_DIR)/scan_replace.tcl
