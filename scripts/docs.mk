# =============================================================================
# docs.mk: tables that the documents take from the layout
# =============================================================================

DOCS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# The final database as it stands; nothing is rebuilt. PIN_TABLE_RUN names
# the run that wrote it, for the table's opening sentence.
PIN_TABLE_DB  ?= $(DOCS_PROJECT)/build/route/results/asap7/vienne_ere/base/6_final.odb
PIN_TABLE_RUN ?=

.PHONY: pin-table

pin-table:
	PIN_TABLE_DB=$(PIN_TABLE_DB) PIN_TABLE_RUN=$(PIN_TABLE_RUN) \
	  PIN_TABLE_OUT=$(DOCS_PROJECT)/doc/generated/pins.rst \
	  openroad -no_init -threads 2 -exit $(DOCS_PROJECT)/scripts/pin_table.tcl

# =============================================================================
# Analyses that the run records quote
# =============================================================================
# ir-levels: drop by macro group, cell and level on a placed database, after
# the grid estimate of flow/ir_estimate.tcl (run record power_grid).
# macro-slack: setup slack into and out of every macro at SS on a routed
# database with the sign-off's extracted parasitics (run record eco).
IR_LEVELS_DB     ?= $(DOCS_PROJECT)/build/route/results/asap7/vienne_ere/base/3_place.odb
MACRO_SLACK_DB   ?= $(DOCS_PROJECT)/build/route/results/asap7/vienne_ere/base/6_final.odb
MACRO_SLACK_SPEF ?= $(DOCS_PROJECT)/build/signoff/vienne_ere/parasitics/SS.spef
ANALYSIS_WORK    := $(DOCS_PROJECT)/build/analysis

.PHONY: ir-levels macro-slack

ir-levels:
	mkdir -p $(ANALYSIS_WORK)/ir_levels
	cd $(ANALYSIS_WORK)/ir_levels && PLACED_ODB=$(IR_LEVELS_DB) \
	  openroad -no_init -threads 2 -exit $(DOCS_PROJECT)/scripts/ir_levels.tcl > ir_levels.log 2>&1; \
	status=$$?; grep -E "^(IR_ESTIMATE macros|IR_LEVELS)" $(ANALYSIS_WORK)/ir_levels/ir_levels.log; \
	test $$status -eq 0 && grep -q "^IR_LEVELS done" $(ANALYSIS_WORK)/ir_levels/ir_levels.log

macro-slack:
	mkdir -p $(ANALYSIS_WORK)
	SLACK_ODB=$(MACRO_SLACK_DB) SLACK_SPEF=$(MACRO_SLACK_SPEF) \
	  openroad -no_init -threads 2 -exit $(DOCS_PROJECT)/scripts/macro_slack.tcl > $(ANALYSIS_WORK)/macro_slack.log 2>&1; \
	status=$$?; grep "^MACRO_SLACK" $(ANALYSIS_WORK)/macro_slack.log; \
	test $$status -eq 0 && grep -q -E "^MACRO_SLACK [0-9]+ macros" $(ANALYSIS_WORK)/macro_slack.log

# -----------------------------------------------------------------------------
# Clock tree report of a final database
# -----------------------------------------------------------------------------
# CLOCK_REPORT_SIGNOFF is a sign-off output folder of the same database: its
# per-corner SPEF and its workload activity are read from there. With
# CLOCK_REPORT_PARASITICS=global_routing a globally routed database is read
# with the global router's estimate instead, and its clock power is reported
# only for a CLOCK_REPORT_ACTIVITY given by hand.
CLOCK_REPORT_DB          ?= $(PIN_TABLE_DB)
CLOCK_REPORT_SIGNOFF     ?= $(DOCS_PROJECT)/build/signoff/vienne_ere
CLOCK_REPORT_NAME        ?= final
CLOCK_REPORT_SDC         ?= $(DOCS_PROJECT)/constraints/func.sdc
CLOCK_REPORT_PARASITICS  ?= spef
CLOCK_REPORT_OUT         := $(DOCS_PROJECT)/build/clock_report

ifeq ($(CLOCK_REPORT_PARASITICS),spef)
CLOCK_REPORT_ACTIVITY    ?= $(abspath $(CLOCK_REPORT_SIGNOFF))/activity/activity.tcl
clock_report_spef = $(foreach corner,SS FF TT,\
    CLOCK_REPORT_SPEF_$(corner)=$(abspath $(CLOCK_REPORT_SIGNOFF))/parasitics/$(corner).spef)
else
CLOCK_REPORT_ACTIVITY    ?=
clock_report_spef =
endif

CLOCK_REPORT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
clock_report_libs = $(foreach vt,RVT LVT SLVT,\
    $(CLOCK_REPORT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(CLOCK_REPORT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(CLOCK_REPORT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(CLOCK_REPORT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(CLOCK_REPORT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
    $(foreach macro,fakeregfile_64x64 fakeregfile_32x46 fakeregfile_128x64,$(CLOCK_REPORT_LIB_DIR)/$(macro).lib)

.PHONY: clock-report

clock-report:
	mkdir -p $(CLOCK_REPORT_OUT)
	CLOCK_REPORT_DB=$(abspath $(CLOCK_REPORT_DB)) CLOCK_REPORT_SDC=$(abspath $(CLOCK_REPORT_SDC)) \
	  CLOCK_REPORT_PARASITICS=$(CLOCK_REPORT_PARASITICS) $(clock_report_spef) FLOW_HOME=$(FLOW_HOME) \
	  CLOCK_REPORT_ACTIVITY=$(if $(CLOCK_REPORT_ACTIVITY),$(abspath $(CLOCK_REPORT_ACTIVITY))) \
	  CLOCK_REPORT_LIBS_SS="$(strip $(call clock_report_libs,SS))" \
	  CLOCK_REPORT_LIBS_FF="$(strip $(call clock_report_libs,FF))" \
	  CLOCK_REPORT_LIBS_TT="$(strip $(call clock_report_libs,TT))" \
	  openroad -no_init -no_splash -threads 2 -exit $(DOCS_PROJECT)/scripts/clock_report.tcl \
	  > $(CLOCK_REPORT_OUT)/$(CLOCK_REPORT_NAME).log 2>&1 || \
	  { grep "CLOCK_REPORT ERROR\|^Error" $(CLOCK_REPORT_OUT)/$(CLOCK_REPORT_NAME).log; exit 1; }
	grep -q "^CLOCK_REPORT end" $(CLOCK_REPORT_OUT)/$(CLOCK_REPORT_NAME).log
	grep "^CLOCK_REPORT" $(CLOCK_REPORT_OUT)/$(CLOCK_REPORT_NAME).log > $(CLOCK_REPORT_OUT)/$(CLOCK_REPORT_NAME).txt
	@echo "clock report in $(CLOCK_REPORT_OUT)/$(CLOCK_REPORT_NAME).txt"

# -----------------------------------------------------------------------------
# Setup correlation of the global route and the extraction
# -----------------------------------------------------------------------------
# The routed session first (the router's database and its extraction from
# the post-route stage), then the global-route database timed again on the
# same paths with the flow's own estimate (run record correlation).
CORR_WORK  := $(DOCS_PROJECT)/build/correlation
CORR_PATHS ?= 20
CORR_ORFS   = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(DOCS_PROJECT)/flow/config.mk \
              WORK_HOME=$(DOCS_PROJECT)/build/route FLOW_VARIANT=base NUM_CORES=2 \
              run RUN_SCRIPT=$(DOCS_PROJECT)/scripts/correlation.tcl CORR_OUT=$(CORR_WORK) CORR_PATHS=$(CORR_PATHS)

.PHONY: correlation

correlation:
	mkdir -p $(CORR_WORK)
	$(CORR_ORFS) RUN_LOG_NAME_STEM=correlation_routed CORR_PASS=routed CORR_ROUTED_DB=5_2_drt.odb \
	  CORR_SPEF=5_2_eco_before.spef > $(CORR_WORK)/routed.log 2>&1 && \
	$(CORR_ORFS) RUN_LOG_NAME_STEM=correlation_estimate CORR_PASS=estimate CORR_GRT_DB=5_1_grt.odb \
	  > $(CORR_WORK)/estimate.log 2>&1 || { tail -5 $(CORR_WORK)/*.log; exit 1; }
	grep -q "^CORR routed done" $(CORR_WORK)/routed.log && grep -q "^CORR estimate done" $(CORR_WORK)/estimate.log
	grep -h "^CORR" $(CORR_WORK)/routed.log $(CORR_WORK)/estimate.log

# -----------------------------------------------------------------------------
# Layout picture
# -----------------------------------------------------------------------------
# The README's picture of a final database, with the spares that the ECOs
# took (PICTURE_USED, spare_used_all.txt of release 1.4) drawn apart from the
# free ones.
PICTURE_DB   ?= $(DOCS_PROJECT)/build/route/results/asap7/vienne_ere/release_1_4/6_final.odb
PICTURE_USED ?= $(dir $(PICTURE_DB))spare_used_all.txt
PICTURE_PNG  ?= $(DOCS_PROJECT)/build/picture/layout.png

.PHONY: picture

picture:
	mkdir -p $(DOCS_PROJECT)/build/picture
	ODB=$(PICTURE_DB) BOXES=$(DOCS_PROJECT)/build/picture/boxes.txt SPARE_USED=$(PICTURE_USED) \
	  openroad -exit -no_init $(DOCS_PROJECT)/scripts/layout_dump.tcl > $(DOCS_PROJECT)/build/picture/dump.log 2>&1 || \
	  { tail -5 $(DOCS_PROJECT)/build/picture/dump.log; exit 1; }
	$(PYTHON_EXE) -c "import sys; sys.argv = ['layout_picture']; \
	  boxes = '$(DOCS_PROJECT)/build/picture/boxes.txt'; png = '$(PICTURE_PNG)'; \
	  exec(open('$(DOCS_PROJECT)/scripts/layout_picture.py').read())"
	ls -l $(PICTURE_PNG)
