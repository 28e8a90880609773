# =============================================================================
# spare_eco.mk: metal-only ECO trial on a copy of the final database
# =============================================================================

# The trial is a flow variant of its own in the route work folder. It starts
# from the base's final database, routes the changed nets alone and builds
# its own final views, which signoff/vienne_ere_eco.toml signs off with the
# base's final database as its frozen start.
SPARE_ECO_RESULTS := $(ROUTE_WORK)/results/asap7/vienne_ere/spare_eco
SPARE_ECO_LOGS    := $(ROUTE_WORK)/logs/asap7/vienne_ere/spare_eco
SPARE_ECO_ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                     DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ROUTE_WORK) FLOW_VARIANT=spare_eco \
                     NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'
SPARE_ECO_RUN      = $(SPARE_ECO_ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/spare_eco.tcl

SPARE_ECO_HASH := $(shell echo $(FINAL_HASH) $(call flow_hash,$(addprefix $(FLOW_PROJECT)/flow/,spare_eco.tcl spare_procs.tcl spare_eco.mk)) | sha256sum | cut -c1-16)

.PHONY: spare-eco spare-eco-signoff

spare-eco: $(ROUTE_STAMPS)/spare-eco-$(SPARE_ECO_HASH)

# The edit step is run again, at most twice, after a stop with DRT-1231, with
# the failing pin's cell's nets unrouted as well (as in the eco stage).
$(ROUTE_STAMPS)/spare-eco-$(SPARE_ECO_HASH): $(ROUTE_STAMPS)/final-$(FINAL_HASH)
	rm -f $(ROUTE_STAMPS)/spare-eco-*
	rm -rf $(SPARE_ECO_RESULTS) $(SPARE_ECO_LOGS) $(ROUTE_WORK)/reports/asap7/vienne_ere/spare_eco
	mkdir -p $(SPARE_ECO_RESULTS) $(SPARE_ECO_LOGS)
	cp $(ROUTE_RESULTS)/6_final.odb $(SPARE_ECO_RESULTS)/5_eco_base.odb
	cp $(ROUTE_RESULTS)/6_final.sdc $(SPARE_ECO_RESULTS)/5_eco_base.sdc
	cp $(ROUTE_RESULTS)/6_final.spef $(SPARE_ECO_RESULTS)/5_eco_base.spef
	start=$$(date +%s); \
	for attempt in 1 2 3; do \
	  $(SPARE_ECO_RUN) NUM_CORES=$(ROUTE_CORES) ECO_STEP=edit ECO_REROUTE=$(SPARE_ECO_RESULTS)/reroute.txt \
	    RUN_LOG_NAME_STEM=5_eco_edit > /dev/null; \
	  if grep -q "^SPARE ECO written" $(SPARE_ECO_LOGS)/5_eco_edit.log; then break; fi; \
	  pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(SPARE_ECO_LOGS)/5_eco_edit.log); \
	  if [ -z "$$pin" ] || [ $$attempt = 3 ]; then tail -5 $(SPARE_ECO_LOGS)/5_eco_edit.log; exit 1; fi; \
	  cp $(SPARE_ECO_LOGS)/5_eco_edit.log $(SPARE_ECO_LOGS)/5_eco_edit_stop$$attempt.log; \
	  echo "SPARE ECO attempt $$attempt stopped with DRT-1231 at $$pin"; \
	  echo "$$pin" >> $(SPARE_ECO_RESULTS)/reroute.txt; \
	done; \
	cp $(SPARE_ECO_RESULTS)/5_eco_base.sdc $(SPARE_ECO_RESULTS)/5_route.sdc && \
	$(SPARE_ECO_ORFS) do-finish && \
	$(SPARE_ECO_ORFS) do-gds && \
	$(SPARE_ECO_RUN) ECO_STEP=report RUN_LOG_NAME_STEM=6_eco_report > /dev/null && \
	grep -q "^SPARE ECO report done" $(SPARE_ECO_LOGS)/6_eco_report.log && \
	$(call ROUTE_TIME,spare_eco)
	grep -h "^SPARE ECO" $(SPARE_ECO_LOGS)/5_eco_edit.log $(SPARE_ECO_LOGS)/6_eco_report.log
	touch $@

# The trial's own sign-off, in a folder of its own.
spare-eco-signoff: spare-eco
	signoff run signoff/vienne_ere_eco.toml --out build/signoff/vienne_ere_eco
