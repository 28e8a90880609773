#!/usr/bin/env python3
# =============================================================================
# release_1_4_nets.py: functions of the nets that release 1.4 reads
# =============================================================================

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_eval import Netlist, cell_functions  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--eco", required=True)
parser.add_argument("--vectors", type=int, default=2048)
args = parser.parse_args()

failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


# -----------------------------------------------------------------------------
# Netlist and random sources
# -----------------------------------------------------------------------------
# Every register output, port and macro output is a random source. The stale
# count and the BIST select are zero in half of the vectors, so that accepted
# beats and pushes are seen.
netlist = Netlist(args.netlist, cell_functions(), args.vectors)
mask = netlist.mask
rng = random.Random(1)
registers = netlist.registers
value = netlist.value


def register(name):
    if name not in registers:
        sys.exit(f"release_1_4_nets: no register {name} in {args.netlist}")
    return ~value(registers[name][1]["QN"]) & mask


def force_zero(names, share):
    zero = sum(1 << vector for vector in range(args.vectors) if rng.random() < share)
    for name in names:
        register(name)
        net = registers[name][1]["QN"]
        netlist.values[net] |= zero


def any_of(names):
    result = 0
    for name in names:
        result |= register(name)
    return result


force_zero([f"u_credit.stale[{bit}]" for bit in range(5)], 0.5)
force_zero(["u_registers.bist_select", "reset_top", "u_registers.bist_start"], 0.5)

# -----------------------------------------------------------------------------
# Functions (Vienne-ERE specification, section 14.6)
# -----------------------------------------------------------------------------
reset = register("reset_top")
select = register("u_registers.bist_select")
taken = register("fab_valid_s0") & any_of([f"u_credit.outstanding[{bit}]" for bit in range(5)])
accept = taken & ~select & ~any_of([f"u_credit.stale[{bit}]" for bit in range(5)]) & mask
functions_of = {
    "taken": (taken, "a beat on a credit"),
    "accept_n": (~accept & mask, "the accepted beat inverted"),
    "keep": (~reset & ~register("u_registers.bist_start") & mask, "neither reset nor BIST start"),
    "reset_n": (~reset & mask, "not reset"),
    "select_n": (~select & mask, "BIST select inverted"),
    "select": (select, "BIST select"),
    "write_keep": (~select & ~reset & mask, "neither BIST select nor reset"),
}

# Nets that are a register's D input, or that drive it through buffers
# alone, checked by their place
inputs_of = {
    "index_0_next": "u_parser.beat_index[0]",
    "index_1_next": "u_parser.beat_index[1]",
    "discard_next": "u_parser.discard",
    "select_next": "u_registers.bist_select",
}

# -----------------------------------------------------------------------------
# The ECO's table of live nets
# -----------------------------------------------------------------------------
text = open(args.eco).read()
table = re.search(r"^set live \{\n(.*?)^\}", text, re.M | re.S)
if not table:
    sys.exit(f"release_1_4_nets: no live-net table in {args.eco}")
rows = []
for line in table.group(1).splitlines():
    fields = line.replace("{", "").replace("}", "").split()
    if not fields:
        continue
    if len(fields) != 3:
        sys.exit(f"release_1_4_nets: unparsed row in {args.eco}: {line.strip()}")
    rows.append([field.replace("\\[", "[").replace("\\]", "]") for field in fields])

for name, net, driver in rows:
    if net not in netlist.drivers:
        fail(f"{name}: no net {net}")
    elif netlist.drivers[net][0] != driver:
        fail(f"{name}: {net} is driven by {netlist.drivers[net][0]}, not {driver}")
    elif name in inputs_of:
        found = registers.get(inputs_of[name], (None, {}))[1].get("D")
        chain = [found]
        while chain[-1] in netlist.drivers and netlist.drivers[chain[-1]][1].startswith("BUF"):
            chain.append(netlist.drivers[chain[-1]][3]["A"])
        if net not in chain:
            fail(f"{name}: {net} is not the D input of {inputs_of[name]} ({found})")
        else:
            print(f"PASS {name}: {net} is the D input of {inputs_of[name]}"
                  + (f" through {chain.index(net)} buffer(s)" if net != found else ""))
    elif name in functions_of:
        function, meaning = functions_of[name]
        if value(net) != function:
            fail(f"{name}: {net} is not {meaning}")
        else:
            print(f"PASS {name}: {net} is {meaning}")
    else:
        fail(f"{name}: no function is known for it")

for name, (function, meaning) in functions_of.items():
    if function in (0, mask):
        fail(f"{name}: the vectors never make it {'true' if function == 0 else 'false'}")

print(f"release_1_4_nets: {len(rows)} nets, {len(failures)} failure(s)")
sys.exit(1 if failures else 0)
