# =============================================================================
# spares.mk: spare-cell check, island table and power
# =============================================================================

SPARES_PROJECT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SPARES_WORK      ?= $(SPARES_PROJECT)/build/spares
SPARES_CASE      := $(SPARES_PROJECT)/tests/cases/spare_check_bad
SPARES_USED_CASE := $(SPARES_PROJECT)/tests/cases/spare_check_used_bad

# The placed database by default, and make signoff passes the final one.
# The log and tables are named by the database's stage (3_spare_check,
# 6_spare_check).
SPARE_DB    ?= $(FLOW_RESULTS)/3_place.odb
SPARE_STEM  ?= $(firstword $(subst _, ,$(notdir $(SPARE_DB))))_spare_check
SPARE_REACH ?= 30

# The list of spares that an ECO took, one "instance role" a line. Listed
# spares are checked as taken, and all others as free.
SPARE_USED ?=

.PHONY: spare-check spare-check-bad spare-check-used-bad spare-table spare-power

# -----------------------------------------------------------------------------
# Spare check on the placed or final database
# -----------------------------------------------------------------------------
spare-check:
	rm -rf $(FLOW_LOGS)/$(SPARE_STEM).log $(SPARES_WORK)/$(SPARE_STEM)
	$(ORFS) NUM_CORES=2 run RUN_SCRIPT=$(SPARES_PROJECT)/scripts/spare_check.tcl RUN_LOG_NAME_STEM=$(SPARE_STEM) \
	  SPARE_DB=$(abspath $(SPARE_DB)) SPARE_REACH=$(SPARE_REACH) SPARE_OUT=$(SPARES_WORK)/$(SPARE_STEM) \
	  $(if $(SPARE_USED),SPARE_USED=$(abspath $(SPARE_USED))) > /dev/null; \
	status=$$?; grep -E "^(PASS|FAIL|SPARES)" $(FLOW_LOGS)/$(SPARE_STEM).log; exit $$status

# The edited database must fail with exactly the expected failures. The
# case's settings stand in for the flow's, as in flow-check-bad.
spare-check-bad:
	mkdir -p $(SPARES_WORK)/check_bad
	cd $(SPARES_WORK)/check_bad && set -a && . $(SPARES_CASE)/settings.env && set +a && \
	  SPARE_DB=$(abspath $(SPARE_DB)) SPARE_EDITS=$(SPARES_CASE)/edits.txt SPARE_REACH=$(SPARE_REACH) \
	  openroad -no_init -threads 2 -exit $(SPARES_PROJECT)/scripts/spare_check.tcl > check.log 2>&1; \
	  status=$$?; grep -E "^(edit|PASS|FAIL)" check.log; \
	  grep -o -E "^FAIL [a-z_]+" check.log | LC_ALL=C sort -u > failed.txt; \
	  test $$status -ne 0 && diff failed.txt $(SPARES_CASE)/expected.txt && \
	  echo "spare_check rejects the bad case as expected"

# The trial's database with a used list that names a free spare and leaves
# out a taken one.
SPARE_TRIAL_DB ?= $(SPARE_ECO_RESULTS)/6_final.odb

spare-check-used-bad:
	mkdir -p $(SPARES_WORK)/check_used_bad
	cd $(SPARES_WORK)/check_used_bad && set -a && . $(SPARES_USED_CASE)/settings.env && set +a && \
	  SPARE_DB=$(abspath $(SPARE_TRIAL_DB)) SPARE_USED=$(SPARES_USED_CASE)/used.txt SPARE_REACH=$(SPARE_REACH) \
	  openroad -no_init -threads 2 -exit $(SPARES_PROJECT)/scripts/spare_check.tcl > check.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)" check.log; \
	  grep -o -E "^FAIL [a-z_]+" check.log | LC_ALL=C sort -u > failed.txt; \
	  test $$status -ne 0 && diff failed.txt $(SPARES_USED_CASE)/expected.txt && \
	  echo "spare_check rejects the used list as expected"

# -----------------------------------------------------------------------------
# Island table of the integration notes
# -----------------------------------------------------------------------------
# From the island list that the flow wrote and the tables of the last
# spare-check on the same database, with the same SPARE_USED. SPARE_TABLE_RUN
# names the run.
SPARE_ISLANDS   ?= $(FLOW_RESULTS)/spares.txt
SPARE_TABLE     ?= $(SPARES_PROJECT)/doc/generated/spare_islands.rst
SPARE_TABLE_RUN ?=

spare-table:
	python3 $(SPARES_PROJECT)/scripts/spare_table.py --spares $(SPARE_ISLANDS) \
	  --check $(SPARES_WORK)/$(SPARE_STEM) --out $(SPARE_TABLE)$(if $(SPARE_USED), --used $(SPARE_USED))$(if $(SPARE_TABLE_RUN), --run $(SPARE_TABLE_RUN))

# -----------------------------------------------------------------------------
# Spare power at the workload at TT
# -----------------------------------------------------------------------------
# The base and the ECO database, each with the final SPEF beside it and the
# workload activity of its own sign-off run. The TT libraries are the clock
# report's (scripts/docs.mk).
SPARE_POWER_BASE_DB      ?= $(ROUTE_RESULTS)/6_final.odb
SPARE_POWER_BASE_SIGNOFF ?= $(SPARES_PROJECT)/build/signoff/vienne_ere
SPARE_POWER_ECO_DB       ?= $(ROUTE_WORK)/results/asap7/vienne_ere/error_seen/6_final.odb
SPARE_POWER_ECO_SIGNOFF  ?= $(SPARES_PROJECT)/build/signoff/vienne_ere_error_seen
SPARE_POWER_SDC          ?= $(SPARES_PROJECT)/constraints/func.sdc

spare_power = mkdir -p $(SPARES_WORK)/power_$(1) && \
  SPARE_POWER_DB=$(abspath $(2)) SPARE_POWER_SPEF=$(abspath $(basename $(2)).spef) \
  SPARE_POWER_ACTIVITY=$(abspath $(3))/activity/activity.tcl SPARE_POWER_SDC=$(abspath $(SPARE_POWER_SDC)) \
  SPARE_POWER_LIBS="$(strip $(call clock_report_libs,TT))" SPARE_POWER_OUT=$(SPARES_WORK)/power_$(1) \
  openroad -no_init -no_splash -threads 2 -exit $(SPARES_PROJECT)/scripts/spare_power.tcl \
  > $(SPARES_WORK)/power_$(1)/spare_power.log 2>&1 && \
  grep -q "^SPARE_POWER end" $(SPARES_WORK)/power_$(1)/spare_power.log && \
  grep "^SPARE_POWER" $(SPARES_WORK)/power_$(1)/spare_power.log | sed 's/^SPARE_POWER /SPARE_POWER $(1) /' \
  | tee $(SPARES_WORK)/power_$(1)/spare_power.txt || \
  { grep "^SPARE_POWER\|^Error" $(SPARES_WORK)/power_$(1)/spare_power.log; false; }

spare-power:
	status=0; \
	$(call spare_power,base,$(SPARE_POWER_BASE_DB),$(SPARE_POWER_BASE_SIGNOFF)) || status=1; \
	$(call spare_power,eco,$(SPARE_POWER_ECO_DB),$(SPARE_POWER_ECO_SIGNOFF)) || status=1; \
	exit $$status
