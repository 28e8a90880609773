# =============================================================================
# m6_crossings.tcl: M6 global-route use across the context array
# =============================================================================
# openroad -no_init -exit scripts/m6_crossings.tcl, with ODB set to a database
# that holds global-route guides (5_1_grt.odb)

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Array outline from the context macros
set x0 {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
        continue
    }
    set box [$inst getBBox]
    if {$x0 eq {}} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
if {$x0 eq {}} {
    puts "ERROR no context macros"
    exit 1
}

# Nets whose M6 guides cross three cut lines over the array
set cuts {}
foreach fraction {0.25 0.5 0.75} {
    lappend cuts [expr {int($x0 + $fraction * ($x1 - $x0))}]
}
foreach cut $cuts {
    set crossing($cut) 0
}
set guides 0
foreach net [$block getNets] {
    set counted {}
    foreach guide [$net getGuides] {
        incr guides
        if {[[$guide getLayer] getName] ne "M6"} {
            continue
        }
        set box [$guide getBox]
        if {[$box yMax] < $y0 || [$box yMin] > $y1} {
            continue
        }
        foreach cut $cuts {
            if {[$box xMin] < $cut && [$box xMax] > $cut && $cut ni $counted} {
                incr crossing($cut)
                lappend counted $cut
            }
        }
    }
}
if {$guides == 0} {
    puts "ERROR the database holds no global-route guides"
    exit 1
}

set pitch [[[ord::get_db_tech] findLayer M6] getPitch]
set tracks [expr {($y1 - $y0) / $pitch}]
puts [format "array %.2f %.2f to %.2f %.2f um, %d M6 tracks over its height" \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $tracks]
foreach cut $cuts {
    puts [format "M6 nets crossing x = %.1f um: %d (%.0f%% of the tracks)" \
        [expr {$cut / double($dbu)}] $crossing($cut) [expr {100.0 * $crossing($cut) / $tracks}]]
}
