# =============================================================================
# handoff.mk: integration views of the routed block
# =============================================================================

HANDOFF_DIR ?= $(FLOW_PROJECT)/build/handoff

# From release 1.4 the views are that release's ECO's, whose stage is a
# prerequisite. HANDOFF_FINAL_STAMP= writes the views from the results as
# they stand, and HANDOFF_RESULTS names another final database's folder.
HANDOFF_RESULTS     ?= $(R14_RESULTS)
HANDOFF_FINAL_STAMP ?= $(ROUTE_STAMPS)/release-1-4-$(R14_HASH)

# The copied SDC sources its neighbours through CONSTRAINTS_DIR.
HANDOFF_ORFS = $(ROUTE_ORFS) run NUM_CORES=2 CONSTRAINTS_DIR=$(HANDOFF_DIR) HANDOFF_DIR=$(HANDOFF_DIR)

.PHONY: handoff

handoff: $(HANDOFF_FINAL_STAMP)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/vienne_ere.gds
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF_DIR)/vienne_ere.v
	cp $(HANDOFF_RESULTS)/6_final.spef $(HANDOFF_DIR)/vienne_ere.spef
# The integration SDC is a copy of the functional mode's. The BIST and shift
# modes' SDCs and the files that all three source are copied alongside.
	cp $(FLOW_PROJECT)/constraints/func.sdc $(HANDOFF_DIR)/vienne_ere.sdc
	cp $(FLOW_PROJECT)/constraints/bist.sdc $(HANDOFF_DIR)/vienne_ere_bist.sdc
	cp $(FLOW_PROJECT)/constraints/shift.sdc $(HANDOFF_DIR)/vienne_ere_shift.sdc
	cp $(addprefix $(FLOW_PROJECT)/constraints/,common.tcl bist_select.tcl interfaces.tcl) $(HANDOFF_DIR)/
# One session for each corner's model
	for corner in slow fast; do \
	  $(HANDOFF_ORFS) RUN_SCRIPT=$(FLOW_PROJECT)/flow/handoff.tcl RUN_LOG_NAME_STEM=7_handoff_$$corner \
	    HANDOFF_CORNER=$$corner HANDOFF_DB=$(HANDOFF_RESULTS)/6_final.odb \
	    HANDOFF_SPEF=$(HANDOFF_RESULTS)/6_final.spef > /dev/null || \
	    { tail -20 $(ROUTE_LOGS)/7_handoff_$$corner.log; exit 1; }; \
	done
	$(HANDOFF_ORFS) RUN_SCRIPT=$(FLOW_PROJECT)/flow/handoff_check.tcl RUN_LOG_NAME_STEM=7_handoff_check \
	  > /dev/null; \
	status=$$?; grep -E "^(PASS|FAIL)" $(ROUTE_LOGS)/7_handoff_check.log; exit $$status
	ls -l $(HANDOFF_DIR)
