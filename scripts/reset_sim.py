#!/usr/bin/env python3
# =============================================================================
# reset_sim.py: four-state reset simulation of the RTL
# =============================================================================

import argparse
import glob
import json
import re
import os
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--edits")
parser.add_argument("--design", default="design.json")
parser.add_argument("--reset-cycles", type=int, default=8)
parser.add_argument("--run-cycles", type=int, default=100)
parser.add_argument("--timeout", type=int, default=600)
args = parser.parse_args()

project = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
out = os.path.abspath(args.out)
shutil.rmtree(out, ignore_errors=True)
os.makedirs(out)
failures = []


def verdict(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures.append(name)


def finish():
    print(f"reset_sim: {len(failures)} failure(s)")
    sys.exit(1 if failures else 0)


def run(command, log, timeout=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        with open(log, "w") as handle:
            handle.write(" ".join(command) + "\ntimed out\n")
        return None
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    return result


# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
# The RTL is copied so that the failure case can edit it. Each edit line reads
# FILE | TEXT | REPLACEMENT, and TEXT must occur exactly once.
design = json.load(open(os.path.join(project, args.design)))
files = design["files"]
package = [name for name in files if name.endswith("ere_pkg.sv")]
files = package + [name for name in files if name not in package]
source_dir = os.path.join(out, "rtl")
shutil.rmtree(source_dir, ignore_errors=True)
os.makedirs(source_dir)
sources = []
for name in files:
    copy = os.path.join(source_dir, os.path.basename(name))
    shutil.copyfile(os.path.join(project, name), copy)
    sources.append(copy)

if args.edits:
    for line in open(args.edits):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.rstrip("\n").split("|")]
        if len(fields) != 3:
            verdict("edits", False, f"unparsed edit: {line.strip()}")
            finish()
        copy = os.path.join(source_dir, os.path.basename(fields[0]))
        text = open(copy).read() if os.path.exists(copy) else ""
        if text.count(fields[1]) != 1:
            verdict("edits", False, f"'{fields[1]}' occurs {text.count(fields[1])} times in {fields[0]}")
            finish()
        open(copy, "w").write(text.replace(fields[1], fields[2]))
        print(f"edit: {fields[0]}: '{fields[1]}' -> '{fields[2]}'")

# -----------------------------------------------------------------------------
# Elaboration
# -----------------------------------------------------------------------------
# Icarus cannot elaborate the RTL's selects on multi-dimensional packed arrays,
# so Yosys writes it out after proc, unoptimized, and Icarus simulates that.
# Macros and the clock gate cell stay as instances of the project's models.
models = sorted(glob.glob(os.path.join(project, "sim/models/*.v")))
blackboxes = " ".join(f"--blackboxed-module {os.path.basename(model)[:-2]}" for model in models)
elaborated = os.path.join(out, "vienne_ere_elab.v")
script = (f"read_slang {' '.join(sources)} {' '.join(models)} --top {design['top']} {blackboxes}; "
          f"hierarchy -top {design['top']}; proc; bwmuxmap; opt_clean; write_verilog -noattr {elaborated}")
result = run(["yosys", "-q", "-p", script], os.path.join(out, "yosys.log"))
if result is None or result.returncode != 0 or not os.path.exists(elaborated):
    verdict("elaborate", False, f"yosys failed, see {out}/yosys.log")
    finish()

simulation = os.path.join(out, "reset_sim.vvp")
result = run(["iverilog", "-g2012", "-o", simulation, "-s", "reset_sim_tb",
              os.path.join(project, "scripts/reset_sim_tb.sv"), elaborated] + models,
             os.path.join(out, "compile.log"))
if result is None or result.returncode != 0:
    verdict("compile", False, f"iverilog failed, see {out}/compile.log")
    finish()

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
# The warm reset is as short as the interface allows, one cycle, and two.
runs = {"x_warm1": ["+inputs=x", "+warm_cycles=1"],
        "x_warm2": ["+inputs=x", "+warm_cycles=2"],
        "random_warm1": ["+inputs=random", "+seed=1", "+warm_cycles=1"],
        "random_warm2": ["+inputs=random", "+seed=2", "+warm_cycles=2"]}
for name, plusargs in runs.items():
    log = os.path.join(out, f"{name}.log")
    result = run(["vvp", "-n", simulation] + plusargs +
                 [f"+reset_cycles={args.reset_cycles}", f"+run_cycles={args.run_cycles}"], log, args.timeout)
    if result is None:
        verdict(name, False, f"no end within {args.timeout} s")
        continue
    lines = [line for line in result.stdout.splitlines() if line.startswith("RESET")]
    broken = {}
    for line in lines:
        match = re.fullmatch(r"RESET FAIL (\w+) (during|after) cycle (-?\d+):([\w ]+)", line)
        if match:
            for output in match.group(4).split():
                key = f"{name} {match.group(1)} {match.group(2)} {output}"
                broken.setdefault(key, []).append(int(match.group(3)))
        elif not line.startswith(("RESET PASS", "RESET FAIL")):
            print(f"  {line}")
    for key, cycles in broken.items():
        verdict(key, False, f"{len(cycles)} cycle(s) from cycle {cycles[0]}")
    if not broken:
        passed = result.returncode == 0 and lines[-1:] == [f"RESET PASS {plusargs[0][1:]}"]
        verdict(name, passed, "every rule held" if passed else f"no verdict, see {log}")

finish()
