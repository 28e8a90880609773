#!/usr/bin/env python3
# =============================================================================
# eco_netlist.py: the ECO's patched synthesis netlist, from the base's
# =============================================================================
# Applies a spare plan (flow/spare_procs.tcl, section "A plan of spares") to
# the base's synthesis netlist, as an ECO tool writes a patched netlist: each
# gate and flop of the plan becomes a new cell of the spare's master, named
# as the spare that the plan gives it, so that each new cell has one name in
# this netlist and in the ECO's final netlist; each moved pin of a base
# register takes its new net. The ECO database is never read, so that equiv
# compares two netlists made apart.
#
# Live nets: a live net of the plan keeps its name where the synthesis
# netlist has it with the same driver; where the final netlist's net differs
# (a buffer that placement added), the plan's synth_live table names the
# synthesis netlist's source by its driving instance and pin.
#
# --live writes the live table of the synthesis netlist (name, net, driver)
# in the plan's form, for scripts/eco_nets.py to check each net's function.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_eval import cell_functions, kind, instances as netlist_instances  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--synth", required=True, help="the base's synthesis netlist")
parser.add_argument("--plan", required=True, help="the ECO's plan (Tcl tables)")
parser.add_argument("--spares", required=True, help="flow/spares.tcl, for the spares' masters")
parser.add_argument("--clock", default="clk", help="the clock port that the new flops take")
parser.add_argument("--flop", default="DFFHQNx1_ASAP7_75t_L", help="master of the new flops")
parser.add_argument("--out", required=True)
parser.add_argument("--live", help="writes the synthesis netlist's live table here")
args = parser.parse_args()


def fail(message):
    sys.exit(f"eco_netlist: {message}")


def tcl_name(text):
    return text.replace("{", "").replace("}", "").replace("\\[", "[").replace("\\]", "]")


def table(text, name, width):
    found = re.search(r"^set %s \{\n(.*?)^\}" % name, text, re.M | re.S)
    if not found:
        fail(f"no {name} table in {args.plan}")
    rows = []
    for line in found.group(1).splitlines():
        line = line.split("#")[0] if line.strip().startswith("#") else line
        if not line.strip():
            continue
        if width == "gates":
            row = re.match(r"\s*(\S+)\s+(\S+)\s+\{(.*)\}\s*$", line)
            if not row:
                fail(f"unparsed gate row in {args.plan}: {line.strip()}")
            pins = row.group(3).split()
            if len(pins) % 2:
                fail(f"odd pin list in {args.plan}: {line.strip()}")
            rows.append((row.group(1), row.group(2), list(zip(pins[0::2], pins[1::2]))))
            continue
        fields = [tcl_name(field) for field in re.findall(r"\{[^}]*\}|\S+", line)]
        if len(fields) != width:
            fail(f"unparsed {name} row in {args.plan}: {line.strip()}")
        rows.append(fields)
    return rows


# -----------------------------------------------------------------------------
# Plan and masters
# -----------------------------------------------------------------------------
plan = open(args.plan).read()
live = table(plan, "live", 3)
synth_live = {name: source for name, source in table(plan, "synth_live", 2)}
flops = table(plan, "flops", 2)
gates = table(plan, "gates", "gates")
loads = table(plan, "loads", 3)

found = re.search(r"^set island_cells \{\n(.*?)^\}", open(args.spares).read(), re.M | re.S)
if not found:
    fail(f"no island_cells table in {args.spares}")
masters = {}
for line in found.group(1).splitlines():
    fields = line.split()
    if len(fields) == 4:
        masters[fields[0]] = fields[1]
if not masters:
    fail(f"no masters in {args.spares}")

# Output pins of the kit's cells, from Liberty
outputs = {cell: set(pins) for cell, pins in cell_functions().items()}


# -----------------------------------------------------------------------------
# Base synthesis netlist
# -----------------------------------------------------------------------------
try:
    text = open(args.synth).read()
except OSError as error:
    fail(str(error))
instances = {}   # name -> (cell, {pin: net token}, span of its connection list)
drivers = {}     # net -> (instance, pin)
wires = set()
for match in re.finditer(r"^\s*(?:wire|input|output)\s+(?:\[\d+:\d+\]\s+)?(\\\S+ |\w+)\s*;", text, re.M):
    wires.add(match.group(1).strip().lstrip("\\"))
for cell, name, pins, span in netlist_instances(text):
    instances[name] = (cell, pins, span)
    for pin, net in pins.items():
        if pin in outputs.get(kind(cell), ()) or (kind(cell).startswith("DFFHQN") and pin == "QN") \
                or pin.startswith("rd_out"):
            drivers[net] = (name, pin)
if not instances:
    fail(f"no cells in {args.synth}")


def token(net):
    """A net as the netlist writes it: an escaped name ends in a space."""
    return net if re.fullmatch(r"[A-Za-z_]\w*", net) else f"\\{net} "


# -----------------------------------------------------------------------------
# Nets of the plan in the synthesis netlist
# -----------------------------------------------------------------------------
nets = {}
live_rows = []
for name, net, driver in live:
    if name in synth_live:
        source = synth_live[name]
        inst_name, _, pin = source.rpartition("/")
        if inst_name not in instances:
            fail(f"{name}: no instance {inst_name} in {args.synth}")
        found = instances[inst_name][1].get(pin)
        if found is None or drivers.get(found) != (inst_name, pin):
            fail(f"{name}: {source} drives no net in {args.synth}")
        nets[name] = found
        live_rows.append((name, found, inst_name))
    else:
        if net not in drivers:
            fail(f"{name}: no net {net} in {args.synth}, and no synth_live row")
        if drivers[net][0] != driver:
            fail(f"{name}: {net} is driven by {drivers[net][0]} in {args.synth}, not {driver}; "
                 "give its source in synth_live")
        nets[name] = net
        live_rows.append((name, net, driver))

new_nets = []
for name, spare in flops:
    if name in nets or name in wires:
        fail(f"flop {name}: the name is taken")
    nets[name] = name
    new_nets.append(name)
for spare, net, pins in gates:
    if net in nets or net in wires:
        fail(f"gate {spare}: net {net} exists")
    nets[net] = net
    new_nets.append(net)

# -----------------------------------------------------------------------------
# New cells and moved pins
# -----------------------------------------------------------------------------
cells = []
flop_names = {spare: name for name, spare in flops}
for spare, net, pins in gates:
    found = re.match(r"spare_\d+_([a-z0-9]+)_\d+$", spare)
    if not found or found.group(1) not in masters:
        fail(f"gate {spare}: no master for its kind")
    master = masters[found.group(1)]
    connections = []
    for pin, source in pins:
        if source in ("hi", "lo"):
            connections.append((pin, "1'b1" if source == "hi" else "1'b0"))
        elif source in nets:
            connections.append((pin, token(nets[source])))
        else:
            fail(f"gate {spare}: no source {source}")
    out = sorted(outputs.get(kind(master), ()))
    if len(out) != 1:
        fail(f"gate {spare}: {master} has outputs {out}")
    connections.append((out[0], token(net)))
    cells.append((master, spare, connections))

flop_d = {}
moved = {}
for inst_name, pin, net in loads:
    if net not in nets:
        fail(f"load {inst_name}/{pin}: no net {net}")
    if inst_name in flop_names:
        flop_d[inst_name] = net
    elif inst_name in instances:
        if pin not in instances[inst_name][1]:
            fail(f"load {inst_name}: no pin {pin}")
        moved[inst_name] = (pin, net)
    else:
        fail(f"load {inst_name}: no such instance in {args.synth} or the plan's flops")
for name, spare in flops:
    if spare not in flop_d:
        fail(f"flop {spare}: no D in the loads table")
    cells.append((args.flop, spare, [("CLK", token(args.clock)), ("D", token(nets[flop_d[spare]])),
                                     ("QN", token(name))]))

# Each moved pin's connection is rewritten in place, last first so that the
# spans stay valid.
patched = text
for inst_name, (pin, net) in sorted(moved.items(), key=lambda item: -instances[item[0]][2][0]):
    start, end = instances[inst_name][2]
    body = patched[start:end]
    old = instances[inst_name][1][pin]
    body, count = re.subn(r"\.%s\((\\\S+ |[^()]*?)\)" % pin, f".{pin}({token(nets[net])})", body)
    if count != 1:
        fail(f"load {inst_name}/{pin}: {count} connections")
    patched = patched[:start] + body + patched[end:]
    print(f"eco_netlist: {inst_name}/{pin} from {old} to {nets[net]}")

ends = [match.start() for match in re.finditer(r"^endmodule", patched, re.M)]
if len(ends) != 1:
    fail(f"{len(ends)} modules in {args.synth}; a flat netlist has one")
lines = [f"  // ECO: {os.path.basename(args.plan)}"]
lines += [f"  wire {token(net)};" for net in new_nets]
for master, name, connections in cells:
    lines.append(f"  {master} {name} (")
    lines.append(",\n".join(f"    .{pin}({net})" for pin, net in connections))
    lines.append("  );")
patched = patched[:ends[0]] + "\n".join(lines) + "\n" + patched[ends[0]:]

head = (f"// Generated by scripts/eco_netlist.py from {os.path.basename(args.synth)} (the base's synthesis\n"
        f"// netlist) and {args.plan.split('/')[-2]}/{os.path.basename(args.plan)}; do not edit. The plan's gates and\n"
        "// flops are added under their spares' names, and the moved pins take their new nets.\n")
os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as handle:
    handle.write(head + patched)
print(f"eco_netlist: {len(cells) - len(flops)} gates and {len(flops)} flops added, {len(moved)} pins moved, "
      f"{len(synth_live)} live nets by their source; {args.out}")

if args.live:
    with open(args.live, "w") as handle:
        handle.write("# Generated by scripts/eco_netlist.py: the plan's live nets in the synthesis netlist\n")
        handle.write("set live {\n")
        for name, net, driver in live_rows:
            handle.write(f"    {name} {{{net}}} {{{driver}}}\n")
        handle.write("}\n")
