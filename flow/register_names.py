#!/usr/bin/env python3
# =============================================================================
# register_names.py: base names for a resynthesis' unnamed registers
# =============================================================================
"""Yosys names most registers after the RTL but numbers a few by a counter
(the parser's lane array, whose struct has a partial reset, and two CRC
registers). A resynthesis of patched RTL shifts the counter, so the same
registers carry other numbers than in the base's synthesis, and equivalence
can't pair them by name. The unnamed registers of the new netlist are
renamed to the base's names in order, after each pair is checked to come
from the same source line with the same cell. The names carry no logic, and
equivalence still proves every pair."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--netlist", required=True)
args = parser.parse_args()

UNNAMED = re.compile(r'\(\* src = "([^"]*)" \*\)\s*\n\s*(DFF\w+)\s+(_(\d+)_)\s*\(', re.S)


def unnamed(text):
    found = [(int(match.group(4)), match.group(3), match.group(2), match.group(1).split("/")[-1])
             for match in UNNAMED.finditer(text)]
    return sorted(found)


base = unnamed(open(args.base).read())
text = open(args.netlist).read()
new = unnamed(text)
if not base:
    sys.exit(f"register_names: no unnamed register in {args.base}")
if len(base) != len(new):
    sys.exit(f"register_names: {len(base)} unnamed registers in the base, {len(new)} in {args.netlist}")

renames = {}
for (_, base_name, base_cell, base_source), (_, name, cell, source) in zip(base, new):
    if (base_cell, base_source) != (cell, source):
        sys.exit(f"register_names: {name} ({cell}, {source}) does not pair with {base_name} "
                 f"({base_cell}, {base_source})")
    if name != base_name:
        renames[name] = base_name

# Every old name must be an instance name only, and no new name may be taken.
for name, base_name in renames.items():
    if len(re.findall(r"(?<![\w$.\\])%s(?![\w$])" % re.escape(name), text)) != 1:
        sys.exit(f"register_names: {name} is used other than as one instance name")
    if base_name not in renames and re.search(r"(?<![\w$.\\])%s(?![\w$])" % re.escape(base_name), text):
        sys.exit(f"register_names: {base_name} is already used in {args.netlist}")

text = re.sub(r"(?<![\w$.\\])(_\d+_)(?=\s*\()", lambda match: renames.get(match.group(1), match.group(1)), text)
with open(args.netlist, "w") as handle:
    handle.write(text)
print(f"register_names: {len(renames)} of {len(new)} unnamed registers take the base's names")
