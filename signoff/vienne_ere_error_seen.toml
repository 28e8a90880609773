# =============================================================================
# vienne_ere_error_seen.toml: sign-off of the ERROR_SEEN metal-only ECO
# =============================================================================

include = ["signoff/vienne_ere.limits.toml", "signoff/vienne_ere.common.toml", "signoff/vienne_ere.goals.toml"]

# The patched copy of the sources (make error-seen-copy), and the base's
# synthesis netlist with the ECO's plan applied (make error-seen-netlist,
# scripts/eco_netlist.py), which the ECO's final netlist implements
design = "build/error_seen/design.json"

[files]
synth = "build/flow/results/asap7/vienne_ere/error_seen/1_2_patched.v"
odb   = "build/route/results/asap7/vienne_ere/error_seen/6_final.odb"
gds   = "build/route/results/asap7/vienne_ere/error_seen/6_final.gds"

# -----------------------------------------------------------------------------
# Frozen base
# -----------------------------------------------------------------------------
[frozen]
start  = "build/route/results/asap7/vienne_ere/base/6_final.odb"
keep   = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "a metal-only change: every cell of the base, spares and fill included, keeps its master and place, and only wiring changes"

# -----------------------------------------------------------------------------
# Release 1.3 targets: spares only, and hold of 10 ps
# -----------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "hold_slack_ns"              # every mode, SS and FF
min    = 0.010
