# =============================================================================
# route.mk: clock tree, routing and final views from the placed design
# =============================================================================

ROUTE_WORK    ?= $(FLOW_PROJECT)/build/route
ROUTE_RESULTS := $(ROUTE_WORK)/results/asap7/vienne_ere/base
ROUTE_LOGS    := $(ROUTE_WORK)/logs/asap7/vienne_ere/base
ROUTE_STAMPS  := $(ROUTE_WORK)/stamps

# The stage reports are left out until the final one: each costs about three
# minutes here, and the hooks print the slack and clock figures themselves.
ROUTE_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ROUTE_WORK) FLOW_VARIANT=base \
             NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Detailed routing runs alone on the machine, with more threads, and to
# convergence by default. ROUTE_ITERATIONS=N stops it after iteration N
# (counted from 0), as the first full pass did after its third.
ROUTE_CORES      := 14
ROUTE_ITERATIONS ?=

# The post-route stage's full route (see the eco stage below); a stage input.
ECO_FULL_ROUTE ?= 0

# The placed stage is a prerequisite. ROUTE_PLACE_STAMP= starts from the
# placed results as they stand.
ROUTE_PLACE_STAMP ?= $(FLOW_STAMPS)/place-$(PLACE_HASH)

# -----------------------------------------------------------------------------
# Content hashes of each stage's inputs
# -----------------------------------------------------------------------------
CTS_INPUTS   := $(addprefix $(FLOW_PROJECT)/flow/,backend.mk cts.tcl post_cts.tcl clock_gates.tcl clock_split.tcl gate_clones.tcl clusters.tcl)
GRT_INPUTS   := $(addprefix $(FLOW_PROJECT)/flow/,grt.tcl post_grt.tcl)
ECO_INPUTS   := $(addprefix $(FLOW_PROJECT)/flow/,eco.tcl clock_split.tcl clusters.tcl route_args.tcl)
FINAL_INPUTS := $(FLOW_PROJECT)/flow/final_report.tcl

CTS_HASH   := $(shell echo $(PLACE_HASH) $(call flow_hash,$(CTS_INPUTS)) | sha256sum | cut -c1-16)
GRT_HASH   := $(shell echo $(CTS_HASH) $(call flow_hash,$(GRT_INPUTS)) | sha256sum | cut -c1-16)
ECO_HASH   := $(shell echo $(GRT_HASH) $(call flow_hash,$(ECO_INPUTS)) $(filter-out 0,$(ECO_FULL_ROUTE)) | sha256sum | cut -c1-16)
FINAL_HASH := $(shell echo $(ECO_HASH) $(call flow_hash,$(FINAL_INPUTS)) | sha256sum | cut -c1-16)

ROUTE_TIME = echo "$(1) $$(( $$(date +%s) - $$start )) s" >> $(ROUTE_WORK)/times.txt

.PHONY: flow-cts flow-grt flow-route flow-eco flow-final flow-route-clean

flow-cts: $(ROUTE_STAMPS)/cts-$(CTS_HASH)
flow-grt: $(ROUTE_STAMPS)/grt-$(GRT_HASH)
flow-route: $(ROUTE_STAMPS)/route-$(GRT_HASH)
flow-eco: $(ROUTE_STAMPS)/eco-$(ECO_HASH)
flow-final: $(ROUTE_STAMPS)/final-$(FINAL_HASH)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
$(ROUTE_STAMPS)/cts-$(CTS_HASH): $(ROUTE_PLACE_STAMP)
	mkdir -p $(ROUTE_RESULTS) $(ROUTE_STAMPS)
	rm -f $(ROUTE_STAMPS)/*
	cp $(addprefix $(FLOW_RESULTS)/,1_2_yosys.v 3_place.odb 3_place.sdc) $(ROUTE_RESULTS)/
	start=$$(date +%s); \
	$(ROUTE_ORFS) clean_cts && \
	$(ROUTE_ORFS) SKIP_REPORT_METRICS=1 do-cts && \
	$(call ROUTE_TIME,cts)
	grep -E "^(Gated branches|Register tree|Macro clock|CTS )" $(ROUTE_LOGS)/4_1_cts.log
	touch $@

$(ROUTE_STAMPS)/grt-$(GRT_HASH): $(ROUTE_STAMPS)/cts-$(CTS_HASH)
	rm -f $(ROUTE_STAMPS)/grt-* $(ROUTE_STAMPS)/route-* $(ROUTE_STAMPS)/eco-* $(ROUTE_STAMPS)/final-*
	start=$$(date +%s); \
	$(ROUTE_ORFS) clean_route && \
	$(ROUTE_ORFS) SKIP_REPORT_METRICS=1 do-5_1_grt && \
	$(call ROUTE_TIME,grt)
	grep -E "^(GRT |\[INFO GRT-0096\])|^Total" $(ROUTE_LOGS)/5_1_grt.log
	touch $@

$(ROUTE_STAMPS)/route-$(GRT_HASH): $(ROUTE_STAMPS)/grt-$(GRT_HASH)
	rm -f $(ROUTE_STAMPS)/route-* $(ROUTE_STAMPS)/eco-* $(ROUTE_STAMPS)/final-*
	start=$$(date +%s); \
	$(ROUTE_ORFS) NUM_CORES=$(ROUTE_CORES) $(if $(ROUTE_ITERATIONS),DETAILED_ROUTE_END_ITERATION=$(ROUTE_ITERATIONS)) \
	  do-5_2_route && \
	cp $(ROUTE_RESULTS)/5_2_route.odb $(ROUTE_RESULTS)/5_2_drt.odb && \
	$(call ROUTE_TIME,route)
	grep -E "DRT-0199|Total wire length" $(ROUTE_LOGS)/5_2_route.log | tail -3
	touch $@

# Repair on the routed database (flow/eco.tcl), each step in a session of its
# own: extraction of the router's database, kept as 5_2_drt.odb; the gates
# of late port registers one tree level up, which writes 5_2_eco_gates.odb,
# and its extraction; the fix
# (far clock sinks and high-fanout loads split by cluster, electrical and
# hold repair) with a route of the changed nets alone, which writes
# 5_2_eco_split.odb (run again, at most twice, after a stop with DRT-1231,
# with the failing pin's cell's nets unrouted as well); its extraction, and
# a second round of the fix on its own result where the extracted hold at
# FF is under the fix's 10 ps margin (nets that the fix routed anew, such as
# the moved gates' clock nets, are repaired at their estimate); the
# threshold-voltage swap for setup, which writes 5_2_route.odb and changes no
# wire; and extraction of the result; then fill.
# The extraction of the router's database is redone only with the route
# stage. ECO_INPUT= names another routed database in the results folder to
# start from.
#
# ECO_FULL_ROUTE=1 puts the stage of run signoff_fourth ahead of the fix: a
# repair at the extracted parasitics (5_2_eco_placed.odb), a full global and
# detailed route of the repaired database (5_2_eco_routed.odb) and its
# extraction. It costs about three hours here, as much as the route stage.
# The route stage's global route is resistance-aware itself since, so by
# default the fix starts from the router's database.
ECO_INPUT      ?= 5_2_drt.odb
ECO_RUN    = $(ROUTE_ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco.tcl
ECO_BEFORE = $(ROUTE_RESULTS)/5_2_eco_before.spef
ifeq ($(ECO_FULL_ROUTE),1)
ECO_FIX_DB   := 5_2_eco_routed.odb
ECO_FIX_SPEF := 5_2_eco_routed.spef
ECO_LOGS     := _before.log .log _reroute.log _routed.log _split.log _split_extract.log _vt.log _after.log
else
ECO_GATES_DB := $(ECO_INPUT)
ECO_FIX_DB   := 5_2_eco_gates.odb
ECO_FIX_SPEF := 5_2_eco_gates.spef
ECO_LOGS     := _before.log _gates.log _gates_extract.log _split.log _split_extract.log _vt.log _after.log
endif

$(ECO_BEFORE): $(ROUTE_STAMPS)/route-$(GRT_HASH)
	rm -f $@
	$(ECO_RUN) ECO_STEP=extract ECO_DB=$(ECO_INPUT) ECO_SPEF=5_2_eco_before.spef ECO_TAG=before \
	  RUN_LOG_NAME_STEM=5_2_eco_before > /dev/null && \
	grep -q "^ECO before extracted" $(ROUTE_LOGS)/5_2_eco_before.log

$(ROUTE_STAMPS)/eco-$(ECO_HASH): $(ROUTE_STAMPS)/route-$(GRT_HASH) $(ECO_BEFORE)
	rm -f $(ROUTE_STAMPS)/eco-* $(ROUTE_STAMPS)/final-*
	start=$$(date +%s); \
	if [ "$(ECO_FULL_ROUTE)" = 1 ]; then \
	  $(ECO_RUN) NUM_CORES=$(ROUTE_CORES) ECO_STEP=repair ECO_DB=$(ECO_INPUT) ECO_SPEF=5_2_eco_before.spef \
	    RUN_LOG_NAME_STEM=5_2_eco > /dev/null && \
	  grep -q "^ECO repair written" $(ROUTE_LOGS)/5_2_eco.log && \
	  $(ECO_RUN) NUM_CORES=$(ROUTE_CORES) ECO_STEP=reroute ECO_DB=5_2_eco_placed.odb \
	    RUN_LOG_NAME_STEM=5_2_eco_reroute > /dev/null && \
	  grep -q "^ECO route written" $(ROUTE_LOGS)/5_2_eco_reroute.log && \
	  $(ECO_RUN) ECO_STEP=extract ECO_DB=5_2_eco_routed.odb ECO_SPEF=5_2_eco_routed.spef ECO_TAG=routed \
	    RUN_LOG_NAME_STEM=5_2_eco_routed > /dev/null && \
	  grep -q "^ECO routed extracted" $(ROUTE_LOGS)/5_2_eco_routed.log || exit 1; \
	else \
	  $(ECO_RUN) ECO_STEP=gates ECO_DB=$(ECO_GATES_DB) ECO_SPEF=5_2_eco_before.spef \
	    RUN_LOG_NAME_STEM=5_2_eco_gates > /dev/null && \
	  grep -q "^ECO gates written" $(ROUTE_LOGS)/5_2_eco_gates.log && \
	  $(ECO_RUN) ECO_STEP=extract ECO_DB=5_2_eco_gates.odb ECO_SPEF=5_2_eco_gates.spef ECO_TAG=gates \
	    RUN_LOG_NAME_STEM=5_2_eco_gates_extract > /dev/null && \
	  grep -q "^ECO gates extracted" $(ROUTE_LOGS)/5_2_eco_gates_extract.log || exit 1; \
	fi; \
	rm -f $(ROUTE_RESULTS)/eco_reroute.txt; \
	for attempt in 1 2 3; do \
	  $(ECO_RUN) NUM_CORES=$(ROUTE_CORES) ECO_STEP=split ECO_DB=$(ECO_FIX_DB) ECO_SPEF=$(ECO_FIX_SPEF) \
	    ECO_REROUTE=$(ROUTE_RESULTS)/eco_reroute.txt RUN_LOG_NAME_STEM=5_2_eco_split > /dev/null; \
	  if grep -q "^ECO split written" $(ROUTE_LOGS)/5_2_eco_split.log; then break; fi; \
	  pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(ROUTE_LOGS)/5_2_eco_split.log); \
	  if [ -z "$$pin" ] || [ $$attempt = 3 ]; then tail -5 $(ROUTE_LOGS)/5_2_eco_split.log; exit 1; fi; \
	  cp $(ROUTE_LOGS)/5_2_eco_split.log $(ROUTE_LOGS)/5_2_eco_split_stop$$attempt.log; \
	  echo "ECO split attempt $$attempt stopped with DRT-1231 at $$pin"; \
	  echo "$$pin" >> $(ROUTE_RESULTS)/eco_reroute.txt; \
	done; \
	$(ECO_RUN) ECO_STEP=extract ECO_DB=5_2_eco_split.odb ECO_SPEF=5_2_eco_split.spef ECO_TAG=split \
	  RUN_LOG_NAME_STEM=5_2_eco_split_extract > /dev/null && \
	grep -q "^ECO split extracted" $(ROUTE_LOGS)/5_2_eco_split_extract.log || exit 1; \
	hold=$$(sed -n 's/^ECO split   fast .*hold WNS *\([-0-9.]*\) ps.*/\1/p' $(ROUTE_LOGS)/5_2_eco_split_extract.log); \
	if [ -z "$$hold" ]; then echo "no hold figure in the split's extraction"; exit 1; fi; \
	if awk "BEGIN {exit !($$hold < 10)}"; then \
	  echo "ECO split: hold $$hold ps at FF once extracted, a second round"; \
	  cp $(ROUTE_LOGS)/5_2_eco_split.log $(ROUTE_LOGS)/5_2_eco_split_first.log; \
	  cp $(ROUTE_LOGS)/5_2_eco_split_extract.log $(ROUTE_LOGS)/5_2_eco_split_extract_first.log; \
	  $(ECO_RUN) NUM_CORES=$(ROUTE_CORES) ECO_STEP=split ECO_DB=5_2_eco_split.odb ECO_SPEF=5_2_eco_split.spef \
	    RUN_LOG_NAME_STEM=5_2_eco_split > /dev/null && \
	  grep -q "^ECO split written" $(ROUTE_LOGS)/5_2_eco_split.log && \
	  $(ECO_RUN) ECO_STEP=extract ECO_DB=5_2_eco_split.odb ECO_SPEF=5_2_eco_split.spef ECO_TAG=split \
	    RUN_LOG_NAME_STEM=5_2_eco_split_extract > /dev/null && \
	  grep -q "^ECO split extracted" $(ROUTE_LOGS)/5_2_eco_split_extract.log || exit 1; \
	fi; \
	$(ECO_RUN) ECO_STEP=vt ECO_DB=5_2_eco_split.odb ECO_SPEF=5_2_eco_split.spef \
	  RUN_LOG_NAME_STEM=5_2_eco_vt > /dev/null && \
	grep -q "^ECO vt written" $(ROUTE_LOGS)/5_2_eco_vt.log && \
	$(ECO_RUN) ECO_STEP=extract ECO_DB=5_2_route.odb ECO_SPEF=5_2_eco_after.spef ECO_TAG=after \
	  RUN_LOG_NAME_STEM=5_2_eco_after > /dev/null && \
	grep -q "^ECO after extracted" $(ROUTE_LOGS)/5_2_eco_after.log && \
	$(ROUTE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc && \
	$(call ROUTE_TIME,eco)
	grep -h -E "^ECO |^Clock (drivers|split)" $(addprefix $(ROUTE_LOGS)/5_2_eco,$(ECO_LOGS))
	touch $@

$(ROUTE_STAMPS)/final-$(FINAL_HASH): $(ROUTE_STAMPS)/eco-$(ECO_HASH)
	rm -f $(ROUTE_STAMPS)/final-*
	start=$$(date +%s); \
	$(ROUTE_ORFS) do-finish && \
	$(ROUTE_ORFS) do-gds && \
	$(call ROUTE_TIME,final)
	touch $@

flow-route-clean:
	rm -rf $(ROUTE_WORK)
