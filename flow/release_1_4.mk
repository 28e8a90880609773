# =============================================================================
# release_1_4.mk: release 1.4 repairs in metal on release 1.3
# =============================================================================

# Release 1.3 (the base with the ERROR_SEEN ECO) stays as released. The
# repairs' RTL and bench changes are one patch on release 1.3's patched copy,
# applied to a copy of the sources under build/, which
# signoff/vienne_ere_release_1_4.toml judges. The ECO is a flow variant in
# the route work folder that starts from release 1.3's final database and
# takes spare cells only, by the plan eco/release_1_4_plan.tcl; the same plan
# applied to release 1.3's patched synthesis netlist gives the netlist that
# equiv compares it with.
R14_COPY    := $(FLOW_PROJECT)/build/release_1_4
R14_PATCH   := $(FLOW_PROJECT)/eco/release_1_4.patch
R14_PLAN    := $(FLOW_PROJECT)/eco/release_1_4_plan.tcl
R14_NETLIST := $(FLOW_WORK)/results/asap7/vienne_ere/release_1_4/1_2_patched.v
R14_RESULTS := $(ROUTE_WORK)/results/asap7/vienne_ere/release_1_4
R14_LOGS    := $(ROUTE_WORK)/logs/asap7/vienne_ere/release_1_4
R14_REPORTS := $(ROUTE_WORK)/reports/asap7/vienne_ere/release_1_4

R14_COPY_HASH := $(shell echo $(call flow_hash,$(R14_PATCH) $(ERROR_SEEN_PATCH) $(ERROR_SEEN_SOURCES) \
                   $(FLOW_PROJECT)/scripts/design_copy.py) | sha256sum | cut -c1-16)

R14_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ROUTE_WORK) FLOW_VARIANT=release_1_4 \
           NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'
R14_RUN  = $(R14_ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/release_1_4.tcl ECO_PLAN=$(R14_PLAN)

R14_HASH := $(shell echo $(ERROR_SEEN_HASH) $(call flow_hash,$(R14_PLAN) $(addprefix $(FLOW_PROJECT)/flow/,release_1_4.tcl \
              spare_procs.tcl release_1_4.mk spare_stage.mk)) | sha256sum | cut -c1-16)

.PHONY: release-1-4-copy release-1-4-netlist eco-release-1-4 eco-release-1-4-holds

# -----------------------------------------------------------------------------
# Patched copy of the sources
# -----------------------------------------------------------------------------
release-1-4-copy: $(R14_COPY)/copy-$(R14_COPY_HASH)

$(R14_COPY)/copy-$(R14_COPY_HASH):
	rm -rf $(R14_COPY)
	mkdir -p $(R14_COPY)
	cp -r $(FLOW_PROJECT)/rtl $(FLOW_PROJECT)/tb $(FLOW_PROJECT)/sim $(FLOW_PROJECT)/design.json $(R14_COPY)/
	patch -p1 --forward --no-backup-if-mismatch -d $(R14_COPY) < $(ERROR_SEEN_PATCH)
	patch -p1 --forward --no-backup-if-mismatch -d $(R14_COPY) < $(R14_PATCH)
	python3 $(FLOW_PROJECT)/scripts/design_copy.py --copy $(R14_COPY)
	touch $@

# -----------------------------------------------------------------------------
# Patched synthesis netlist
# -----------------------------------------------------------------------------
# Release 1.3's patched synthesis netlist with the plan's gates and flops
# added and its moved pins rewired, which is files.synth of the ECO's
# sign-off.
R14_NETLIST_HASH := $(shell echo $(ERROR_SEEN_NETLIST_HASH) $(call flow_hash,$(R14_PLAN) \
                      $(addprefix $(FLOW_PROJECT)/,scripts/eco_netlist.py flow/spares.tcl)) | sha256sum | cut -c1-16)

release-1-4-netlist: $(FLOW_STAMPS)/release-1-4-netlist-$(R14_NETLIST_HASH)

$(FLOW_STAMPS)/release-1-4-netlist-$(R14_NETLIST_HASH): $(FLOW_STAMPS)/error-seen-netlist-$(ERROR_SEEN_NETLIST_HASH)
	rm -f $(FLOW_STAMPS)/release-1-4-netlist-*
	python3 $(FLOW_PROJECT)/scripts/eco_netlist.py --synth $(ERROR_SEEN_NETLIST) --plan $(R14_PLAN) \
	  --spares $(FLOW_PROJECT)/flow/spares.tcl --out $(R14_NETLIST) --live $(dir $(R14_NETLIST))live.tcl
	python3 $(FLOW_PROJECT)/scripts/release_1_4_nets.py --netlist $(ERROR_SEEN_NETLIST) --eco $(dir $(R14_NETLIST))live.tcl
	touch $@

# -----------------------------------------------------------------------------
# ECO stage on release 1.3's final database
# -----------------------------------------------------------------------------
# As the ERROR_SEEN ECO's stage (flow/error_seen.mk), from that ECO's final
# views. spare_used_all.txt lists the spares that either ECO took.
eco-release-1-4: $(ROUTE_STAMPS)/release-1-4-$(R14_HASH)

$(ROUTE_STAMPS)/release-1-4-$(R14_HASH): $(ROUTE_STAMPS)/error-seen-$(ERROR_SEEN_HASH)
	rm -f $(ROUTE_STAMPS)/release-1-4-*
	rm -rf $(R14_RESULTS) $(R14_LOGS) $(R14_REPORTS)
	mkdir -p $(R14_RESULTS) $(R14_LOGS)
	cp $(ERROR_SEEN_RESULTS)/6_final.odb $(R14_RESULTS)/5_eco_base.odb
	cp $(ERROR_SEEN_RESULTS)/6_final.sdc $(R14_RESULTS)/5_eco_base.sdc
	cp $(ERROR_SEEN_RESULTS)/6_final.spef $(R14_RESULTS)/5_eco_base.spef
	$(MAKE) --no-print-directory eco-release-1-4-holds R14_HOLD_DB=5_eco_base
	$(call spare_stage_route,RELEASE 1.4 ECO,$(R14_RESULTS),$(R14_LOGS),$(R14_RUN),$(R14_ORFS),release_1_4)
	$(MAKE) --no-print-directory eco-release-1-4-holds R14_HOLD_DB=6_final
	cat $(ERROR_SEEN_RESULTS)/spare_used.txt > $(R14_RESULTS)/spare_used_all.txt
	grep -v "^#" $(R14_RESULTS)/spare_used.txt >> $(R14_RESULTS)/spare_used_all.txt
	touch $@

# Every endpoint under +10 ps of hold, in each sign-off mode and in the
# flow's own constraints, before the edit and after it.
R14_MODES   := func bist shift flow
R14_HOLD_DB ?= 6_final

eco-release-1-4-holds:
	for mode in $(R14_MODES); do \
	  $(R14_RUN) ECO_STEP=holds ECO_DB=$(R14_HOLD_DB) ECO_MODE=$$mode \
	    RUN_LOG_NAME_STEM=6_eco_holds_$${mode}_$(R14_HOLD_DB) > /dev/null || exit 1; \
	  grep -q "^RELEASE 1.4 ECO holds done" $(R14_LOGS)/6_eco_holds_$${mode}_$(R14_HOLD_DB).log || exit 1; \
	  grep -h "^RELEASE 1.4 ECO hold" $(R14_LOGS)/6_eco_holds_$${mode}_$(R14_HOLD_DB).log; \
	done
