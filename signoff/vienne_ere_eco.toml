# =============================================================================
# vienne_ere_eco.toml: sign-off of the metal-only spare-cell ECO trial
# =============================================================================

include = ["signoff/vienne_ere.limits.toml", "signoff/vienne_ere.common.toml", "signoff/vienne_ere.goals.toml"]
design  = "design.json"

# The netlist is still the base's synthesis: the trial changes no function.
[files]
synth = "build/route/results/asap7/vienne_ere/base/1_2_yosys.v"
odb   = "build/route/results/asap7/vienne_ere/spare_eco/6_final.odb"
gds   = "build/route/results/asap7/vienne_ere/spare_eco/6_final.gds"

# -----------------------------------------------------------------------------
# Frozen base
# -----------------------------------------------------------------------------
[frozen]
start  = "build/route/results/asap7/vienne_ere/base/6_final.odb"
keep   = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "a metal-only change: every cell of the base, spares and fill included, keeps its master and place, and only wiring changes"

# -----------------------------------------------------------------------------
# Trial targets: spares only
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
