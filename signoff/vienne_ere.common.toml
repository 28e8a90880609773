# =============================================================================
# vienne_ere.common.toml: modes, macros and exceptions of the flat block
# =============================================================================

patience = 3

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
