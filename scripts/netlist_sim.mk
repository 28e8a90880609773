# =============================================================================
# netlist_sim.mk: bench BIST run on the routed netlist
# =============================================================================

SIM_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM_WORK    := $(SIM_PROJECT)/build/bist_netlist

# A new flow run rewrites the final netlist in place.
BIST_NETLIST ?= build/route/results/asap7/vienne_ere/base/6_final.v
BIST_OUT     ?= routed
BIST_FAULT   := u_completion.g_bank[0].u_queue.read_data[63]=0

BIST_SIM = python3 $(SIM_PROJECT)/scripts/bist_netlist.py --netlist $(BIST_NETLIST)

.PHONY: bist-netlist bist-netlist-bad

# -----------------------------------------------------------------------------
# BIST on the routed netlist
# -----------------------------------------------------------------------------
bist-netlist:
	$(BIST_SIM) --out $(SIM_WORK)/$(BIST_OUT)

# Bit 63 of the even completion macro lies in the record's reserved field,
# which is written as zero, so the tie is seen by BIST alone. The run must
# fail on macro 20 and on no other.
bist-netlist-bad:
	mkdir -p $(SIM_WORK)
	$(BIST_SIM) --tie '$(BIST_FAULT)' --out $(SIM_WORK)/tied > $(SIM_WORK)/tied.log 2>&1; \
	status=$$?; grep -E "^(edit|FAIL)" $(SIM_WORK)/tied.log; \
	test $$status -ne 0 && test "$$(grep -o -E '^FAIL macro [0-9]+' $(SIM_WORK)/tied.log)" = "FAIL macro 20" && \
	echo "bist_netlist rejects the tied netlist as expected"
