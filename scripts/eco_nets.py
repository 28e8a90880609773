#!/usr/bin/env python3
# =============================================================================
# eco_nets.py: functions of the base nets that an ECO reads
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
parser.add_argument("--out")
parser.add_argument("--run", default="")
parser.add_argument("--vectors", type=int, default=2048)
args = parser.parse_args()

project = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


# -----------------------------------------------------------------------------
# Netlist and random sources
# -----------------------------------------------------------------------------
# Every register output, port and macro output is a random source, and the
# gates are evaluated bitwise over all vectors at once. The word address is
# 0x01A in three of ten vectors and drawn from a short list of its neighbours
# in most others, so that decodes of it are seen true.
netlist = Netlist(args.netlist, cell_functions(), args.vectors)
width = args.vectors
mask = netlist.mask
rng = random.Random(1)
drivers = netlist.drivers
registers = {name: pins["QN"] for name, (_, pins) in netlist.registers.items()}
values = netlist.values
value = netlist.value


def register(name):
    if name not in registers:
        sys.exit(f"eco_nets: no register {name} in {args.netlist}")
    return ~value(registers[name]) & mask


words = [0x1A, 0x1B, 0x0A, 0x3A, 0x10, 0x12, 0x18, 0x1E, 0x5A, 0x9A, 0x21, 0x02]
for source in ("u_registers.held_word", "reg_addr_s0"):
    drawn = [0x1A if draw < 0.3 else rng.choice(words) if draw < 0.75 else rng.getrandbits(10)
             for draw in (rng.random() for _ in range(width))]
    for bit in range(10):
        name = f"{source}[{bit + (2 if source == 'reg_addr_s0' else 0)}]"
        if name not in registers:
            sys.exit(f"eco_nets: no register {name} in {args.netlist}")
        values[registers[name]] = ~sum(((word >> bit) & 1) << vector for vector, word in enumerate(drawn)) & mask

# -----------------------------------------------------------------------------
# Functions of the register block (Vienne-ERE specification, section 14.5)
# -----------------------------------------------------------------------------
held = register("u_registers.held_valid")


def pick(held_name, port_name):
    return (held & register(held_name)) | (~held & mask & register(port_name))


reset = register("reset_stage") | register("reset_top")
early = ~register("reset_capture") & mask
access = ~reset & ~early & (held | register("reg_req_s0")) & mask
write = pick("u_registers.held_write", "reg_we_s0")
word = [pick(f"u_registers.held_word[{bit}]", f"reg_addr_s0[{bit + 2}]") for bit in range(10)]
data = [pick(f"u_registers.held_data[{bit}]", f"reg_wdata_s0[{bit}]") for bit in range(4)]
high = mask
for bit in range(4, 10):
    high &= word[bit] if bit == 4 else ~word[bit]
high &= mask


def lane(bit):
    return register(f"u_registers.lane_event[{bit}]")


crc = [register(f"u_registers.crc_lanes[{bit}]") for bit in range(4)]
functions_of = {
    "word_3": word[3], "word_1": word[1], "word_2_n": ~word[2] & mask, "word_0_n": ~word[0] & mask,
    "write_high": access & write & high, "word_high": high, "read_n": ~(access & ~write) & mask,
    "reset_low": reset, "reset_high": reset,
    "crc_none_0": ~crc[0] & mask, "crc_none_1": ~crc[1] & mask, "crc_none_23": ~(crc[2] | crc[3]) & mask,
    "length_none_0": ~lane(0) & mask, "length_none_e": ~register("u_registers.length_event") & mask,
    "length_none_123": ~(lane(7) | lane(14) | lane(21)) & mask,
    "sequence_none_0": ~lane(2) & mask, "sequence_none_1": ~lane(9) & mask,
    "sequence_none_23": ~(lane(16) | lane(23)) & mask,
    "framing_none": ~register("u_registers.framing_event") & mask,
}
for bit in range(4):
    functions_of[f"data_{bit}_n"] = ~data[bit] & mask
meaning = {
    "word_3": "access_word[3]", "word_1": "access_word[1]", "word_2_n": "access_word[2] inverted",
    "word_0_n": "access_word[0] inverted", "write_high": "write performed, access_word[9:4] = 1",
    "word_high": "access_word[9:4] = 1", "read_n": "no read performed", "reset_low": "reset",
    "reset_high": "reset", "crc_none_0": "no CRC error on lane 0", "crc_none_1": "no CRC error on lane 1",
    "crc_none_23": "no CRC error on lanes 2 and 3", "length_none_0": "no saturation on lane 0",
    "length_none_e": "no header length error", "length_none_123": "no saturation on lanes 1 to 3",
    "sequence_none_0": "no sequence error on lane 0", "sequence_none_1": "no sequence error on lane 1",
    "sequence_none_23": "no sequence error on lanes 2 and 3", "framing_none": "no framing error",
}
for bit in range(4):
    meaning[f"data_{bit}_n"] = f"access_data[{bit}] inverted"

# The read data registers' old D: the read value of the base, which must be
# zero without a read and at a read of word 0x01A, where the flags are ORed
# in.
reads = access & ~write & mask
word_1a = mask
for bit in range(10):
    word_1a &= word[bit] if (0x1A >> bit) & 1 else ~word[bit]
reads_1a = reads & word_1a & mask
if reads_1a == 0:
    fail("the vectors never read word 0x01A")

# -----------------------------------------------------------------------------
# The ECO's table of live nets
# -----------------------------------------------------------------------------
text = open(args.eco).read()
table = re.search(r"^set live \{\n(.*?)^\}", text, re.M | re.S)
if not table:
    sys.exit(f"eco_nets: no live-net table in {args.eco}")
rows = []
for line in table.group(1).splitlines():
    fields = line.replace("{", "").replace("}", "").split()
    if not fields:
        continue
    if len(fields) != 3:
        sys.exit(f"eco_nets: unparsed row in {args.eco}: {line.strip()}")
    rows.append([field.replace("\\[", "[").replace("\\]", "]") for field in fields])

for name, net, driver in rows:
    if net not in drivers:
        fail(f"{name}: no net {net}")
        continue
    if drivers[net][0] != driver:
        fail(f"{name}: {net} is driven by {drivers[net][0]}, not {driver}")
        continue
    if name.startswith("rdata_"):
        if value(net) & ~reads & mask:
            fail(f"{name}: {net} is not zero without a read")
        elif value(net) & reads_1a:
            fail(f"{name}: {net} is not zero at a read of word 0x01A")
        else:
            print(f"PASS {name}: {net} is zero without a read and at a read of word 0x01A "
                  f"({bin(reads_1a).count('1')} such reads)")
        continue
    if name not in functions_of:
        fail(f"{name}: no function is known for it")
        continue
    if value(net) != functions_of[name]:
        fail(f"{name}: {net} is not {meaning[name]}")
    else:
        print(f"PASS {name}: {net} is {meaning[name]}")

# Each function must have been seen both true and false.
for name, function in functions_of.items():
    if function in (0, mask):
        fail(f"{name}: the vectors never make it {'true' if function == 0 else 'false'}")

# -----------------------------------------------------------------------------
# Table of the specification
# -----------------------------------------------------------------------------
if args.out and not failures:
    header = ["Name", "Net", "Driver", "Function"]
    body = [[f"`{name}`", f"`{net}`", f"`{drivers[net][1]}`",
             "read value, 0 without a read and at 0x01A" if name.startswith("rdata_") else meaning[name]]
            for name, net, driver in rows]
    widths = [max(len(cell) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * size for size in widths)
    line = lambda cells: "  ".join(cell.ljust(size) for cell, size in zip(cells, widths)).rstrip()
    source = os.path.relpath(os.path.abspath(args.netlist), project)
    lines = [".. Generated by scripts/eco_nets.py (make eco-nets). Edit the generator, not this file.",
             f".. From {source}" + (f" of run {args.run}" if args.run else ""), "",
             rule, line(header), rule] + [line(row) for row in body] + [rule, ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"eco_nets: {len(rows)} nets in {os.path.relpath(args.out, project)}")

print(f"eco_nets: {len(rows)} nets, {len(failures)} failure(s)")
sys.exit(1 if failures else 0)
