# =============================================================================
# flow.mk: synthesis, floorplan and placement through OpenROAD-flow-scripts
# =============================================================================

FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK    ?= $(FLOW_PROJECT)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/vienne_ere/base
FLOW_LOGS    := $(FLOW_WORK)/logs/asap7/vienne_ere/base
FLOW_STAMPS  := $(FLOW_WORK)/stamps
FLOW_CONFIG  := $(FLOW_PROJECT)/flow/config.mk

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
FLOW_CORES    := 7

# The package comes first, then every other source in rtl/.
RTL_FILES ?= $(FLOW_PROJECT)/rtl/ere_pkg.sv \
             $(filter-out %/ere_pkg.sv,$(sort $(wildcard $(FLOW_PROJECT)/rtl/*.sv)))

# Each call of the flow's makefile runs its goals in order (-j1), also under
# 'make -j signoff', whose jobs would otherwise start them side by side.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base \
       NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' VERILOG_FILES='$(RTL_FILES)'

OUTLINE = DIE_AREA="$$(sed -n 's/^die //p' $(FLOW_WORK)/outline.txt)" \
          CORE_AREA="$$(sed -n 's/^core //p' $(FLOW_WORK)/outline.txt)"

# -----------------------------------------------------------------------------
# Content hashes of each stage's inputs
# -----------------------------------------------------------------------------
flow_hash = $(shell cat $(1) | sha256sum | cut -c1-16)

SYNTH_INPUTS     := $(RTL_FILES) $(FLOW_CONFIG) $(FLOW_PROJECT)/flow/lane_names.py \
                    $(addprefix $(FLOW_PROJECT)/constraints/,flow.sdc common.tcl interfaces.tcl)
FLOORPLAN_INPUTS := $(addprefix $(FLOW_PROJECT)/flow/,outline.tcl floorplan.tcl scan_replace.tcl regions.tcl \
                      macro_place.tcl tapcell.tcl pdn.tcl supply_check.tcl)
PLACE_INPUTS     := $(addprefix $(FLOW_PROJECT)/flow/,pins.tcl scan_stitch.tcl spares.tcl clusters.tcl place_check.tcl post_resize.tcl)
MODES_INPUTS     := $(FLOW_PROJECT)/flow/mode_check.tcl $(wildcard $(FLOW_PROJECT)/constraints/*)

SYNTH_HASH     := $(shell echo '$(FLOW_DONT_USE)' $(call flow_hash,$(SYNTH_INPUTS)) | sha256sum | cut -c1-16)
FLOORPLAN_HASH := $(shell echo $(SYNTH_HASH) $(call flow_hash,$(FLOORPLAN_INPUTS)) | sha256sum | cut -c1-16)
PLACE_HASH     := $(shell echo $(FLOORPLAN_HASH) $(call flow_hash,$(PLACE_INPUTS)) | sha256sum | cut -c1-16)
MODES_HASH     := $(shell echo $(PLACE_HASH) $(call flow_hash,$(MODES_INPUTS)) | sha256sum | cut -c1-16)

FLOW_TIME = echo "$(1) $$(( $$(date +%s) - $$start )) s" >> $(FLOW_WORK)/times.txt

.PHONY: flow-synth flow-floorplan flow-place flow-modes flow-check flow-check-bad flow-clean

flow-synth: $(FLOW_STAMPS)/synth-$(SYNTH_HASH)
flow-floorplan: $(FLOW_STAMPS)/floorplan-$(FLOORPLAN_HASH)
flow-place: $(FLOW_STAMPS)/place-$(PLACE_HASH) flow-modes flow-check

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
$(FLOW_STAMPS)/synth-$(SYNTH_HASH):
	mkdir -p $(FLOW_STAMPS)
	rm -f $(FLOW_STAMPS)/synth-* $(FLOW_STAMPS)/floorplan-* $(FLOW_STAMPS)/place-*
	start=$$(date +%s); \
	$(ORFS) clean_synth && \
	$(ORFS) do-yosys-canonicalize do-yosys && \
	python3 $(FLOW_PROJECT)/flow/lane_names.py $(FLOW_RESULTS)/1_2_yosys.v \
	  $(FLOW_HOME)/platforms/asap7/lib/NLDM > $(FLOW_LOGS)/1_3_lane_names.log && \
	cat $(FLOW_LOGS)/1_3_lane_names.log && \
	$(ORFS) -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc do-1_synth && \
	$(call FLOW_TIME,synth)
	grep -A3 "Chip area" $(FLOW_WORK)/reports/asap7/vienne_ere/base/synth_stat.txt | head -4
	touch $@

$(FLOW_STAMPS)/floorplan-$(FLOORPLAN_HASH): $(FLOW_STAMPS)/synth-$(SYNTH_HASH)
	rm -f $(FLOW_STAMPS)/floorplan-* $(FLOW_STAMPS)/place-*
	start=$$(date +%s); \
	$(ORFS) clean_floorplan && \
	$(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/outline.tcl RUN_LOG_NAME_STEM=2_0_outline && \
	cat $(FLOW_WORK)/outline.txt && \
	$(ORFS) do-floorplan $(OUTLINE) && \
	$(call FLOW_TIME,floorplan)
	touch $@

$(FLOW_STAMPS)/place-$(PLACE_HASH): $(FLOW_STAMPS)/floorplan-$(FLOORPLAN_HASH)
	rm -f $(FLOW_STAMPS)/place-* $(FLOW_STAMPS)/modes-*
	start=$$(date +%s); \
	$(ORFS) clean_place && \
	$(ORFS) do-place && \
	$(call FLOW_TIME,place)
	touch $@

# -----------------------------------------------------------------------------
# Checks on the placed database
# -----------------------------------------------------------------------------
# Each sign-off mode's SDC is read alone on the placed database. A warning
# while it is read (a name that matches nothing) or a check_setup finding (an
# unconstrained endpoint) fails the target.
FLOW_MODES = func bist shift

$(FLOW_STAMPS)/modes-$(MODES_HASH): $(FLOW_STAMPS)/place-$(PLACE_HASH)
	for mode in $(FLOW_MODES); do \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/mode_check.tcl RUN_LOG_NAME_STEM=3_mode_$$mode \
	    CHECK_MODE=$$mode > /dev/null || exit 1; \
	  if sed -n '/^MODE_CHECK .* read_sdc$$/,/^MODE_CHECK .* sdc done$$/p' $(FLOW_LOGS)/3_mode_$$mode.log | grep -E -i "warning|error"; then \
	    echo "$$mode: the SDC does not read clean"; exit 1; \
	  fi; \
	  grep "^MODE_CHECK .* WNS" $(FLOW_LOGS)/3_mode_$$mode.log; \
	done
	touch $@

flow-modes: $(FLOW_STAMPS)/modes-$(MODES_HASH)

# The placed database by default; make signoff passes the final one.
FLOW_CHECK_DB   ?= $(FLOW_RESULTS)/3_place.odb
FLOW_CHECK_STEM ?= 3_check_floorplan

flow-check: $(FLOW_STAMPS)/place-$(PLACE_HASH)
	$(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=$(FLOW_CHECK_STEM) \
	  CHECK_DB=$(FLOW_CHECK_DB) CHECK_START_DB=$(FLOW_RESULTS)/2_floorplan.odb > /dev/null; \
	status=$$?; grep -E "^(PASS|FAIL)" $(FLOW_LOGS)/$(FLOW_CHECK_STEM).log; exit $$status

# The bad case must fail, and fail for the reasons it was built with.
FLOW_BAD_CASE = $(FLOW_PROJECT)/tests/cases/floorplan_bad

flow-check-bad:
	mkdir -p $(FLOW_WORK)/check_bad
	cd $(FLOW_WORK)/check_bad && set -a && . $(FLOW_BAD_CASE)/settings.env && set +a && \
	  CHECK_DB=$(FLOW_BAD_CASE)/placed.def CHECK_START_DB=$(FLOW_BAD_CASE)/placed.def \
	  openroad -no_init -exit $(FLOW_PROJECT)/scripts/check_floorplan.tcl > check.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)" check.log; \
	  grep -o "^FAIL [a-z_]*" check.log | sort -u > failed.txt; \
	  test $$status -ne 0 && diff failed.txt $(FLOW_BAD_CASE)/expected.txt && \
	  echo "check_floorplan rejects the bad case as expected"

flow-clean:
	rm -rf $(FLOW_WORK)
