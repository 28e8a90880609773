# =============================================================================
# backend.mk: clock tree, routing and finishing settings
# =============================================================================

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Timing repair runs in POST_CTS_TCL once the SDC has been read again on the
# built tree, so the stage's own repair is skipped.
export PRE_CTS_TCL            = $(HOOKS_DIR)/cts.tcl
export POST_CTS_TCL           = $(HOOKS_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MACRO_CLOCK_OFFSET     = 40
export GATE_CLUSTER_SINKS     = 40
export GATE_CLUSTER_SPAN      = 60

# Hold is repaired to 22 ps at the tree and global-route stages. At 15 ps,
# routing and extraction left 3.7 ps at FF in release 1.0, against the 8 ps
# that a chip-level flat timing of eight instances needs.
export HOLD_SLACK_MARGIN      = 22

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL  = $(HOOKS_DIR)/grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(HOOKS_DIR)/post_grt.tcl

# -----------------------------------------------------------------------------
# Finishing
# -----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(HOOKS_DIR)/final_report.tcl
