# =============================================================================
# layout_dump.tcl: instance boxes by unit, for the layout picture
# =============================================================================
# openroad -exit -no_init scripts/layout_dump.tcl, with ODB and BOXES set, and
# SPARE_USED optionally naming an ECO's list of the spares that it took
# (spare_used.txt: a spare and its role a line), drawn apart from the free ones

read_db $::env(ODB)
set used {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  set handle [open $::env(SPARE_USED)]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(spare_\S+)\s} $line -> name]} {
      dict set used $name 1
    }
  }
  close $handle
  if {[dict size $used] == 0} {
    error "no spare in $::env(SPARE_USED)"
  }
}
set block [ord::get_db_block]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(BOXES) w]

# Die and keep-outs
set die [$block getDieArea]
puts $out [format "die - %.3f %.3f %.3f %.3f" \
  [expr {[$die xMin] / double($scale)}] [expr {[$die yMin] / double($scale)}] \
  [expr {[$die xMax] / double($scale)}] [expr {[$die yMax] / double($scale)}]]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out [format "keepout - %.3f %.3f %.3f %.3f" \
    [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] \
    [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]]
}

# Instances, named by their first level of hierarchy
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set master [$inst getMaster]
  set kind cell
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isEndCap] || [string match "TAPCELL*" [$master getName]]} {
    set kind tap
  } elseif {[$master isFiller]} {
    continue
  }
  set name [$inst getName]
  set unit top
  if {[dict exists $used $name]} {
    set kind spare_used
  } elseif {[string match spare_* $name]} {
    set kind spare
  } elseif {[regexp {^(u_context\.lane\d)\.} $name -> prefix]} {
    set unit $prefix
  } elseif {[regexp {^(u_[a-z_]+)[./]} $name -> prefix]} {
    set unit $prefix
  }
  set box [$inst getBBox]
  puts $out [format "%s %s %.3f %.3f %.3f %.3f" $kind $unit \
    [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] \
    [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]]
}
close $out
