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
# Structure: ports that the interface fixes
# -----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["lw_first[0]", "lw_first[1]", "lw_first[3]", "lw_first[4]", "lw_first[5]", "lw_first[6]", "lw_first[7]", "lw_first[8]", "lw_first[9]", "lw_first[10]", "lw_first[11]", "lw_first[12]", "lw_first[13]", "lw_first[14]", "lw_first[15]", "lw_first[16]", "lw_first[17]", "lw_first[18]", "lw_first[19]", "lw_first[20]", "lw_first[21]", "lw_first[22]", "lw_first[23]"]
reason = "a fragment starts on a chunk boundary with a 4-byte header, so a piece that starts at chunk k begins at byte 16k+4, and only lane 0 also carries continuations from byte 0 (Vienne-ERE specification, section 2); lw_first keeps the line-write format of the packet memory, and only its bit 2 varies"

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32 bits wide at word addresses, and bits 1:0 of the byte address are ignored (Vienne-ERE interface document, section 2)"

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

# -----------------------------------------------------------------------------
# Release 1.1 targets: a shorter clock tree with hold margin
# -----------------------------------------------------------------------------
# Release 1.0 (run signoff_sixth) gave 385.4 ps of mean register latency at
# SS, +3.7 ps of hold at FF, +13.0 ps of setup at SS, 10.22 mW of clock
# power and 205.19 mW at the workload at TT.
[[goal]]
figure = "clock_latency_ns"           # mean register clock latency, SS
max    = 0.280

[[goal]]
figure = "hold_slack_ns"              # every mode, SS and FF
min    = 0.008

[[goal]]
figure = "setup_slack_ns"             # SS, func and bist
min    = 0.013

[[goal]]
figure = "clock_power_mw"             # workload at TT, below release 1.0
max    = 10.22

[[goal]]
figure = "power_mw"                   # workload at TT
max    = 205.19
