# =============================================================================
# spare_stage.mk: shared make rules of a metal-only ECO stage through spares
# =============================================================================

# An ECO stage is a flow variant of its own in the route work folder, with a
# run script that sources flow/spare_procs.tcl. These macros are called in
# its stage rule:
#   $(call spare_stage_start,RESULTS,LOGS,REPORTS)
#     empties the variant's folders and copies the base's final views in as
#     5_eco_base.*
#   $(call spare_stage_route,TAG,RESULTS,LOGS,RUN,ORFS,TIME)
#     the edit step, run again at most twice after a stop with DRT-1231 with
#     the failing pin listed in reroute.txt (its cell's nets then lose their
#     wires too), then the final views, the GDS and the report step; TAG is
#     the prefix of the script's log lines and TIME the name in times.txt.

define spare_stage_start
	rm -rf $(1) $(2) $(3)
	mkdir -p $(1) $(2)
	cp $(ROUTE_RESULTS)/6_final.odb $(1)/5_eco_base.odb
	cp $(ROUTE_RESULTS)/6_final.sdc $(1)/5_eco_base.sdc
	cp $(ROUTE_RESULTS)/6_final.spef $(1)/5_eco_base.spef
endef

define spare_stage_route
	start=$$(date +%s); \
	for attempt in 1 2 3; do \
	  $(4) NUM_CORES=$(ROUTE_CORES) ECO_STEP=edit ECO_REROUTE=$(2)/reroute.txt \
	    RUN_LOG_NAME_STEM=5_eco_edit > /dev/null; \
	  if grep -q "^$(1) written" $(3)/5_eco_edit.log; then break; fi; \
	  pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(3)/5_eco_edit.log); \
	  if [ -z "$$pin" ] || [ $$attempt = 3 ]; then tail -5 $(3)/5_eco_edit.log; exit 1; fi; \
	  cp $(3)/5_eco_edit.log $(3)/5_eco_edit_stop$$attempt.log; \
	  echo "$(1) attempt $$attempt stopped with DRT-1231 at $$pin"; \
	  echo "$$pin" >> $(2)/reroute.txt; \
	done; \
	cp $(2)/5_eco_base.sdc $(2)/5_route.sdc && \
	$(5) do-finish && \
	$(5) do-gds && \
	$(4) ECO_STEP=report RUN_LOG_NAME_STEM=6_eco_report > /dev/null && \
	grep -q "^$(1) report done" $(3)/6_eco_report.log && \
	$(call ROUTE_TIME,$(6))
	grep -h "^$(1)" $(3)/5_eco_edit.log $(3)/6_eco_report.log
endef
