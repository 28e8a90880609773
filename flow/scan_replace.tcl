# =============================================================================
# scan_replace.tcl: swap every flop for its scan version
# =============================================================================

# The platform's flops are DFFHQN, whose scan twin SDFH has extra pins, so
# dbInst swapMaster refuses the pair. Each flop is therefore rebuilt under its
# own name. SE joins scan_en at once, and SI is left open until stitching.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx[0-9]+_ASAP7_75t_(\w+)$} $master_name -> vt]} {
        continue
    }
    set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$vt]

    set name [$inst getName]
    set clock_net [[$inst findITerm CLK] getNet]
    set data_net  [[$inst findITerm D] getNet]
    set out_net   [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    [$scan_flop findITerm CLK] connect $clock_net
    [$scan_flop findITerm D]   connect $data_net
    [$scan_flop findITerm SE]  connect $scan_enable
    if {$out_net ne "NULL"} {
        [$scan_flop findITerm QN] connect $out_net
    }
    incr swapped
}

puts "Scan replacement: $swapped flops swapped for SDFHx1"
if {$swapped == 0} {
    error "scan replacement found no DFFHQN flop"
}
