# =============================================================================
# vienne_ere_release_1_4.toml: sign-off of the release 1.4 metal-only ECO
# =============================================================================

include = ["signoff/vienne_ere.limits.toml", "signoff/vienne_ere.common.toml", "signoff/vienne_ere.goals.toml"]

# The patched copy of the sources (make release-1-4-copy), and release 1.3's
# patched synthesis netlist with the ECO's plan applied (make
# release-1-4-netlist, scripts/eco_netlist.py), which the ECO's final netlist
# implements
design = "build/release_1_4/design.json"

[files]
synth = "build/flow/results/asap7/vienne_ere/release_1_4/1_2_patched.v"
odb   = "build/route/results/asap7/vienne_ere/release_1_4/6_final.odb"
gds   = "build/route/results/asap7/vienne_ere/release_1_4/6_final.gds"

# -----------------------------------------------------------------------------
# Frozen base
# -----------------------------------------------------------------------------
[frozen]
start  = "build/route/results/asap7/vienne_ere/error_seen/6_final.odb"
keep   = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "a metal-only change on release 1.3: every cell, spares and fill included, keeps its master and place, and only wiring changes"

# -----------------------------------------------------------------------------
# Release 1.4 targets: spares only, and hold of 10 ps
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
