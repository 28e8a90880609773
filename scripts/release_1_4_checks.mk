# =============================================================================
# release_1_4_checks.mk: sign-off and own checks of release 1.4
# =============================================================================

# Kept apart from flow/release_1_4.mk, whose text is an input of the ECO
# stage's hash.
.PHONY: release-1-4-mutants eco-release-1-4-signoff eco-release-1-4-checks reset-sim-release-1-4

# The copy holds every module of the base and of release 1.3, so CI runs its
# coverage and mutants.
release-1-4-mutants: release-1-4-copy
	signoff run signoff/vienne_ere_release_1_4.toml --only design,bench,coverage,mutants \
	  --out build/signoff/release_1_4_mutants

# The synthesis sources of the plan's live nets that placement's buffers
# drive, for the plan's synth_live table.
.PHONY: release-1-4-sources release-1-4-nets release-1-4-nets-bad

release-1-4-sources: flow-place
	BUFFER_PLAN=$(R14_PLAN) BUFFER_DB=$(FLOW_RESULTS)/3_place.odb \
	  openroad -exit -no_init $(FLOW_PROJECT)/scripts/buffer_source.tcl > $(FLOW_LOGS)/release_1_4_sources.log 2>&1 || \
	  { tail -5 $(FLOW_LOGS)/release_1_4_sources.log; exit 1; }
	grep "^SOURCE" $(FLOW_LOGS)/release_1_4_sources.log

# Each live net of the plan by its function in release 1.3's final netlist,
# and a table with three faults, which must fail on exactly those, on the
# patched synthesis netlist of release 1.3.
release-1-4-nets: $(ROUTE_STAMPS)/error-seen-$(ERROR_SEEN_HASH)
	python3 $(FLOW_PROJECT)/scripts/release_1_4_nets.py --netlist $(ERROR_SEEN_RESULTS)/6_final.v --eco $(R14_PLAN)

release-1-4-nets-bad: $(FLOW_STAMPS)/error-seen-netlist-$(ERROR_SEEN_NETLIST_HASH)
	mkdir -p $(FLOW_PROJECT)/build/eco_nets
	python3 $(FLOW_PROJECT)/scripts/release_1_4_nets.py --netlist $(ERROR_SEEN_NETLIST) \
	  --eco $(DFT_CASES)/release_1_4_nets_bad/live.tcl > $(FLOW_PROJECT)/build/eco_nets/release_1_4_bad.log 2>&1; \
	status=$$?; grep "^FAIL" $(FLOW_PROJECT)/build/eco_nets/release_1_4_bad.log; \
	grep -o -E "^FAIL [a-z0-9_]+" $(FLOW_PROJECT)/build/eco_nets/release_1_4_bad.log | LC_ALL=C sort -u \
	  > $(FLOW_PROJECT)/build/eco_nets/release_1_4_bad.failed; \
	test $$status -ne 0 && diff $(FLOW_PROJECT)/build/eco_nets/release_1_4_bad.failed \
	  $(DFT_CASES)/release_1_4_nets_bad/expected.txt && echo "release_1_4_nets rejects the bad table as expected"

# -----------------------------------------------------------------------------
# Sign-off and own checks of the ECO
# -----------------------------------------------------------------------------
eco-release-1-4-signoff: eco-release-1-4 release-1-4-netlist release-1-4-copy
	signoff run signoff/vienne_ere_release_1_4.toml --out build/signoff/vienne_ere_release_1_4

eco-release-1-4-checks: eco-release-1-4 release-1-4-copy
	status=0; \
	$(MAKE) --no-print-directory flow-check FLOW_CHECK_DB=$(R14_RESULTS)/6_final.odb \
	  FLOW_CHECK_STEM=6_check_floorplan_release_1_4 || status=1; \
	$(MAKE) --no-print-directory reset-sim-release-1-4 || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(R14_RESULTS)/6_final.odb SCAN_OUT=scan_shift_release_1_4 || status=1; \
	$(MAKE) --no-print-directory spare-check SPARE_DB=$(R14_RESULTS)/6_final.odb \
	  SPARE_USED=$(R14_RESULTS)/spare_used_all.txt SPARE_STEM=6_spare_check_release_1_4 || status=1; \
	$(MAKE) --no-print-directory bist-netlist BIST_NETLIST=$(R14_RESULTS)/6_final.v BIST_OUT=release_1_4 || status=1; \
	$(MAKE) --no-print-directory release-1-4-nets || status=1; \
	$(MAKE) --no-print-directory release-1-4-cycles || status=1; \
	$(MAKE) --no-print-directory release-1-4-cycles-bad || status=1; \
	exit $$status

reset-sim-release-1-4: release-1-4-copy
	$(DFT_RESET) --design build/release_1_4/design.json --out $(DFT_WORK)/reset_sim_release_1_4

# The BIST_CYCLES count's setup and hold in the bist mode at SS and FF, on
# the ECO's final database, and on release 1.3's, where the count is not
# timed and the script must fail.
.PHONY: release-1-4-cycles release-1-4-cycles-bad

release-1-4-cycles: eco-release-1-4
	$(R14_ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/cycles_paths.tcl CYCLES_DB=$(R14_RESULTS)/6_final \
	  CYCLES_MODE=bist RUN_LOG_NAME_STEM=6_cycles_bist > /dev/null; \
	status=$$?; grep -h "^CYCLES" $(R14_LOGS)/6_cycles_bist.log; \
	grep -q "^CYCLES bist done" $(R14_LOGS)/6_cycles_bist.log && test $$status -eq 0

release-1-4-cycles-bad: $(ROUTE_STAMPS)/error-seen-$(ERROR_SEEN_HASH)
	mkdir -p $(R14_LOGS)
	$(R14_ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/cycles_paths.tcl CYCLES_DB=$(ERROR_SEEN_RESULTS)/6_final \
	  CYCLES_MODE=bist RUN_LOG_NAME_STEM=6_cycles_bist_release_1_3 > /dev/null; \
	status=$$?; grep -h "^CYCLES\|bist_cycles D pins" $(R14_LOGS)/6_cycles_bist_release_1_3.log; \
	test $$status -ne 0 && grep -q "bist_cycles D pins are not timed in bist" $(R14_LOGS)/6_cycles_bist_release_1_3.log && \
	echo "cycles_paths finds the count untimed on release 1.3 as expected"
