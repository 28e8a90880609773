# =============================================================================
# Makefile: Vienne-ERE build, checks and sign-off
# =============================================================================

SHELL   := /bin/bash
PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CONFIG  := signoff/vienne_ere.toml

include flow/flow.mk
include flow/route.mk
include flow/spare_stage.mk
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
    reset-sim-error-seen-bad error-seen-netlist

# -----------------------------------------------------------------------------
# Whole sign-off
# -----------------------------------------------------------------------------
# Started as 'make -j4 signoff' in an empty build folder. The base's flow
# runs first; then its sign-off and release run, one after the other, and its
# own scripts run side by side with the spare-cell trial and the ERROR_SEEN
# ECO, each on a copy of the base's final database, and the ECO's sign-off,
# release run and own scripts side by side once its stage is built. At most
# two sign-off runs and two parts of own scripts run at once, also when
# every stage is already built (order-only prerequisites): the trial's
# sign-off follows the base's release run, the ECO's release run the
# trial's sign-off, and the ECO's scripts the base's. Four sign-off runs at
# once, with the own scripts beside them, ran out of memory here. The ECO's stage waits for the trial's
# (order-only prerequisite), since two detailed routes do not fit in memory
# together. Each part writes its exit status to build/signoff/status/ and
# ends with success, so that every part runs whatever the others gave;
# signoff then fails if any part failed. SIGNOFF OPEN (exit 0, every miss on
# the pending list) counts as a finished part here; the README says what is
# signed off.
SIGNOFF_STATUS := $(PROJECT)/build/signoff/status

# $(call signoff_part,NAME,COMMANDS): the commands run in a subshell of
# their own, so that an exit in them ends only the part's commands.
signoff_part = mkdir -p $(SIGNOFF_STATUS); rm -f $(SIGNOFF_STATUS)/$(1); \
               status=0; ( $(2) ) || status=1; echo $$status > $(SIGNOFF_STATUS)/$(1)

SIGNOFF_PARTS := signoff-base signoff-base-release signoff-base-checks signoff-trial \
                 signoff-eco signoff-eco-release signoff-eco-checks signoff-power

.PHONY: signoff $(SIGNOFF_PARTS)

signoff-base: flow-final
	$(call signoff_part,$@,signoff run $(CONFIG) --out build/signoff/vienne_ere)

signoff-base-release: signoff-base
	$(call signoff_part,$@,signoff run $(CONFIG) --release --out build/signoff/vienne_ere_release)

signoff-base-checks: flow-final
	$(call signoff_part,$@,status=0; \
	  $(MAKE) flow-check FLOW_CHECK_DB=$(ROUTE_RESULTS)/6_final.odb FLOW_CHECK_STEM=6_check_floorplan || status=1; \
	  $(MAKE) reset-sim || status=1; \
	  $(MAKE) scan-shift SCAN_DB=$(ROUTE_RESULTS)/6_final.odb || status=1; \
	  $(MAKE) spare-check SPARE_DB=$(ROUTE_RESULTS)/6_final.odb || status=1; \
	  $(MAKE) bist-netlist || status=1; \
	  $(MAKE) eco-nets || status=1; \
	  $(MAKE) eco-nets-bad || status=1; \
	  exit $$status)

signoff-trial: $(ROUTE_STAMPS)/spare-eco-$(SPARE_ECO_HASH) | signoff-base-release
	$(call signoff_part,$@,status=0; \
	  $(MAKE) spare-eco-signoff || status=1; \
	  $(MAKE) spare-check-used-bad || status=1; \
	  exit $$status)

signoff-eco: $(ROUTE_STAMPS)/error-seen-$(ERROR_SEEN_HASH) error-seen-netlist error-seen-copy
	$(call signoff_part,$@,$(MAKE) eco-error-seen-signoff)

signoff-eco-release: $(ROUTE_STAMPS)/error-seen-$(ERROR_SEEN_HASH) error-seen-netlist error-seen-copy | signoff-trial
	$(call signoff_part,$@,signoff run signoff/vienne_ere_error_seen.toml --release \
	  --out build/signoff/vienne_ere_error_seen_release)

signoff-eco-checks: $(ROUTE_STAMPS)/error-seen-$(ERROR_SEEN_HASH) error-seen-copy | signoff-base-checks
	$(call signoff_part,$@,status=0; \
	  $(MAKE) eco-error-seen-checks || status=1; \
	  $(MAKE) handoff || status=1; \
	  exit $$status)

signoff-power: signoff-base signoff-eco
	$(call signoff_part,$@,$(MAKE) spare-power)

signoff: $(SIGNOFF_PARTS)
	@failed=0; for part in $(SIGNOFF_PARTS); do \
	  status=$$(cat $(SIGNOFF_STATUS)/$$part 2>/dev/null || echo missing); \
	  echo "signoff part $$part: $$([ "$$status" = 0 ] && echo passed || echo "failed ($$status)")"; \
	  [ "$$status" = 0 ] || failed=1; \
	done; exit $$failed
