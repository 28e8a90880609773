# =============================================================================
# vienne_ere.toml: sign-off configuration of the flat block
# =============================================================================

include = "signoff/vienne_ere.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/route/results/asap7/vienne_ere/base/1_2_yosys.v"
odb   = "build/route/results/asap7/vienne_ere/base/6_final.odb"
gds   = "build/route/results/asap7/vienne_ere/base/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Macros: kit views, own behavioural models with the LEF's pins
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["sim/models/fakeregfile_32x46.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

# -----------------------------------------------------------------------------
# Scan, added after synthesis
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after floorplan and stitched by location after global placement"

# -----------------------------------------------------------------------------
# Power: the sustained workload run
# -----------------------------------------------------------------------------
[power]
workload = "test=workload"
