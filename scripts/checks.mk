# =============================================================================
# checks.mk: scan shift and reset simulations
# =============================================================================

DFT_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DFT_WORK    := $(DFT_PROJECT)/build/dft
DFT_RESULTS := $(DFT_PROJECT)/build/flow/results/asap7/vienne_ere/base
DFT_CASES   := $(DFT_PROJECT)/tests/cases

# The placed database by default; make signoff passes the final one.
SCAN_DB  ?= $(DFT_RESULTS)/3_place.odb
SCAN_OUT ?= scan_shift

DFT_SCAN = python3 $(DFT_PROJECT)/scripts/scan_shift.py --db $(SCAN_DB) \
           --chains $(DFT_RESULTS)/scan_chains.txt --order $(DFT_RESULTS)/scan_order.txt
DFT_RESET = python3 $(DFT_PROJECT)/scripts/reset_sim.py

.PHONY: scan-shift scan-shift-bad reset-sim reset-sim-bad

# -----------------------------------------------------------------------------
# Scan shift on the placed or final netlist
# -----------------------------------------------------------------------------
scan-shift:
	$(DFT_SCAN) --out $(DFT_WORK)/$(SCAN_OUT)

# The edited netlist must fail on exactly the chains it breaks.
scan-shift-bad:
	mkdir -p $(DFT_WORK)
	$(DFT_SCAN) --edits $(DFT_CASES)/scan_shift_bad/edits.txt --out $(DFT_WORK)/scan_shift_bad \
	  > $(DFT_WORK)/scan_shift_bad.log 2>&1; \
	status=$$?; grep -E "^(edit|FAIL)" $(DFT_WORK)/scan_shift_bad.log; \
	grep -o -E "^FAIL [a-z]+( [0-9]+)?" $(DFT_WORK)/scan_shift_bad.log | LC_ALL=C sort -u > $(DFT_WORK)/scan_shift_bad.failed; \
	test $$status -ne 0 && diff $(DFT_WORK)/scan_shift_bad.failed $(DFT_CASES)/scan_shift_bad/expected.txt && \
	echo "scan_shift rejects the bad netlist as expected"

# -----------------------------------------------------------------------------
# Four-state reset of the RTL
# -----------------------------------------------------------------------------
reset-sim:
	$(DFT_RESET) --out $(DFT_WORK)/reset_sim

# The edited RTL must fail with every expected failure; others may join them.
reset-sim-bad:
	mkdir -p $(DFT_WORK)
	$(DFT_RESET) --edits $(DFT_CASES)/reset_sim_bad/edits.txt --out $(DFT_WORK)/reset_sim_bad \
	  > $(DFT_WORK)/reset_sim_bad.log 2>&1; \
	status=$$?; grep -E "^(edit|FAIL)" $(DFT_WORK)/reset_sim_bad.log; \
	grep -o -E "^FAIL \S+ \S+ \S+ \S+" $(DFT_WORK)/reset_sim_bad.log | sed 's/:$$//' | LC_ALL=C sort -u > $(DFT_WORK)/reset_sim_bad.failed; \
	test $$status -ne 0 && test -s $(DFT_CASES)/reset_sim_bad/expected.txt && test -z "$$(LC_ALL=C comm -13 $(DFT_WORK)/reset_sim_bad.failed $(DFT_CASES)/reset_sim_bad/expected.txt)" && \
	echo "reset_sim rejects the bad RTL as expected"
