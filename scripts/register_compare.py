#!/usr/bin/env python3
# =============================================================================
# register_compare.py: next state of every register in two netlists
# =============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_eval import Netlist, cell_functions  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--final", required=True)
parser.add_argument("--synth", required=True)
parser.add_argument("--pair", action="append", default=[],
                    help="FINAL=SYNTH, a register renamed by the ECO; FINAL=~SYNTH where it stores the inverse")
parser.add_argument("--skip", default="spare_", help="prefix of final-only registers that need no partner")
parser.add_argument("--hold", action="append", default=["scan_en=0", "test_mode=0"])
parser.add_argument("--vectors", type=int, default=1024)
args = parser.parse_args()

functions = cell_functions()
final = Netlist(args.final, functions, args.vectors)
synth = Netlist(args.synth, functions, args.vectors)
mask = final.mask
rng = random.Random(7)
failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


# -----------------------------------------------------------------------------
# Pairs and shared sources
# -----------------------------------------------------------------------------
# Registers pair by name, and the ECO's renamed ones as listed. Each pair's
# outputs, each port and each macro output take one random value in both
# netlists, so that every next state is a function of the same sources.
pairs = {name: (name, False) for name in final.registers if name in synth.registers}
for item in args.pair:
    left, right = item.split("=")
    inverted = right.startswith("~")
    right = right.lstrip("~")
    if left not in final.registers or right not in synth.registers:
        sys.exit(f"register_compare: no register {left} or {right}")
    pairs[left] = (right, inverted)
paired = {right for right, _ in pairs.values()}
unpaired = [name for name in final.registers if name not in pairs and not name.startswith(args.skip)]
for name in unpaired:
    fail(f"register {name} of the final netlist has no partner")
for name in synth.registers:
    if name not in paired:
        fail(f"register {name} of the synthesized netlist has no partner")

held = {}
for item in args.hold:
    port, level = item.split("=")
    held[port] = mask if level == "1" else 0

for left, (right, inverted) in pairs.items():
    shared = rng.getrandbits(args.vectors)
    final.values[final.registers[left][1]["QN"]] = ~shared & mask if inverted else shared
    synth.values[synth.registers[right][1]["QN"]] = shared

macro_outputs = {}
for netlist in (final, synth):
    for net, source in netlist.sources.items():
        if "/" in source:
            macro_outputs.setdefault(source, rng.getrandbits(args.vectors))
            netlist.values[net] = macro_outputs[source]

def port_value(name):
    if name in held:
        return held[name]
    base = name.split("[")[0]
    if base in held:
        return held[base]
    return None


# Undriven nets of the same name are the same port in both netlists.
undriven = {}


def seed_undriven(netlist):
    for pins in [entry[3] for entry in netlist.drivers.values()] + [entry[1] for entry in netlist.registers.values()]:
        for net in pins.values():
            if net not in netlist.drivers and net not in netlist.values:
                if net not in undriven:
                    held_value = port_value(net)
                    undriven[net] = held_value if held_value is not None else rng.getrandbits(args.vectors)
                netlist.values[net] = undriven[net]


seed_undriven(final)
seed_undriven(synth)

# -----------------------------------------------------------------------------
# Next states
# -----------------------------------------------------------------------------
# With scan_en held at 0 a scan flop takes D, as the synthesized flop does.
differ = 0
for left, (right, inverted) in sorted(pairs.items()):
    final_next = final.value(final.registers[left][1]["D"])
    synth_next = synth.value(synth.registers[right][1]["D"])
    if inverted:
        synth_next = ~synth_next & mask
    if final_next != synth_next:
        differ += 1
        if differ <= 20:
            fail(f"next state of {left} differs from {right} in "
                 f"{bin(final_next ^ synth_next).count('1')} of {args.vectors} vectors")
if differ > 20:
    fail(f"{differ - 20} more registers differ")

skipped = len([name for name in final.registers if name not in pairs and name.startswith(args.skip)])
print(f"register_compare: {len(pairs)} register pairs, {differ} differ, {len(unpaired)} without a partner, "
      f"{skipped} free spare flops skipped, {args.vectors} vectors")
print(f"register_compare: {len(failures)} failure(s)")
sys.exit(1 if failures else 0)
