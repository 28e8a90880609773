# =============================================================================
# pdn.tcl: supply mesh from M1 followpins to M9 block pins
# =============================================================================

# Straps are sized for 3% static drop per rail (21 mV of 0.7 V) at 60 mW, or
# 86 mA over about 21,000 um2 (4.1 uA/um2). Each layer is taken as a strap fed
# from both ends by the layer above, with a drop of J * pitch * r * span^2 / 8:
#
#   layer  width  pitch  span  r (ohm/um)  drop (mV)
#   M1+M2  0.018   0.54   5.4       28       0.2
#   M5     0.12    5.4   10.8       3.9      1.3
#   M6     0.288  10.8   10.8       1.3      0.8
#   M7     0.544  10.8   21.6       0.74     1.9
#   M8     1.6    21.6   21.6       0.25     1.3
#
# The 5.5 mV sum leaves room for the macros' 1.5 to 2.5 mW on small areas and
# for the feed above M9. M6 stays at twice the stock pitch, because it is the
# only horizontal signal layer over the context array.

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core mesh
# -----------------------------------------------------------------------------
# The keep-out's M1 to M7 obstructions stop the lower straps, and only M8 and
# M9 cross it.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays break the via spacing rule: spread the cuts.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays break the GDS wire check: spread the cuts.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Macro grids
# -----------------------------------------------------------------------------
# Supply pins are horizontal M4 bars: M5 straps cross them and join the M6
# straps above.
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells {fakeregfile_64x64 fakeregfile_32x46 fakeregfile_128x64} \
    -orient {R0 MY MX R180} -halo "$::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)"
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
