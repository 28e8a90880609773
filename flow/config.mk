# =============================================================================
# config.mk: OpenROAD-flow-scripts settings of vienne_ere
# =============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export HOOKS_DIR = $(PROJECT_DIR)/flow

export PLATFORM    = asap7
export DESIGN_NAME = vienne_ere

# -----------------------------------------------------------------------------
# Sources, macros and constraints
# -----------------------------------------------------------------------------
export VERILOG_FILES = $(PROJECT_DIR)/rtl/ere_pkg.sv \
                       $(filter-out %/ere_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))

MACROS                  = fakeregfile_64x64 fakeregfile_32x46 fakeregfile_128x64
export ADDITIONAL_LEFS  = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS  = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY  = fake.*

# The flow reads a canonical copy of the SDC, so the sourced files are found
# through CONSTRAINTS_DIR, and the hooks that source it again use FLOW_SDC.
export SDC_FILE         = $(PROJECT_DIR)/constraints/flow.sdc
export FLOW_SDC         = $(SDC_FILE)
export CONSTRAINTS_DIR  = $(PROJECT_DIR)/constraints

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The slow corner sets the mapping. Arithmetic is left to the flow's ABC pass
# with its delay target, without the stock adder map or synth's own ABC pass,
# and SLVT cells are offered alongside LVT and RVT.
export SYNTH_HDL_FRONTEND     = slang
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 909
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ASAP7_USE_VT           = LVT RVT SLVT

# Flat synthesis numbers the mapped gates. flow/lane_names.py then names each
# one after its unit and, in the context unit, its lane. Hierarchical
# synthesis would keep the names but costs 7% of cell area here.

# -----------------------------------------------------------------------------
# Timing corners
# -----------------------------------------------------------------------------
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN = 0

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# DIE_AREA and CORE_AREA come from the synthesized area (flow/outline.tcl)
# until the outline is frozen.
# Taps and end caps take about 0.7% of the core at the 25 um tap distance,
# so the outline leaves room for them.
export UTILIZATION_TARGET  = 53
export TAP_SHARE_PCT       = 0.7
export OUTLINE_ASPECT      = 1.25
export CORE_MARGIN_UM      = 1.08
export KEEPOUT_WIDTH       = 20
export KEEPOUT_HEIGHT      = 24
export MACRO_HALO          = 1.08
export MACRO_CHANNEL       = 16.2
export MIN_ROW_WIDTH       = 14
export ARRAY_PLAN         ?= C
export ARRAY_STREET       ?= 4.05
export REGION_DENSITY     ?= 0.4

export POST_FLOORPLAN_TCL  = $(HOOKS_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(HOOKS_DIR)/macro_place.tcl
export TAPCELL_TCL         = $(HOOKS_DIR)/tapcell.tcl
export PDN_TCL             = $(HOOKS_DIR)/pdn.tcl
export POST_PDN_TCL        = $(HOOKS_DIR)/supply_check.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export IO_PLACER_H                   = M4 M6
export IO_PLACER_V                   = M5 M7
export PRE_IO_PLACEMENT_TCL          = $(HOOKS_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOKS_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL               = $(HOOKS_DIR)/post_resize.tcl

# The detailed placer's improvement pass moves lane cells out of their
# regions and then fails its own check (DPL-0008), so it is left out.
export ENABLE_DPO                    = 0
export POST_DETAIL_PLACE_TCL         = $(HOOKS_DIR)/place_check.tcl
export SCAN_CHAINS                   = 16
export SCAN_BALANCE_PCT              = 5

# Spare islands (flow/spares.tcl): one for each cluster of at most 500
# cells of the write stage, context unit, completion queue and register
# block, one for each cluster of at most 4,000 cells elsewhere, and more
# until every row lies within 25 um of one. The 5 um left of the 30 um
# reach covers the sampling of the rows and the island's own length.
export SPARE_DENSE_CELLS             = 500
export SPARE_CELLS                   = 4000
export SPARE_SPAN                    = 120
export SPARE_PLAN_REACH              = 25

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk
