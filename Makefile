# =============================================================================
# Makefile: Vienne-ERE build, checks and sign-off
# =============================================================================

SHELL   := /bin/bash
PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CONFIG  := signoff/vienne_ere.toml

include flow/flow.mk
include flow/route.mk
include flow/spare_eco.mk
include flow/error_seen.mk
include flow/handoff.mk
include scripts/checks.mk
include scripts/spares.mk
include scripts/docs.mk
include scripts/netlist_sim.mk

.PHONY: all ci bench mutants error-seen-mutants early checks model signoff lint

all: flow-place

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------
# The base's RTL is frozen and its bench locked, so CI judges its bench only,
# and its coverage and mutants stand in make signoff. The patched copy of
# release 1.3 holds every base module, and CI runs its coverage and mutants.
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/mutants

error-seen-mutants: error-seen-copy
	signoff run signoff/vienne_ere_error_seen.toml --only design,bench,coverage,mutants \
	  --out build/signoff/error_seen_mutants

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module vienne_ere \
	  rtl/ere_pkg.sv $(filter-out rtl/ere_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
	  sim/models/*.v

model:
	$(MAKE) -C model

# -----------------------------------------------------------------------------
# Placed design
# -----------------------------------------------------------------------------
early: flow-place
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

checks: flow-place
	$(MAKE) flow-check-bad
	$(MAKE) spare-check
	$(MAKE) spare-check-bad

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
ci: bench error-seen-mutants flow-place early checks reset-sim reset-sim-bad reset-sim-error-seen \
    reset-sim-error-seen-bad

# -----------------------------------------------------------------------------
# Whole sign-off
# -----------------------------------------------------------------------------
# The command's verdict is kept while the own scripts run after it, and each
# own script runs whatever the others gave. The spare-cell trial and the
# ERROR_SEEN ECO come last, each on a copy of the base's final database with
# its own sign-off. SIGNOFF OPEN (exit 0, every miss on the pending list)
# counts as a finished run here; the README says what is signed off.
signoff: flow-final
	mkdir -p build/signoff
	status=0; \
	signoff run $(CONFIG) --out build/signoff/vienne_ere || status=1; \
	$(MAKE) flow-check FLOW_CHECK_DB=$(ROUTE_RESULTS)/6_final.odb FLOW_CHECK_STEM=6_check_floorplan || status=1; \
	$(MAKE) reset-sim || status=1; \
	$(MAKE) scan-shift SCAN_DB=$(ROUTE_RESULTS)/6_final.odb || status=1; \
	$(MAKE) spare-check SPARE_DB=$(ROUTE_RESULTS)/6_final.odb || status=1; \
	$(MAKE) bist-netlist || status=1; \
	$(MAKE) eco-nets || status=1; \
	$(MAKE) eco-nets-bad || status=1; \
	$(MAKE) spare-eco-signoff || status=1; \
	$(MAKE) spare-check-used-bad || status=1; \
	$(MAKE) eco-error-seen-signoff || status=1; \
	$(MAKE) eco-error-seen-checks || status=1; \
	$(MAKE) eco-registers || status=1; \
	$(MAKE) eco-registers-bad || status=1; \
	$(MAKE) spare-power || status=1; \
	exit $$status
