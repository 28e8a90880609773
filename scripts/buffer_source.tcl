# =============================================================================
# buffer_source.tcl: the synthesis source of a net behind placement buffers
# =============================================================================
# For each live net of an ECO's plan (BUFFER_PLAN) that a buffer of the
# flow drives (an instance named place*, rebuffer*, split*, wire* or
# hold*), follows its driver back through such buffers to the first cell
# that synthesis wrote, and prints
#   SOURCE name instance/pin
# which is the plan's synth_live row of that net (make eco-sources). The
# placed database's buffers are those of the final one for the nets that
# the plan reads.
source $::env(BUFFER_PLAN)
read_db $::env(BUFFER_DB)
set block [ord::get_db_block]
foreach {name net_name driver_name} $live {
    if {![regexp {^(place|rebuffer|split|wire|hold)[0-9]+$} $driver_name]} {
        continue
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "no net $net_name in $::env(BUFFER_DB)"
    }
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "net [$net getName] has no driving cell"
        }
        set inst [$driver getInst]
        if {![regexp {^(place|rebuffer|split|wire|hold)[0-9]+$} [$inst getName]]} {
            break
        }
        if {![string match BUF* [[$inst getMaster] getName]]} {
            error "[$inst getName] is [[$inst getMaster] getName], not a buffer"
        }
        set net [[$inst findITerm A] getNet]
    }
    puts "SOURCE $name [$inst getName]/[[$driver getMTerm] getName]"
}
exit
