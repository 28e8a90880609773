# =============================================================================
# error_seen.mk: ERROR_SEEN register in metal on the released base
# =============================================================================

# The base's RTL, bench and flow stay as released. The register's RTL,
# model and bench changes are one patch, applied to a copy of the sources
# under build/, which signoff/vienne_ere_error_seen.toml judges. The ECO
# itself is a flow variant in the route work folder that starts from the
# base's final database and takes spare cells only, by the plan
# eco/error_seen_plan.tcl; the same plan applied to the base's synthesis
# netlist gives the patched synthesis netlist that equiv compares it with.
ERROR_SEEN_COPY    := $(FLOW_PROJECT)/build/error_seen
ERROR_SEEN_PATCH   := $(FLOW_PROJECT)/eco/error_seen.patch
ERROR_SEEN_SOURCES := $(sort $(wildcard $(FLOW_PROJECT)/rtl/*.sv $(FLOW_PROJECT)/tb/*.sv $(FLOW_PROJECT)/sim/models/*.v)) \
                      $(FLOW_PROJECT)/design.json

ERROR_SEEN_COPY_HASH  := $(shell echo $(call flow_hash,$(ERROR_SEEN_PATCH) $(ERROR_SEEN_SOURCES) \
                           $(FLOW_PROJECT)/scripts/design_copy.py) | sha256sum | cut -c1-16)
ERROR_SEEN_PLAN    := $(FLOW_PROJECT)/eco/error_seen_plan.tcl
ERROR_SEEN_NETLIST := $(FLOW_WORK)/results/asap7/vienne_ere/error_seen/1_2_patched.v
ERROR_SEEN_RESULTS := $(ROUTE_WORK)/results/asap7/vienne_ere/error_seen
ERROR_SEEN_LOGS    := $(ROUTE_WORK)/logs/asap7/vienne_ere/error_seen
ERROR_SEEN_REPORTS := $(ROUTE_WORK)/reports/asap7/vienne_ere/error_seen

ERROR_SEEN_ORFS       = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
                        DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ROUTE_WORK) FLOW_VARIANT=error_seen \
                        NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'
ERROR_SEEN_RUN        = $(ERROR_SEEN_ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/error_seen.tcl ECO_PLAN=$(ERROR_SEEN_PLAN)

ERROR_SEEN_HASH := $(shell echo $(FINAL_HASH) $(call flow_hash,$(ERROR_SEEN_PLAN) $(addprefix $(FLOW_PROJECT)/flow/,error_seen.tcl \
                     spare_procs.tcl error_seen.mk spare_stage.mk)) | sha256sum | cut -c1-16)

.PHONY: error-seen-copy error-seen-netlist eco-error-seen eco-error-seen-holds eco-error-seen-signoff \
        eco-error-seen-checks reset-sim-error-seen reset-sim-error-seen-bad

# -----------------------------------------------------------------------------
# Patched copy of the sources
# -----------------------------------------------------------------------------
error-seen-copy: $(ERROR_SEEN_COPY)/copy-$(ERROR_SEEN_COPY_HASH)

$(ERROR_SEEN_COPY)/copy-$(ERROR_SEEN_COPY_HASH):
	rm -rf $(ERROR_SEEN_COPY)
	mkdir -p $(ERROR_SEEN_COPY)
	cp -r $(FLOW_PROJECT)/rtl $(FLOW_PROJECT)/tb $(FLOW_PROJECT)/sim $(FLOW_PROJECT)/design.json $(ERROR_SEEN_COPY)/
	patch -p1 --forward --no-backup-if-mismatch -d $(ERROR_SEEN_COPY) < $(ERROR_SEEN_PATCH)
	python3 $(FLOW_PROJECT)/scripts/design_copy.py --copy $(ERROR_SEEN_COPY)
	touch $@

# -----------------------------------------------------------------------------
# Patched synthesis netlist
# -----------------------------------------------------------------------------
# The base's synthesis netlist with the plan's gates and flops added and its
# moved pins rewired (scripts/eco_netlist.py), which is files.synth of the
# ECO's sign-off. The functions of its live nets are checked as in the
# base's final netlist (scripts/eco_nets.py).
ERROR_SEEN_NETLIST_HASH := $(shell echo $(SYNTH_HASH) $(call flow_hash,$(ERROR_SEEN_PLAN) \
                             $(addprefix $(FLOW_PROJECT)/,scripts/eco_netlist.py flow/spares.tcl)) | sha256sum | cut -c1-16)

error-seen-netlist: $(FLOW_STAMPS)/error-seen-netlist-$(ERROR_SEEN_NETLIST_HASH)

$(FLOW_STAMPS)/error-seen-netlist-$(ERROR_SEEN_NETLIST_HASH): $(FLOW_STAMPS)/synth-$(SYNTH_HASH)
	rm -f $(FLOW_STAMPS)/error-seen-netlist-*
	python3 $(FLOW_PROJECT)/scripts/eco_netlist.py --synth $(FLOW_RESULTS)/1_2_yosys.v --plan $(ERROR_SEEN_PLAN) \
	  --spares $(FLOW_PROJECT)/flow/spares.tcl --out $(ERROR_SEEN_NETLIST) --live $(dir $(ERROR_SEEN_NETLIST))live.tcl
	python3 $(FLOW_PROJECT)/scripts/eco_nets.py --netlist $(FLOW_RESULTS)/1_2_yosys.v --eco $(dir $(ERROR_SEEN_NETLIST))live.tcl
	touch $@

# The synthesis sources of the plan's live nets that placement's buffers
# drive, for the plan's synth_live table.
.PHONY: eco-sources

eco-sources: flow-place
	BUFFER_PLAN=$(ERROR_SEEN_PLAN) BUFFER_DB=$(FLOW_RESULTS)/3_place.odb \
	  openroad -exit -no_init $(FLOW_PROJECT)/scripts/buffer_source.tcl > $(FLOW_LOGS)/eco_sources.log 2>&1 || \
	  { tail -5 $(FLOW_LOGS)/eco_sources.log; exit 1; }
	grep "^SOURCE" $(FLOW_LOGS)/eco_sources.log

# -----------------------------------------------------------------------------
# ECO stage on the base's final database
# -----------------------------------------------------------------------------
# The holds step lists the base's hold endpoints in each mode first, for the
# edit step's hold repair; the stage's steps are flow/spare_stage.mk's. The
# trial's stage comes first (order-only), since two detailed routes do not
# fit in memory together.
eco-error-seen: $(ROUTE_STAMPS)/error-seen-$(ERROR_SEEN_HASH)

$(ROUTE_STAMPS)/error-seen-$(ERROR_SEEN_HASH): $(ROUTE_STAMPS)/final-$(FINAL_HASH) \
    | $(ROUTE_STAMPS)/spare-eco-$(SPARE_ECO_HASH)
	rm -f $(ROUTE_STAMPS)/error-seen-*
	$(call spare_stage_start,$(ERROR_SEEN_RESULTS),$(ERROR_SEEN_LOGS),$(ERROR_SEEN_REPORTS))
	$(MAKE) --no-print-directory eco-error-seen-holds ERROR_SEEN_HOLD_DB=5_eco_base
	$(call spare_stage_route,ERROR SEEN ECO,$(ERROR_SEEN_RESULTS),$(ERROR_SEEN_LOGS),$(ERROR_SEEN_RUN),$(ERROR_SEEN_ORFS),error_seen)
	$(MAKE) --no-print-directory eco-error-seen-holds ERROR_SEEN_HOLD_DB=6_final
	touch $@

# Every endpoint under +10 ps of hold, in each sign-off mode and in the
# flow's own constraints, on the base before the edit and on the ECO after
# it, each in a session of its own.
ERROR_SEEN_MODES   := func bist shift flow
ERROR_SEEN_HOLD_DB ?= 6_final

eco-error-seen-holds:
	for mode in $(ERROR_SEEN_MODES); do \
	  $(ERROR_SEEN_RUN) ECO_STEP=holds ECO_DB=$(ERROR_SEEN_HOLD_DB) ECO_MODE=$$mode \
	    RUN_LOG_NAME_STEM=6_eco_holds_$${mode}_$(ERROR_SEEN_HOLD_DB) > /dev/null || exit 1; \
	  grep -q "^ERROR SEEN ECO holds done" $(ERROR_SEEN_LOGS)/6_eco_holds_$${mode}_$(ERROR_SEEN_HOLD_DB).log || exit 1; \
	  grep -h "^ERROR SEEN ECO hold" $(ERROR_SEEN_LOGS)/6_eco_holds_$${mode}_$(ERROR_SEEN_HOLD_DB).log; \
	done

# -----------------------------------------------------------------------------
# Sign-off and own checks of the ECO
# -----------------------------------------------------------------------------
eco-error-seen-signoff: eco-error-seen error-seen-netlist error-seen-copy
	signoff run signoff/vienne_ere_error_seen.toml --out build/signoff/vienne_ere_error_seen

eco-error-seen-checks: eco-error-seen error-seen-copy
	status=0; \
	$(MAKE) --no-print-directory flow-check FLOW_CHECK_DB=$(ERROR_SEEN_RESULTS)/6_final.odb \
	  FLOW_CHECK_STEM=6_check_floorplan_error_seen || status=1; \
	$(MAKE) --no-print-directory reset-sim-error-seen || status=1; \
	$(MAKE) --no-print-directory reset-sim-error-seen-bad || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(ERROR_SEEN_RESULTS)/6_final.odb SCAN_OUT=scan_shift_error_seen || status=1; \
	$(MAKE) --no-print-directory spare-check SPARE_DB=$(ERROR_SEEN_RESULTS)/6_final.odb \
	  SPARE_USED=$(ERROR_SEEN_RESULTS)/spare_used.txt SPARE_STEM=6_spare_check_error_seen || status=1; \
	$(MAKE) --no-print-directory bist-netlist BIST_NETLIST=$(ERROR_SEEN_RESULTS)/6_final.v BIST_OUT=error_seen || status=1; \
	exit $$status

# The reset simulation of the patched RTL, and its failure case with a flag
# left without reset.
reset-sim-error-seen: error-seen-copy
	$(DFT_RESET) --design build/error_seen/design.json --out $(DFT_WORK)/reset_sim_error_seen

reset-sim-error-seen-bad: error-seen-copy
	mkdir -p $(DFT_WORK)
	$(DFT_RESET) --design build/error_seen/design.json --edits $(DFT_CASES)/reset_sim_error_seen_bad/edits.txt \
	  --out $(DFT_WORK)/reset_sim_error_seen_bad > $(DFT_WORK)/reset_sim_error_seen_bad.log 2>&1; \
	status=$$?; grep -E "^(edit|FAIL)" $(DFT_WORK)/reset_sim_error_seen_bad.log; \
	grep -o -E "^FAIL \S+ \S+ \S+ \S+" $(DFT_WORK)/reset_sim_error_seen_bad.log | sed 's/:$$//' | LC_ALL=C sort -u \
	  > $(DFT_WORK)/reset_sim_error_seen_bad.failed; \
	test $$status -ne 0 && test -s $(DFT_CASES)/reset_sim_error_seen_bad/expected.txt && test -z "$$(LC_ALL=C comm -13 $(DFT_WORK)/reset_sim_error_seen_bad.failed \
	  $(DFT_CASES)/reset_sim_error_seen_bad/expected.txt)" && \
	echo "reset_sim rejects the patched RTL with a flag left without reset as expected"

# -----------------------------------------------------------------------------
# Functions of the live nets
# -----------------------------------------------------------------------------
# Each base net that the ECO reads is checked by its function in the base's
# final netlist. ERROR_SEEN_NETS_OUT= writes the specification's table too.
ERROR_SEEN_NETS_OUT ?=
ERROR_SEEN_NETS_RUN ?=
ERROR_SEEN_NETS      = python3 $(FLOW_PROJECT)/scripts/eco_nets.py --netlist $(ROUTE_RESULTS)/6_final.v

.PHONY: eco-nets eco-nets-bad

eco-nets: $(ROUTE_STAMPS)/final-$(FINAL_HASH)
	$(ERROR_SEEN_NETS) --eco $(ERROR_SEEN_PLAN) \
	  $(if $(ERROR_SEEN_NETS_OUT),--out $(ERROR_SEEN_NETS_OUT)) $(if $(ERROR_SEEN_NETS_RUN),--run $(ERROR_SEEN_NETS_RUN))

eco-nets-bad: $(ROUTE_STAMPS)/final-$(FINAL_HASH)
	mkdir -p $(FLOW_PROJECT)/build/eco_nets
	$(ERROR_SEEN_NETS) --eco $(DFT_CASES)/eco_nets_bad/live.tcl > $(FLOW_PROJECT)/build/eco_nets/bad.log 2>&1; \
	status=$$?; grep "^FAIL" $(FLOW_PROJECT)/build/eco_nets/bad.log; \
	grep -o -E "^FAIL [a-z0-9_]+" $(FLOW_PROJECT)/build/eco_nets/bad.log | LC_ALL=C sort -u > $(FLOW_PROJECT)/build/eco_nets/bad.failed; \
	test $$status -ne 0 && diff $(FLOW_PROJECT)/build/eco_nets/bad.failed $(DFT_CASES)/eco_nets_bad/expected.txt && \
	echo "eco_nets rejects the bad table as expected"

# The specification's spare map, from the ECO's tables and logs.
ERROR_SEEN_MAP_RUN ?=

.PHONY: eco-map

eco-map:
	python3 $(FLOW_PROJECT)/scripts/eco_map.py --eco $(ERROR_SEEN_PLAN) \
	  --edit-log $(ERROR_SEEN_LOGS)/5_eco_edit.log --report-log $(ERROR_SEEN_LOGS)/6_eco_report.log \
	  --out $(FLOW_PROJECT)/doc/generated/error_seen_map.rst $(if $(ERROR_SEEN_MAP_RUN),--run $(ERROR_SEEN_MAP_RUN))
