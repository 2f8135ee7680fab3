#!/usr/bin/env python3
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 8
root = Path(__file__).resolve().parent.parent
netlist = Path(sys.argv[1] if len(sys.argv) > 1 else root / "build/flow/6_final.v")
work = Path(os.environ.get("CHECK_DIR", root / "build/checks")) / "scan"
stdcell = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
figure = "unmeasured"


def fail(message):
    print(f"FIGURE scan_chain_flops {figure}")
    print(f"check_scan: FAIL, {message}")
    sys.exit(1)


if not netlist.is_file():
    fail(f"{netlist} not found")

# netlist
text = netlist.read_text()
body = re.search(r"^module pewter_vd\b.*?^endmodule", text, re.S | re.M)
if not body:
    fail(f"no module pewter_vd in {netlist}")
net_name = r"(\\\S+\s|[\w\[\]\.']+)"
loads = defaultdict(list)
outputs = {}
cells = {}
for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body.group(0), re.S | re.M):
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    cells[name] = cell
    connections = re.findall(r"\.(\w+)\(\s*(" + net_name + r"|\{[^}]*\})\s*\)", pins)
    if len(connections) != len(re.findall(r"(?:^|[\s,(])\.\w+\s*\(", pins)):
        fail(f"unparsed connection of {name}: {' '.join(pins.split())[:200]}")
    for pin, nets, _ in connections:
        for net in re.findall(net_name, nets):
            net = net.strip()
            if pin in ("Y", "QN", "GCLK", "L", "H", "CON", "SN", "rd_out"):
                outputs[(name, pin)] = net
            else:
                loads[net].append((name, pin))
for left, right in re.findall(r"^\s*assign\s+" + net_name + r"\s*=\s*" + net_name + r"\s*;", body.group(0), re.M):
    loads[right.strip()].append(("assign", left.strip()))
statements = len(re.findall(r"^\s*(?!module|input|output|wire|assign)\w+\s+(\\\S+|\w+)\s*\(", body.group(0), re.M))
if statements != len(cells):
    fail(f"{statements - len(cells)} unparsed instances in {netlist}")
scan_flops = {name for name, cell in cells.items() if cell.startswith("SDFH")}
if not scan_flops:
    fail("no SDFH scan flip-flops in the netlist")


# the next scan pin after a net, through buffers and inverters
def next_links(net, inverted, seen):
    found = []
    for name, pin in loads.get(net, []):
        if name == "assign":
            if pin.startswith("scan_out["):
                found.append((pin, inverted))
            found += next_links(pin, inverted, seen)
        elif pin == "SI" and name in scan_flops:
            found.append((name, inverted))
        elif pin == "A" and re.match(r"(BUF|HB|CKBUF|INV|CKINV)", cells[name]) and name not in seen:
            seen.add(name)
            inverting = cells[name].startswith(("INV", "CKINV"))
            found += next_links(outputs[(name, "Y")], inverted ^ inverting, seen)
    return found


drivers = {net: name for (name, pin), net in outputs.items()}
inputs = defaultdict(dict)
for net, pins in loads.items():
    for name, pin in pins:
        inputs[name][pin] = net


# the clock port behind a flop, back through the tree and its gates
def clock_root(flop):
    net = inputs[flop].get("CLK")
    while net in drivers:
        gate = inputs[drivers[net]]
        net = gate.get("A", gate.get("CLK"))
    return net


lengths = []
parities = []
on_chain = set()
for chain in range(CHAINS):
    net, parity, length = f"scan_in[{chain}]", 0, 0
    while True:
        links = next_links(net, 0, set())
        if len(links) != 1:
            fail(f"chain {chain} after {length} flops: {len(links)} next scan pins {[l[0] for l in links][:4]}")
        target, inverted = links[0]
        parity ^= inverted
        if target.startswith("scan_out["):
            if target != f"scan_out[{chain}]":
                fail(f"chain {chain} ends at {target}")
            break
        if target in on_chain:
            fail(f"chain {chain} reaches {target} a second time")
        on_chain.add(target)
        if clock_root(target) != ("aclk" if chain == 7 else "clk"):
            fail(f"chain {chain} holds {target}, clocked from {clock_root(target)}")
        length += 1
        parity ^= 1
        net = outputs[(target, "QN")]
    lengths.append(length)
    parities.append(parity)
    print(f"chain {chain}: {length} flops, {'inverting' if parity else 'not inverting'}")
figure = len(on_chain)
if on_chain != scan_flops:
    fail(f"{len(scan_flops - on_chain)} of {len(scan_flops)} scan flip-flops are on no chain")

# cell models, the kit's combinational cells renamed from RVT to LVT and SLVT
work.mkdir(parents=True, exist_ok=True)
models = work / "cells.v"
with models.open("w") as out:
    for vt in ("L", "SL"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            for source in stdcell.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"):
                out.write(source.read_text().replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}"))
        out.write((stdcell / "empty.v").read_text().replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}"))
        out.write((root / "scripts/scan_cells.v").read_text().replace("_ASAP7_75t_L", f"_ASAP7_75t_{vt}"))

# shift simulation
compile_log = work / "compile.log"
command = ["iverilog", "-g2012", "-o", str(work / "scan.vvp"), "-s", "scan_tb", str(root / "scripts/scan_tb.v"),
           str(models), str(root / "tb/models/fakeram7_256x32.v"), str(netlist)]
result = subprocess.run(command, capture_output=True, text=True)
compile_log.write_text(result.stdout + result.stderr)
if result.returncode:
    print(result.stderr[-2000:])
    fail("the netlist does not compile with the cell models")
arguments = [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
arguments += [f"+parity{chain}={parities[chain]}" for chain in range(CHAINS)]
result = subprocess.run(["vvp", "-n", str(work / "scan.vvp")] + arguments, capture_output=True, text=True, timeout=1800)
(work / "sim.log").write_text(result.stdout + result.stderr)
print(result.stdout.strip())
reports = re.findall(r"^CHAIN (\d+) length (\d+) parity (\d+) compared (\d+) mismatches (\d+)$", result.stdout, re.M)
if "DONE" not in result.stdout or len(reports) != CHAINS:
    fail("the shift simulation did not finish")
bad = [int(chain) for chain, _, _, compared, mismatches in reports if int(mismatches) or int(compared) < 64]
if bad:
    fail(f"chains {bad} do not shift the pattern to scan_out")
print(f"FIGURE scan_chain_flops {figure}")
print("check_scan: pass")
