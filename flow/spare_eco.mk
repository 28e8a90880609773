# =============================================================================
# spare_eco.mk: metal-only ECO trial on a copy of the final database
# =============================================================================

# The trial is a flow variant of its own in the route work folder. It starts
# from the base's final database, routes the changed nets alone and builds
# its own final views, which signoff/vienne_ere_eco.toml signs off with the
# base's final database as its frozen start.
SPARE_ECO_RESULTS := $(ROUTE_WORK)/results/asap7/vienne_ere/spare_eco
SPARE_ECO_LOGS    := $(ROUTE_WORK)/logs/asap7/vienne_ere/spare_eco
SPARE_ECO_ORFS     = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
                     DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ROUTE_WORK) FLOW_VARIANT=spare_eco \
                     NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'
SPARE_ECO_RUN      = $(SPARE_ECO_ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/spare_eco.tcl

SPARE_ECO_HASH := $(shell echo $(FINAL_HASH) $(call flow_hash,$(addprefix $(FLOW_PROJECT)/flow/,spare_eco.tcl spare_procs.tcl \
                    spare_eco.mk spare_stage.mk)) | sha256sum | cut -c1-16)

.PHONY: spare-eco spare-eco-signoff

spare-eco: $(ROUTE_STAMPS)/spare-eco-$(SPARE_ECO_HASH)

# The stage's steps are flow/spare_stage.mk's.
$(ROUTE_STAMPS)/spare-eco-$(SPARE_ECO_HASH): $(ROUTE_STAMPS)/final-$(FINAL_HASH)
	rm -f $(ROUTE_STAMPS)/spare-eco-*
	$(call spare_stage_start,$(SPARE_ECO_RESULTS),$(SPARE_ECO_LOGS),$(ROUTE_WORK)/reports/asap7/vienne_ere/spare_eco)
	$(call spare_stage_route,SPARE ECO,$(SPARE_ECO_RESULTS),$(SPARE_ECO_LOGS),$(SPARE_ECO_RUN),$(SPARE_ECO_ORFS),spare_eco)
	touch $@

# The trial's own sign-off, in a folder of its own.
spare-eco-signoff: spare-eco
	signoff run signoff/vienne_ere_eco.toml --out build/signoff/vienne_ere_eco
