#!/usr/bin/env python3
# =============================================================================
# bist_netlist.py: bench BIST run on the routed netlist
# =============================================================================

import argparse
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default="build/route/results/asap7/vienne_ere/base/6_final.v")
parser.add_argument("--out", required=True)
parser.add_argument("--tie", help="NET=0|1: a netlist copy in which NET loses its driver and is tied")
parser.add_argument("--plusargs", default="")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--compile-timeout", type=int, default=7200)
parser.add_argument("--run-timeout", type=int, default=3600)
args = parser.parse_args()

project = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
out = os.path.abspath(args.out)
os.makedirs(out, exist_ok=True)
failures = []


def verdict(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures.append(name)


def finish():
    print(f"bist_netlist: {len(failures)} failure(s)")
    sys.exit(1 if failures else 0)


def run(command, log, timeout):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=project)
    except subprocess.TimeoutExpired:
        with open(log, "w") as handle:
            handle.write(" ".join(command) + f"\nno end within {timeout} s\n")
        return None
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    return result


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
design = json.load(open(os.path.join(project, "design.json")))
bench = design["bench"]
netlist = os.path.join(project, args.netlist)
kit_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
kit_files = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*_RVT_*.v")))
clock_gate = os.path.join(project, "sim/models/ICGx1_ASAP7_75t_R.v")
scan_flop = os.path.join(project, "scripts/bist_netlist_cells.v")
macro_models = [os.path.join(project, f"sim/models/{name}.v") for name in design["macros"]]
bench_files = [os.path.join(project, name) for name in bench["files"]]
wrapper = os.path.join(project, "scripts/bist_netlist_tb.sv")

missing = [path for path in [netlist, clock_gate, scan_flop, wrapper] + macro_models + bench_files
           if not os.path.isfile(path)]
if len(kit_files) != 5:
    missing.append(f"{kit_dir}/asap7sc7p5t_*_RVT_*.v ({len(kit_files)} of 5 found)")
verdict("inputs", not missing, "every file present" if not missing else "missing " + ", ".join(missing))
if missing:
    finish()

# -----------------------------------------------------------------------------
# Netlist copy
# -----------------------------------------------------------------------------
# The kit ships RVT models only. LVT and SLVT cells have the same function,
# so their instances are renamed to the RVT cell in a copy of the netlist.
text = open(netlist).read()
text, renamed = re.subn(r"^(\s*\w+_ASAP7_75t)_(L|SL)(\s)", r"\1_R\3", text, flags=re.M)

# Every clock gate size has the function of ICGx1, whose own model does not
# race, so the larger gates that the tree stage chose are read as ICGx1.
text, resized_gates = re.subn(r"^(\s*)ICGx(?!1_)\w+_ASAP7_75t_R(\s)", r"\1ICGx1_ASAP7_75t_R\2", text, flags=re.M)

macros = {}
for w in range(4):
    for r in range(4):
        macros[4 * w + r] = (f"u_context.g_write[{w}].g_read[{r}].u_bank.u_macro", "fakeregfile_64x64")
for lane in range(4):
    macros[16 + lane] = (f"u_freeline.g_lane[{lane}].u_fifo.u_macro", "fakeregfile_32x46")
for bank in range(2):
    macros[20 + bank] = (f"u_completion.g_bank[{bank}].u_queue.u_macro", "fakeregfile_128x64")

# Sequential cells other than the two with own models would run the kit's
# UDP tables, which race in a zero-delay run.
sequential = re.findall(r"^module (\w+)", open(os.path.join(kit_dir, "asap7sc7p5t_SEQ_RVT_TT_220101.v")).read(),
                        flags=re.M)
used = set(re.findall(r"^\s*(\w+_ASAP7_75t_R)\s", text, flags=re.M))
unmodelled = sorted(used & set(sequential) - {"SDFHx1_ASAP7_75t_R", "ICGx1_ASAP7_75t_R"})
verdict("sequential cells", not unmodelled,
        "SDFHx1 and ICGx1 only" if not unmodelled else "no non-blocking model for " + ", ".join(unmodelled))
if unmodelled:
    finish()

absent = [f"{name} ({cell})" for name, cell in macros.values()
          if not re.search(r"^\s*" + cell + r"\s+\\" + re.escape(name) + r"\s", text, flags=re.M)]
verdict("macros", not absent,
        f"22 macro instances in {args.netlist}, {renamed} LVT and SLVT cells read as RVT, "
        f"{resized_gates} larger clock gates read as ICGx1" if not absent
        else "not in the netlist: " + ", ".join(absent))
if absent:
    finish()

# Failure case: the net keeps its loads, and its driver's pin moves to an
# unloaded wire.
if args.tie:
    match = re.fullmatch(r"(\S+)=([01])", args.tie)
    if not match:
        verdict("tie", False, f"unparsed --tie {args.tie}")
        finish()
    net = "\\" + match.group(1) + " "
    uses = [m.start() for m in re.finditer(re.escape(net), text)]
    drivers = [position for position in uses
               if re.search(r"rdata_out\(\{[^;}]*$", text[text.rfind(";", 0, position):position])]
    if len(drivers) != 1:
        verdict("tie", False, f"{match.group(1)} is not driven by exactly one macro read port")
        finish()
    position = drivers[0]
    text = text[:position] + "bist_netlist_open " + text[position + len(net):]
    module_end = text.rindex("endmodule")
    text = (text[:module_end] + f" wire bist_netlist_open;\n assign {net}= 1'b{match.group(2)};\n\n"
            + text[module_end:])
    print(f"edit: {match.group(1)} tied to {match.group(2)}")

netlist_copy = os.path.join(out, "netlist.v")
with open(netlist_copy, "w") as handle:
    handle.write(text)

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
# Zero delay: the kit's specify blocks are ignored and no SDF is read. The
# scan flop and clock gate models are read before the kit's libraries, so the
# kit's SDFHx1 and ICGx1 are the duplicates that are dropped (MODDUP). The C++
# is built unoptimized, which takes minutes instead of half an hour.
build = os.path.join(out, "obj")
binary = os.path.join(build, "bist_netlist")
sources = bench_files + [wrapper, netlist_copy, scan_flop, clock_gate] + macro_models
command = (["verilator", "--binary", "--timing", "--x-initial", "unique", "--x-assign", "unique",
            "-Wno-fatal", "-Wno-SPECIFYIGN", "--timescale", bench.get("timescale", "1ns/1ps"),
            "--top-module", "bist_netlist_tb", "-j", str(args.jobs), "--Mdir", build, "-o", "bist_netlist",
            "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
           + [f"-I{os.path.join(project, path)}" for path in bench["inc"]] + sources
           + [option for path in kit_files for option in ("-v", path)])

digest = hashlib.sha256(" ".join(command).encode())
for path in sources + kit_files:
    digest.update(open(path, "rb").read())
stamp = os.path.join(out, "build.stamp")
if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest():
    print(f"build: {binary} is up to date")
else:
    if os.path.exists(stamp):
        os.remove(stamp)
    shutil.rmtree(build, ignore_errors=True)
    result = run(command, os.path.join(out, "compile.log"), args.compile_timeout)
    if result is None:
        verdict("compile", False, f"no end within {args.compile_timeout} s, see {out}/compile.log")
        finish()
    if result.returncode != 0 or not os.path.exists(binary):
        verdict("compile", False, f"verilator failed, see {out}/compile.log")
        finish()
    duplicates = re.findall(r"%Warning-MODDUP: (\S+?):\d+:\d+: Duplicate declaration of module: '(\w+)'",
                            result.stderr)
    expected = {(os.path.join(kit_dir, "asap7sc7p5t_SEQ_RVT_TT_220101.v"), cell)
                for cell in ("ICGx1_ASAP7_75t_R", "SDFHx1_ASAP7_75t_R")}
    if len(duplicates) != 2 or set(duplicates) != expected:
        verdict("compile", False, f"unexpected duplicate modules {duplicates}, see {out}/compile.log")
        finish()
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    verdict("compile", True, f"{len(sources)} sources and 5 kit libraries, own SDFHx1 and ICGx1 models")

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
plusargs = ["+test=bist"] + args.plusargs.split() + ["+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
log = os.path.join(out, "simulation.log")
result = run([binary] + plusargs, log, args.run_timeout)
if result is None:
    verdict("simulation", False, f"no end within {args.run_timeout} s, see {log}")
    finish()
lines = result.stdout.splitlines()
for line in lines:
    if line.startswith(("BENCH FAIL", "FIGURE", "run ", "second BIST")):
        print(f"  {line}")
verdicts = [line for line in lines if line.startswith("BENCH")]
passed = result.returncode == 0 and verdicts[-1:] == ["BENCH PASS"] and "BENCH FAIL" not in " ".join(verdicts)
verdict("bench", passed, f"+test=bist {'passed' if passed else 'failed'}, see {log}")

test_pins = [line for line in lines if " TEST_PINS " in line]
verdict("test pins", not test_pins,
        "scan_en and test_mode low in every cycle" if not test_pins else test_pins[0])

figures = [int(m.group(1)) for m in (re.fullmatch(r"FIGURE bist_cycles (\d+)", line) for line in lines) if m]
cycles = [int(m.group(1)) for m in (re.fullmatch(r"run \S+: (\d+) cycles.*", line) for line in lines) if m]
verdict("bist_cycles", len(figures) == 1 and figures[0] < 20000,
        f"{figures[0]} cycles (limit 19,999), {cycles[0] if cycles else 'unknown'} cycles simulated"
        if figures else "no FIGURE bist_cycles line")

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# The bench reads BIST_FAIL once after each march. Every read must exist and
# show the macro's bit clear.
fail_maps = [int(m.group(1), 16) for m in
             (re.fullmatch(r"MONITOR \d+ BIST_FAIL ([0-9a-f]{6})", line) for line in lines) if m]
if len(fail_maps) < 2:
    verdict("fail map", False, f"{len(fail_maps)} BIST_FAIL reads seen, the run makes two marches")
print("bit  macro                                           cell                result")
for bit, (name, cell) in macros.items():
    failed = [index + 1 for index, value in enumerate(fail_maps) if value >> bit & 1]
    outcome = "pass" if fail_maps and not failed else f"FAIL in march {failed}" if failed else "not read"
    print(f"{bit:3d}  {name:46s}  {cell:18s}  {outcome}")
    if failed or not fail_maps:
        verdict(f"macro {bit}", False, f"{name} fails in march {failed}" if failed else f"{name} not read")
if fail_maps and not any(fail_maps):
    verdict("macros", True, f"all 22 pass in {len(fail_maps)} marches")

finish()
