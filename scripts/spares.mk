# =============================================================================
# spares.mk: spare-cell check and island table
# =============================================================================

SPARES_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SPARES_WORK    := $(SPARES_PROJECT)/build/spares
SPARES_CASE    := $(SPARES_PROJECT)/tests/cases/spare_check_bad

# The placed database by default, and make signoff passes the final one.
# The log and tables are named by the database's stage (3_spare_check,
# 6_spare_check).
SPARE_DB    ?= $(FLOW_RESULTS)/3_place.odb
SPARE_STEM  ?= $(firstword $(subst _, ,$(notdir $(SPARE_DB))))_spare_check
SPARE_REACH ?= 30

.PHONY: spare-check spare-check-bad spare-table

# -----------------------------------------------------------------------------
# Spare check on the placed or final database
# -----------------------------------------------------------------------------
spare-check:
	rm -rf $(FLOW_LOGS)/$(SPARE_STEM).log $(SPARES_WORK)/$(SPARE_STEM)
	$(ORFS) NUM_CORES=2 run RUN_SCRIPT=$(SPARES_PROJECT)/scripts/spare_check.tcl RUN_LOG_NAME_STEM=$(SPARE_STEM) \
	  SPARE_DB=$(abspath $(SPARE_DB)) SPARE_REACH=$(SPARE_REACH) SPARE_OUT=$(SPARES_WORK)/$(SPARE_STEM) > /dev/null; \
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

# -----------------------------------------------------------------------------
# Island table of the integration notes
# -----------------------------------------------------------------------------
# From the island list that the flow wrote and the tables of the last
# spare-check on the same database. SPARE_TABLE_RUN names the run.
SPARE_TABLE_RUN ?=

spare-table:
	python3 $(SPARES_PROJECT)/scripts/spare_table.py --spares $(FLOW_RESULTS)/spares.txt \
	  --check $(SPARES_WORK)/$(SPARE_STEM) --out $(SPARES_PROJECT)/doc/generated/spare_islands.rst$(if $(SPARE_TABLE_RUN), --run $(SPARE_TABLE_RUN))
