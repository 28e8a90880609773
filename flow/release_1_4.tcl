# =============================================================================
# release_1_4.tcl: release 1.4 repairs in metal through the spares
# =============================================================================

# ECO_STEP holds, edit or report (flow/release_1_4.mk). The plan, with its
# live nets, spares and moved pins, is eco/release_1_4_plan.tcl (ECO_PLAN);
# flow/spare_procs.tcl loads the step's database, which starts as release
# 1.3's final database, and applies it.
set spare_tag  "RELEASE 1.4 ECO"
set spare_stem release_1_4
source $::env(HOOKS_DIR)/spare_procs.tcl
source $::env(ECO_PLAN)

if {$step eq "holds"} {
    spare_holds
}
set nets [spare_live_nets $live]
if {$step eq "report"} {
    spare_plan_report $gates $flops $loads
}

# -----------------------------------------------------------------------------
# Edits, hold repair and route
# -----------------------------------------------------------------------------
spare_figures before
global_route -start_incremental
set used [spare_plan_take $nets $gates $flops $loads]
spare_hold_repair $used
close $used
spare_hold
spare_route
