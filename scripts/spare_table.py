#!/usr/bin/env python3
# =============================================================================
# spare_table.py: spare-cell island table for the integration notes
# =============================================================================

import argparse
import csv
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--spares", required=True)
parser.add_argument("--check", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--used", default="")
parser.add_argument("--run", default="")
args = parser.parse_args()

project = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))


def fail(message):
    print(f"spare_table: {message}", file=sys.stderr)
    sys.exit(1)


def relative(path):
    path = os.path.abspath(path)
    if path.startswith(project + os.sep):
        return path[len(project) + 1:]
    return path


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def paragraph(text, width=76):
    lines = []
    current = ""
    for word in text.split():
        if current and len(current) + 1 + len(word) > width:
            lines.append(current)
            current = word
        else:
            current = f"{current} {word}" if current else word
    lines.append(current)
    return "\n".join(lines)


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# spares.txt is written by the flow when the islands are inserted, and the
# check's tables by scripts/spare_check.tcl on the database that is checked.
placed_for = {"dense": "unit cluster", "other": "other cluster", "reach": "reach"}
origins = {}
try:
    with open(args.spares) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5 or fields[3] not in placed_for:
                fail(f"unparsed line in {args.spares}: {line.strip()}")
            origins[int(fields[0])] = (float(fields[1]), float(fields[2]), fields[3], int(fields[4]))

    with open(os.path.join(args.check, "islands.csv")) as handle:
        islands = list(csv.DictReader(handle))
    with open(os.path.join(args.check, "kinds.csv")) as handle:
        kinds = list(csv.DictReader(handle))
    with open(os.path.join(args.check, "used.csv")) as handle:
        checked_used = {row["instance"]: row for row in csv.DictReader(handle)}
    summary = {}
    with open(os.path.join(args.check, "summary.txt")) as handle:
        for line in handle:
            key, value = line.split(None, 1)
            summary[key] = value.strip()
except (OSError, ValueError) as error:
    fail(str(error))

if not islands or not origins:
    fail("no islands")
if "used" not in islands[0] or "used" not in kinds[0]:
    fail(f"the tables in {args.check} have no used and free columns")
if summary.get("failures") != "0":
    fail(f"the spare check of {summary.get('database')} did not pass")

# The database must hold exactly the islands that were inserted, where they
# were inserted.
checked = {int(row["island"]): row for row in islands}
if set(checked) != set(origins):
    fail(f"islands differ between {args.spares} and the check: "
         f"{sorted(set(checked) ^ set(origins))[:5]}")
for island, row in checked.items():
    x, y, _, _ = origins[island]
    if abs(float(row["x_um"]) - x) > 0.001 or abs(float(row["y_um"]) - y) > 0.001:
        fail(f"island {island} lies at {row['x_um']} {row['y_um']}, inserted at {x} {y}")

# -----------------------------------------------------------------------------
# Spares taken by an ECO
# -----------------------------------------------------------------------------
# The list is the one the check was run with: every listed spare must be a
# gate or flop of an island that the check found wired into the logic.
ties = {"tiehi", "tielo"}
per_island = {kind["kind"]: int(kind["per_island"]) for kind in kinds}
used = {}
if args.used:
    try:
        with open(args.used) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(str(error))
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        match = re.fullmatch(r"spare_(\d+)_([a-z]+[0-9]*)_(\d+)", fields[0]) if len(fields) == 2 else None
        if not match or fields[0] in used:
            fail(f"unparsed line {number} in {args.used}: {line.strip()}")
        island, kind, index = int(match[1]), match[2], int(match[3])
        if island not in checked or kind not in per_island or kind in ties or index >= per_island[kind]:
            fail(f"{fields[0]} in {args.used} is no spare gate or flop of an island")
        used[fields[0]] = (island, kind, fields[1])
    if not used:
        fail(f"no spare listed in {args.used}")
    if set(used) != set(checked_used):
        fail(f"the spare check of {summary.get('database')} was run with another list: "
             f"{sorted(set(used) ^ set(checked_used))[:5]}")
    for name, (island, kind, role) in used.items():
        row = checked_used[name]
        if row["state"] != "taken":
            fail(f"{name} is {row['state']} in the spare check of {summary.get('database')}, not taken")
        if int(row["island"]) != island or row["kind"] != kind or row["role"] != role:
            fail(f"{name} is {row['island']} {row['kind']} {row['role']} in the spare check")
elif checked_used:
    fail(f"the spare check of {summary.get('database')} was run with a used list, so --used must be given")

# -----------------------------------------------------------------------------
# Document
# -----------------------------------------------------------------------------
database = relative(summary["database"])
source = f"the database {database}"
if args.run:
    source = f"the database {database} of run {args.run}"

header = [".. Generated by scripts/spare_table.py (make spare-table). Edit the generator, not this file.",
          ".. " + "=" * 76,
          ".. spare_islands.rst: spare-cell islands of the base layers",
          ".. " + "=" * 76,
          f".. From {relative(args.spares)} and the spare check of",
          f".. {database}"]
if args.run:
    header.append(f".. of run {args.run}")

if args.used:
    header.append(f".. with the used list {relative(args.used)}")

count = len(islands)
cells = sum(int(kind["per_island"]) for kind in kinds)
spare_area = float(summary["spare_area"])
cell_area = float(summary["cell_area"])
text = "\n".join(header) + "\n\n"
text += paragraph(
    f"The base layers hold {count} islands of spare cells, as placed in {source}. "
    f"Each island is one row of {cells} fixed cells with its own tie-high and tie-low cells. "
    f"The spares take {spare_area:.1f} um2, {100.0 * spare_area / cell_area:.2f}% of the "
    f"{cell_area:.1f} um2 of standard cells, and every functional cell lies within "
    f"{summary['worst_um']} um of a complete island (the limit is {summary['reach_um']} um).") + "\n\n"

placed = {origin: sum(1 for island in checked if origins[island][2] == origin) for origin in placed_for}
text += paragraph(
    f"Of the {count} islands, {placed['dense']} are placed at the centres of cell clusters of the "
    f"write stage, context unit, completion queue and register block, {placed['other']} at the "
    f"centres of clusters of the other cells, and {placed['reach']} where the rows were still beyond "
    f"the planned reach of those.") + "\n\n"

text += paragraph("The cells of one island are listed below. Gate inputs are tied and their outputs "
                  "are left open. The flop has D tied low, SE on scan_en and CLK on the free register "
                  "tree, and it is stitched into a scan chain." +
                  (" Taken and Free count the spares of each kind that the change took and that "
                   "remain." if used else "")) + "\n\n"
if used:
    text += table(["Kind", "Cell", "Per island", "In all", "Taken", "Free"],
                  [[f"`{kind['kind']}`", f"`{kind['master']}`", kind["per_island"], kind["total"],
                    kind["used"], kind["free"]] for kind in kinds]) + "\n\n"
else:
    text += table(["Kind", "Cell", "Per island", "In all"],
                  [[f"`{kind['kind']}`", f"`{kind['master']}`", kind["per_island"], kind["total"]]
                   for kind in kinds]) + "\n\n"

spares_per_island = sum(count for kind, count in per_island.items() if kind not in ties)
if used:
    takable = sum(int(kind["total"]) for kind in kinds if kind["kind"] not in ties)
    text += paragraph(
        f"The metal-only change in {source} took {len(used)} of the {takable:,} spare gates and flops, "
        f"listed below with the role of each, and {takable - len(used):,} remain free for a later "
        f"change. A taken flop stays in its scan chain. The tie cells are never taken, "
        f"but a taken gate can use its island's ties.") + "\n\n"
    text += table(["Instance", "Island", "Kind", "Role"],
                  [[f"`{name}`", island, f"`{kind}`", f"`{role}`"]
                   for name, (island, kind, role) in sorted(used.items(), key=lambda item: (item[1][0], item[0]))]) + "\n\n"

text += paragraph(
    "The islands are listed below. The position is the south-west corner of the row in um from "
    "the die origin. An island is placed for a cluster of the four units (unit cluster) or of the "
    "other cells (other cluster) in the first global placement, or for rows still beyond the "
    "planned reach (reach). The unit served is the one with most of the cells whose nearest "
    "island it is, with its share of them. Cells of the top level (port registers and the buffers "
    "added by repair) are not counted, and an island that serves only such cells is marked top." +
    (f" Taken names the spares that the change took from the island, and Free counts the spare "
     f"gates and flops that it still holds, of {spares_per_island}." if used else "")) + "\n\n"
rows = []
for island in sorted(checked):
    row = checked[island]
    unit = f"{row['unit']} ({row['unit_share']}%)" if row["unit"] != "top" else "top"
    cells_row = [island, f"{float(row['x_um']):.3f}", f"{float(row['y_um']):.3f}",
                 placed_for[origins[island][2]], unit, row["cells_served"]]
    if used:
        taken = []
        if row["used"] != "none":
            for entry in row["used"].split("; "):
                kind, number = entry.split()
                taken.append(kind if number == "1" else f"{number} {kind}")
        free = sum(int(entry.split()[1]) for entry in row["free"].split("; "))
        cells_row += [", ".join(taken) or "-", f"all {free}" if free == spares_per_island else str(free)]
    else:
        cells_row.append(f"all {cells}" if row["complete"] == "yes" else row["contents"])
    rows.append(cells_row)
columns = ["Island", "x (um)", "y (um)", "Placed for", "Unit served", "Cells served"]
text += table(columns + (["Taken", "Free"] if used else ["Contents"]), rows) + "\n"

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as handle:
    handle.write(text)
print(f"spare_table: {count} islands ({placed['dense']} unit cluster, {placed['other']} other cluster, "
      f"{placed['reach']} reach), {len(used)} spares taken, in {relative(args.out)}")
