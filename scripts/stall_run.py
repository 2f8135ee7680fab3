#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

import numpy as np

root = Path(__file__).resolve().parent.parent
parser = argparse.ArgumentParser()
parser.add_argument("netlist", nargs="?", type=Path, default=root / "build/flow/6_final.v")
parser.add_argument("--sources", type=Path, default=root,
                    help="folder holding design.json, tb/models, model/ and tests/cases, such as the patched copy build/id/src")
parser.add_argument("--out", type=Path, default=Path(os.environ.get("CHECK_DIR", root / "build/checks")) / "stall_run")
parser.add_argument("--rtl-only", action="store_true", help="leave the netlist out")
args = parser.parse_args()

sources = args.sources.resolve()
sys.path.insert(0, str(sources / "model"))
import make_cases

netlist = args.netlist.resolve()
work = args.out.resolve()
stdcell = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
classes = int(os.environ.get("NUM_CLASSES", "4"))
design = json.loads((sources / "design.json").read_text())
identification = hasattr(make_cases.model, "id_value")
period_ns = design["clocks"][0]["period_ns"]
cases = ("workload", "stalls")
random_seeds = (1, 2, 3)
problems = []


def fail(message):
    print(f"stall_run: FAIL, {message}")
    sys.exit(1)


def case_lines(case, name):
    text = (sources / "tests/cases" / case / name).read_text()
    return [int(line, 16) for line in text.splitlines() if line and not line.startswith("//")]


# drop pattern, from the case generator
names = [build.__name__ for build in make_cases.RUNS]
seed = make_cases.SEED + names.index("stalls")
run, _ = make_cases.stalls(np.random.default_rng(seed), classes)
if run.rows != case_lines("stalls", "drive.hex"):
    fail(f"{sources}/tests/cases/stalls differs from what its model/make_cases.py writes for seed {seed}")

release = [i for i in range(1, len(run.rows)) if run.rows[i] >> 31 and not run.rows[i - 1] >> 31][-1]
valid = [bool(row >> 29 & 1) for row in run.rows[release:]]
bursts = []
length = 0
for flag in valid + [True]:
    if not flag:
        length += 1
    elif length:
        bursts.append(length)
        length = 0
dropped = sum(bursts)
singles = bursts.count(1)
longer = [burst for burst in bursts if burst > 1]
rate = dropped / len(valid)
print(f"stall pattern: model/make_cases.py seed {seed}, {len(valid)} cycles after rst_n, {dropped} dropped "
      f"({100 * rate:.2f}%, 1 in {1 / max(rate, 1e-9):.2f})")
print(f"  {singles} single drops, {len(longer)} bursts of 2 or more cycles, longest {max(bursts, default=0)}")
if not singles or not longer:
    problems.append("the stalls case lacks single drops or bursts")
if rate > 1 / 8:
    problems.append(f"the stalls case drops {dropped} of {len(valid)} cycles, more than one in eight")

if not args.rtl_only and not netlist.is_file():
    fail(f"{netlist} not found")

# cell models: the kit's combinational cells renamed from RVT to LVT and to SLVT, and the scan check's flip-flops
# the flip-flops lose their 100 ps clock-to-output, so the netlist runs with zero delay; Verilator settles the
# whole clock tree before any flip-flop loads, so they do not race as they would in Icarus
work.mkdir(parents=True, exist_ok=True)
cells = work / "cells.v"
with cells.open("w") as out:
    for flavour in ("_ASAP7_75t_L", "_ASAP7_75t_SL"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            for source in sorted(stdcell.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v")):
                out.write(source.read_text().replace("_ASAP7_75t_R", flavour))
        out.write((stdcell / "empty.v").read_text().replace("_ASAP7_75t_R", flavour))
    out.write("`timescale 1ns/1ps\n")
    flops = re.findall(r"^module SDFH.*?^endmodule", (root / "scripts/scan_cells.v").read_text(), re.S | re.M)
    out.write("\n".join(flops).replace("<= #0.1 ", "<= ") + "\n")

# builds
bench = [root / file for file in design["bench"]["files"]]
models = [sources / "tb/models/ICGx4_ASAP7_75t_L.v", sources / "tb/models/fakeram7_256x32.v"]
builds = {"rtl": [root / file for file in design["files"]]}
if not args.rtl_only:
    builds["netlist"] = [cells, netlist]
binaries = {}
for kind, files in builds.items():
    folder = work / kind
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--assert", "-j", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "-Wno-UNOPTFLAT",
               "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique", "--output-split-cfuncs", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "--Mdir", str(folder), "-o", "bench",
               "--top-module", design["bench"]["top"]] + [str(file) for file in models + files + bench]
    print(f"building {kind}: {folder}/build.log")
    result = subprocess.run(command, cwd=root, capture_output=True, text=True)
    (folder / "build.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode:
        print(result.stderr[-3000:])
        fail(f"the {kind} bench does not build")
    binaries[kind] = folder / "bench"

# runs
# the bench opens tests/cases/NAME/ from the folder it runs in
starts = {"rtl": {"zeros": []}}
if not args.rtl_only:
    starts["netlist"] = {f"random{number}": ["+verilator+rand+reset+2", f"+verilator+seed+{number}"]
                         for number in random_seeds}
    starts["netlist"]["ones"] = ["+verilator+rand+reset+1"]

results = []
for kind, kind_starts in starts.items():
    for start, arguments in kind_starts.items():
        for case in cases:
            log = work / kind / f"{case}.{start}.log"
            command = [str(binaries[kind]), f"+test={case}", f"+period_ns={period_ns}"] + arguments
            try:
                result = subprocess.run(command, cwd=sources, capture_output=True, text=True, timeout=900)
                output = result.stdout + result.stderr
                verdict = "pass" if result.returncode == 0 and output.count("BENCH PASS") == 1 else "FAIL"
            except subprocess.TimeoutExpired:
                output, verdict = "", "FAIL"
            if "BENCH FAIL" in output:
                verdict = "FAIL"
            log.write_text(" ".join(command) + "\n" + output)
            figures = dict(re.findall(r"^(?:FIGURE|MEASURED) (\w+) (\S+)$", output, re.M))
            errors = re.search(r"^(\d+) errors$", output, re.M)
            figures["errors"] = errors.group(1) if errors else "0"
            results.append((kind, start, case, verdict, figures, log))

# checks of each run
header = ("design", "start", "case", "bench", "valid", "dropped", "pd compared", "le compared", "fd compared",
          "mismatched pd/le/fd", "early latency", "bits/valid", "ID reads")
rows = []
for kind, start, case, verdict, figures, log in results:
    reasons = []
    if verdict != "pass":
        reasons.append(f"bench failed with {figures['errors']} errors ({log})")
    compared = []
    mismatched = []
    for stream, expected in zip(("pd", "le", "fd"), case_lines(case, "meta.hex")[2:5]):
        count = figures.get(f"{stream}_compared", "-")
        compared.append(f"{count}/{expected}")
        mismatched.append(figures.get(f"{stream}_mismatched", "-"))
        if count != str(expected):
            reasons.append(f"{count} of {expected} {stream} outputs compared")
        if mismatched[-1] != "0":
            reasons.append(f"{mismatched[-1]} {stream} outputs differ from the model")
    low = figures.get("early_latency_min_cycles", "-")
    high = figures.get("early_latency_max_cycles", "-")
    workload = [other for other in results if other[:2] == (kind, start) and other[2] == "workload"][0][4]
    if low != high or low == "-":
        reasons.append(f"early latency from {low} to {high} valid cycles")
    elif (low, high) != (workload.get("early_latency_min_cycles"), workload.get("early_latency_max_cycles")):
        reasons.append(f"early latency {low} valid cycles, {workload.get('early_latency_max_cycles')} in workload")
    bits = figures.get("final_bits_per_valid_cycle", "-")
    if bits != "2.0000":
        reasons.append(f"{bits} final bits per valid cycle")
    if case == "stalls" and figures.get("dropped_cycles") != str(dropped):
        reasons.append(f"{figures.get('dropped_cycles', '-')} dropped cycles seen, {dropped} in the case")

    # ID reads of the case, each checked by the bench against the ID value and OKAY
    id_reads = sum(1 for line in case_lines(case, "axi.hex")
                   if line >> 60 & 0xF == 2 and line >> 50 & 0x3F == 63 and not line >> 32 & 1)
    id_checked = figures.get("id_reads_checked", "-")
    if not identification:
        id_checked = id_reads = "-"
    elif not id_reads:
        reasons.append("the case has no ID read")
    elif id_checked != str(id_reads):
        reasons.append(f"{id_checked} of {id_reads} ID reads checked")
    if reasons:
        problems.append(f"{kind} {start} {case}: " + ", ".join(reasons))
    rows.append((kind, start, case, verdict, figures.get("valid_cycles", "-"), figures.get("dropped_cycles", "-"),
                 *compared, "/".join(mismatched), f"{low} to {high}", bits, f"{id_checked}/{id_reads}"))

print(f"sources: {sources}, ID register {'in the model, its reads checked' if identification else 'absent'}")
if args.rtl_only:
    print("netlist: not run")
else:
    print(f"netlist: {netlist}, Verilator, zero delay, flip-flops from random starts (seeds "
          f"{' '.join(str(number) for number in random_seeds)}) and from all ones")
widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
for row in [header] + rows:
    print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())

for problem in problems:
    print(f"ERROR {problem}")
if problems:
    print("stall_run: FAIL")
    sys.exit(1)
print("stall_run: pass")
