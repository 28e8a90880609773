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
include flow/release_1_4.mk
include scripts/release_1_4_checks.mk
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
# release 1.4 (flow/release_1_4.mk) holds every module of the base and of
# release 1.3, and CI runs its coverage and mutants (release-1-4-mutants).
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
ci: bench release-1-4-mutants flow-place early checks reset-sim reset-sim-bad reset-sim-error-seen \
    reset-sim-error-seen-bad error-seen-netlist reset-sim-release-1-4 release-1-4-netlist release-1-4-nets-bad

# -----------------------------------------------------------------------------
# Whole sign-off
# -----------------------------------------------------------------------------
# Started as 'make -j4 signoff' in an empty build folder. The base's flow
# runs first. Its sign-off, its release run and its own scripts then run
# beside the spare-cell trial and the ERROR_SEEN ECO (release 1.3), each on a
# copy of the base's final database, and the release 1.4 ECO follows on
# release 1.3's final database. At most two sign-off runs and two parts of
# own scripts run at once, also when every stage is already built
# (order-only prerequisites). One line of sign-off runs is the base's, its
# release run, the trial's, release 1.3's release run and release 1.4's
# release run; the other is release 1.3's sign-off and release 1.4's. Each
# release's scripts follow the one before. Four sign-off runs at once, with
# the own scripts beside them, ran out of memory here. Release 1.3's stage
# waits for the trial's (order-only prerequisite), since two detailed routes
# do not fit in memory together. Each part writes its exit status to
# build/signoff/status/ and ends with success, so that every part runs
# whatever the others gave; signoff then fails if any part failed. SIGNOFF
# OPEN (exit 0, every miss on the pending list) counts as a finished part
# here; the README says what is signed off.
SIGNOFF_STATUS := $(PROJECT)/build/signoff/status

# $(call signoff_part,NAME,COMMANDS): the commands run in a subshell of
# their own, so that an exit in them ends only the part's commands.
signoff_part = mkdir -p $(SIGNOFF_STATUS); rm -f $(SIGNOFF_STATUS)/$(1); \
               status=0; ( $(2) ) || status=1; echo $$status > $(SIGNOFF_STATUS)/$(1)

SIGNOFF_PARTS := signoff-base signoff-base-release signoff-base-checks signoff-trial \
                 signoff-eco signoff-eco-release signoff-eco-checks signoff-power \
                 signoff-r14 signoff-r14-release signoff-r14-checks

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
	$(call signoff_part,$@,$(MAKE) eco-error-seen-checks)

# Release 1.4 on release 1.3: its sign-off after the ECO's, its release run
# after the ECO's release run, and its scripts and the hand-off after the
# ECO's scripts.
signoff-r14: $(ROUTE_STAMPS)/release-1-4-$(R14_HASH) release-1-4-netlist release-1-4-copy | signoff-eco
	$(call signoff_part,$@,$(MAKE) eco-release-1-4-signoff)

signoff-r14-release: $(ROUTE_STAMPS)/release-1-4-$(R14_HASH) release-1-4-netlist release-1-4-copy | signoff-eco-release
	$(call signoff_part,$@,signoff run signoff/vienne_ere_release_1_4.toml --release \
	  --out build/signoff/vienne_ere_release_1_4_release)

signoff-r14-checks: $(ROUTE_STAMPS)/release-1-4-$(R14_HASH) release-1-4-copy | signoff-eco-checks
	$(call signoff_part,$@,status=0; \
	  $(MAKE) eco-release-1-4-checks || status=1; \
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
