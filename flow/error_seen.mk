# =============================================================================
# error_seen.mk: ERROR_SEEN register in metal on the released base
# =============================================================================

# The base's RTL, bench and flow stay as released. The register's RTL,
# model and bench changes are one patch, applied to a copy of the sources
# under build/, which is synthesized with the base's synthesis settings and
# judged by signoff/vienne_ere_error_seen.toml. The ECO itself is a flow
# variant in the route work folder that starts from the base's final
# database and takes spare cells only.
ERROR_SEEN_COPY    := $(FLOW_PROJECT)/build/error_seen
ERROR_SEEN_PATCH   := $(FLOW_PROJECT)/eco/error_seen.patch
ERROR_SEEN_SOURCES := $(sort $(wildcard $(FLOW_PROJECT)/rtl/*.sv $(FLOW_PROJECT)/tb/*.sv $(FLOW_PROJECT)/sim/models/*.v)) \
                      $(FLOW_PROJECT)/design.json
ERROR_SEEN_RTL     := $(patsubst $(FLOW_PROJECT)/rtl/%,$(ERROR_SEEN_COPY)/rtl/%,$(RTL_FILES))

ERROR_SEEN_COPY_HASH  := $(shell echo $(call flow_hash,$(ERROR_SEEN_PATCH) $(ERROR_SEEN_SOURCES) \
                           $(FLOW_PROJECT)/scripts/design_copy.py) | sha256sum | cut -c1-16)
ERROR_SEEN_SYNTH_HASH := $(shell echo '$(FLOW_DONT_USE)' $(ERROR_SEEN_COPY_HASH) $(SYNTH_HASH) \
                           $(call flow_hash,$(filter-out $(RTL_FILES),$(SYNTH_INPUTS)) \
                           $(FLOW_PROJECT)/flow/register_names.py) | sha256sum | cut -c1-16)

ERROR_SEEN_SYNTH   := $(FLOW_WORK)/results/asap7/vienne_ere/error_seen/1_2_yosys.v
ERROR_SEEN_RESULTS := $(ROUTE_WORK)/results/asap7/vienne_ere/error_seen
ERROR_SEEN_LOGS    := $(ROUTE_WORK)/logs/asap7/vienne_ere/error_seen
ERROR_SEEN_REPORTS := $(ROUTE_WORK)/reports/asap7/vienne_ere/error_seen

ERROR_SEEN_SYNTH_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                        DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=error_seen \
                        NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' VERILOG_FILES='$(ERROR_SEEN_RTL)'
ERROR_SEEN_ORFS       = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                        DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ROUTE_WORK) FLOW_VARIANT=error_seen \
                        NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'
ERROR_SEEN_RUN        = $(ERROR_SEEN_ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/error_seen.tcl

ERROR_SEEN_HASH := $(shell echo $(FINAL_HASH) $(call flow_hash,$(addprefix $(FLOW_PROJECT)/flow/,error_seen.tcl \
                     spare_procs.tcl error_seen.mk)) | sha256sum | cut -c1-16)

.PHONY: error-seen-copy error-seen-synth eco-error-seen eco-error-seen-holds eco-error-seen-signoff \
        eco-error-seen-checks reset-sim-error-seen reset-sim-error-seen-bad

# -----------------------------------------------------------------------------
# Patched copy and its synthesis
# -----------------------------------------------------------------------------
error-seen-copy: $(ERROR_SEEN_COPY)/copy-$(ERROR_SEEN_COPY_HASH)

$(ERROR_SEEN_COPY)/copy-$(ERROR_SEEN_COPY_HASH):
	rm -rf $(ERROR_SEEN_COPY)
	mkdir -p $(ERROR_SEEN_COPY)
	cp -r $(FLOW_PROJECT)/rtl $(FLOW_PROJECT)/tb $(FLOW_PROJECT)/sim $(FLOW_PROJECT)/design.json $(ERROR_SEEN_COPY)/
	patch -p1 --forward --no-backup-if-mismatch -d $(ERROR_SEEN_COPY) < $(ERROR_SEEN_PATCH)
	python3 $(FLOW_PROJECT)/scripts/design_copy.py --copy $(ERROR_SEEN_COPY)
	touch $@

error-seen-synth: $(FLOW_STAMPS)/error-seen-synth-$(ERROR_SEEN_SYNTH_HASH)

$(FLOW_STAMPS)/error-seen-synth-$(ERROR_SEEN_SYNTH_HASH): $(ERROR_SEEN_COPY)/copy-$(ERROR_SEEN_COPY_HASH) \
    $(FLOW_STAMPS)/synth-$(SYNTH_HASH)
	mkdir -p $(FLOW_STAMPS)
	rm -f $(FLOW_STAMPS)/error-seen-synth-*
	start=$$(date +%s); \
	$(ERROR_SEEN_SYNTH_ORFS) clean_synth && \
	$(ERROR_SEEN_SYNTH_ORFS) do-yosys-canonicalize do-yosys && \
	python3 $(FLOW_PROJECT)/flow/lane_names.py $(ERROR_SEEN_SYNTH) \
	  $(FLOW_HOME)/platforms/asap7/lib/NLDM > $(FLOW_WORK)/logs/asap7/vienne_ere/error_seen/1_3_lane_names.log && \
	python3 $(FLOW_PROJECT)/flow/register_names.py --base $(FLOW_RESULTS)/1_2_yosys.v --netlist $(ERROR_SEEN_SYNTH) && \
	$(ERROR_SEEN_SYNTH_ORFS) -o $(ERROR_SEEN_SYNTH) -o $(dir $(ERROR_SEEN_SYNTH))1_2_yosys.sdc do-1_synth && \
	$(call FLOW_TIME,error_seen_synth)
	grep -A3 "Chip area" $(FLOW_WORK)/reports/asap7/vienne_ere/error_seen/synth_stat.txt | head -4
	touch $@

# -----------------------------------------------------------------------------
# ECO stage on the base's final database
# -----------------------------------------------------------------------------
# The edit step is run again, at most twice, after a stop with DRT-1231, with
# the failing pin's cell's nets unrouted as well (as in the spare trial).
eco-error-seen: $(ROUTE_STAMPS)/error-seen-$(ERROR_SEEN_HASH)

$(ROUTE_STAMPS)/error-seen-$(ERROR_SEEN_HASH): $(ROUTE_STAMPS)/final-$(FINAL_HASH)
	rm -f $(ROUTE_STAMPS)/error-seen-*
	rm -rf $(ERROR_SEEN_RESULTS) $(ERROR_SEEN_LOGS) $(ERROR_SEEN_REPORTS)
	mkdir -p $(ERROR_SEEN_RESULTS) $(ERROR_SEEN_LOGS)
	cp $(ROUTE_RESULTS)/6_final.odb $(ERROR_SEEN_RESULTS)/5_eco_base.odb
	cp $(ROUTE_RESULTS)/6_final.sdc $(ERROR_SEEN_RESULTS)/5_eco_base.sdc
	cp $(ROUTE_RESULTS)/6_final.spef $(ERROR_SEEN_RESULTS)/5_eco_base.spef
	$(MAKE) --no-print-directory eco-error-seen-holds ERROR_SEEN_HOLD_DB=5_eco_base
	start=$$(date +%s); \
	for attempt in 1 2 3; do \
	  $(ERROR_SEEN_RUN) NUM_CORES=$(ROUTE_CORES) ECO_STEP=edit ECO_REROUTE=$(ERROR_SEEN_RESULTS)/reroute.txt \
	    RUN_LOG_NAME_STEM=5_eco_edit > /dev/null; \
	  if grep -q "^ERROR SEEN ECO written" $(ERROR_SEEN_LOGS)/5_eco_edit.log; then break; fi; \
	  pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(ERROR_SEEN_LOGS)/5_eco_edit.log); \
	  if [ -z "$$pin" ] || [ $$attempt = 3 ]; then tail -5 $(ERROR_SEEN_LOGS)/5_eco_edit.log; exit 1; fi; \
	  cp $(ERROR_SEEN_LOGS)/5_eco_edit.log $(ERROR_SEEN_LOGS)/5_eco_edit_stop$$attempt.log; \
	  echo "ERROR SEEN ECO attempt $$attempt stopped with DRT-1231 at $$pin"; \
	  echo "$$pin" >> $(ERROR_SEEN_RESULTS)/reroute.txt; \
	done; \
	cp $(ERROR_SEEN_RESULTS)/5_eco_base.sdc $(ERROR_SEEN_RESULTS)/5_route.sdc && \
	$(ERROR_SEEN_ORFS) do-finish && \
	$(ERROR_SEEN_ORFS) do-gds && \
	$(ERROR_SEEN_RUN) ECO_STEP=report RUN_LOG_NAME_STEM=6_eco_report > /dev/null && \
	grep -q "^ERROR SEEN ECO report done" $(ERROR_SEEN_LOGS)/6_eco_report.log && \
	$(call ROUTE_TIME,error_seen)
	grep -h "^ERROR SEEN ECO" $(ERROR_SEEN_LOGS)/5_eco_edit.log $(ERROR_SEEN_LOGS)/6_eco_report.log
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
eco-error-seen-signoff: eco-error-seen error-seen-synth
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
	$(ERROR_SEEN_NETS) --eco $(FLOW_PROJECT)/flow/error_seen.tcl \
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
	python3 $(FLOW_PROJECT)/scripts/eco_map.py --eco $(FLOW_PROJECT)/flow/error_seen.tcl \
	  --edit-log $(ERROR_SEEN_LOGS)/5_eco_edit.log --report-log $(ERROR_SEEN_LOGS)/6_eco_report.log \
	  --out $(FLOW_PROJECT)/doc/generated/error_seen_map.rst $(if $(ERROR_SEEN_MAP_RUN),--run $(ERROR_SEEN_MAP_RUN))

# -----------------------------------------------------------------------------
# Next states of the ECO netlist against the patched synthesis
# -----------------------------------------------------------------------------
# Stands in for the points that equiv leaves undecided: every register's
# next state, with scan_en and test_mode at 0, on random vectors of the same
# sources in both netlists. The four flags are the spare flops, which store
# the inverse. The failing case pairs two CRC terms of the base wrongly.
ERROR_SEEN_PAIRS := --pair 'spare_57_flop_0=~u_registers.error_seen[0]' --pair 'spare_56_flop_0=~u_registers.error_seen[1]' \
                    --pair 'spare_51_flop_0=~u_registers.error_seen[2]' --pair 'spare_60_flop_0=~u_registers.error_seen[3]'
REGISTER_COMPARE  = python3 $(FLOW_PROJECT)/scripts/register_compare.py

.PHONY: eco-registers eco-registers-bad

eco-registers: eco-error-seen error-seen-synth
	$(REGISTER_COMPARE) --final $(ERROR_SEEN_RESULTS)/6_final.v --synth $(ERROR_SEEN_SYNTH) $(ERROR_SEEN_PAIRS)

eco-registers-bad: $(ROUTE_STAMPS)/final-$(FINAL_HASH)
	mkdir -p $(FLOW_PROJECT)/build/eco_nets
	$(REGISTER_COMPARE) --final $(ROUTE_RESULTS)/6_final.v --synth $(ROUTE_RESULTS)/1_2_yosys.v \
	  $$(sed 's/^/--pair /' $(DFT_CASES)/register_compare_bad/pairs.txt) > $(FLOW_PROJECT)/build/eco_nets/registers_bad.log 2>&1; \
	status=$$?; grep "^FAIL" $(FLOW_PROJECT)/build/eco_nets/registers_bad.log | head -3; \
	grep -o -E "^FAIL next state of \S+" $(FLOW_PROJECT)/build/eco_nets/registers_bad.log | LC_ALL=C sort -u \
	  > $(FLOW_PROJECT)/build/eco_nets/registers_bad.failed; \
	test $$status -ne 0 && test -s $(DFT_CASES)/register_compare_bad/expected.txt && \
	test -z "$$(LC_ALL=C comm -13 $(FLOW_PROJECT)/build/eco_nets/registers_bad.failed $(DFT_CASES)/register_compare_bad/expected.txt)" && \
	echo "register_compare rejects the wrong pairing as expected"
