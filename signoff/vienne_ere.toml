# =============================================================================
# vienne_ere.toml: sign-off configuration of the flat block
# =============================================================================

include = ["signoff/vienne_ere.limits.toml", "signoff/vienne_ere.common.toml", "signoff/vienne_ere.goals.toml"]
design  = "design.json"

[files]
synth = "build/route/results/asap7/vienne_ere/base/1_2_yosys.v"
odb   = "build/route/results/asap7/vienne_ere/base/6_final.odb"
gds   = "build/route/results/asap7/vienne_ere/base/6_final.gds"
