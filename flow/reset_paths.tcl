# =============================================================================
# reset_paths.tcl: reset distribution and port registers at SS
# =============================================================================

set project [file normalize [file dirname [info script]]/..]
set database $project/build/route/results/asap7/vienne_ere/base/3_place.odb
if {[info exists ::env(PLACED_ODB)]} {
    set database $::env(PLACED_ODB)
}

# -----------------------------------------------------------------------------
# Slow libraries, database and constraints
# -----------------------------------------------------------------------------
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ SIMPLE AO OA INVBUF} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro {fakeregfile_64x64 fakeregfile_32x46 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

read_db $database
read_sdc $project/constraints/func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reset registers
# -----------------------------------------------------------------------------
# Synthesis merges registers that load the same value, so the unit copies of
# reset_stage can survive under one name only.
set reset_names {capture stage parser crc context write freeline completion credit registers bist top}
set reset_cells {}
foreach cell [all_registers -cells] {
    if {[regexp "^reset_([join $reset_names |])(\\\$.*)?\$" [get_full_name $cell] -> name]} {
        dict set reset_cells $name $cell
    }
}
foreach name $reset_names {
    if {[dict exists $reset_cells $name]} {
        puts [format "RESET_PATHS register reset_%-10s %s" $name [get_full_name [dict get $reset_cells $name]]]
    } else {
        puts [format "RESET_PATHS register reset_%-10s merged" $name]
    }
}
if {![dict exists $reset_cells capture]} {
    error "no register reset_capture in $database"
}

proc endpoint_cells {paths} {
    set cells {}
    foreach path $paths {
        lappend cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    }
    return [lsort -unique $cells]
}

# -----------------------------------------------------------------------------
# rst_n to its capture register
# -----------------------------------------------------------------------------
report_checks -from [get_ports rst_n] -path_delay max -format end

set reached [endpoint_cells [find_timing_paths -from [get_ports rst_n] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1]]
puts "RESET_PATHS rst_n reaches [llength $reached] register(s): $reached"
if {$reached ne [list [get_full_name [dict get $reset_cells capture]]]} {
    error "rst_n must reach reset_capture alone"
}

# -----------------------------------------------------------------------------
# Capture register and unit reset registers to their loads
# -----------------------------------------------------------------------------
dict for {name cell} $reset_cells {
    report_checks -from $cell -path_delay max -format end
    set loads [endpoint_cells [find_timing_paths -from $cell -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1]]
    puts "RESET_PATHS reset_$name reaches [llength $loads] endpoint cell(s)"
}

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------
# A port register has a timed path from an input port or to an output port.
# Ports held by case analysis (scan_en, test_mode) time no path.
set port_registers {}
set by_port {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set port [regsub {\[.*} [get_full_name [get_property $path startpoint]] {}]
    set register [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    dict lappend by_port "in  $port" $register
    dict set port_registers $register 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set port [regsub {\[.*} [get_full_name [get_property $path endpoint]] {}]
    set register [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
    dict lappend by_port "out $port" $register
    dict set port_registers $register 1
}

dict for {port registers} $by_port {
    set names {}
    foreach register [lsort -unique $registers] {
        dict incr names [regsub -all {\[[0-9]+\]|\$.*} $register {}]
    }
    puts [format "RESET_PATHS port %-14s %4d registers: %s" $port [llength [lsort -unique $registers]] \
        [join [dict keys $names] " "]]
}
puts "RESET_PATHS port registers [dict size $port_registers] of [llength [all_registers -edge_triggered -cells]]"
