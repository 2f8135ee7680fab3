#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
import tomllib
from pathlib import Path

root = Path(__file__).resolve().parent.parent
parser = argparse.ArgumentParser()
parser.add_argument("views", nargs="?", default=root / "build/flow/views", type=Path)
parser.add_argument("--constraints", default=root / "constraints/func.sdc", type=Path)
parser.add_argument("--interface", default=root / "doc/interface.rst", type=Path)
parser.add_argument("--signoff", default=root / "signoff/pewter_vd.toml", type=Path)
parser.add_argument("--corners", default="SS FF")
arguments = parser.parse_args()
views = arguments.views
misses = []

EDGE_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
SUPPLY_LAYER = "M9"


def report(label, wrong, text, details=()):
    print(f"{label}: {text}: {'MISS' if wrong else 'ok'}")
    for line in details:
        print(f"  {line}")
    for line in wrong[:8]:
        print(f"  {line}")
    if len(wrong) > 8:
        print(f"  and {len(wrong) - 8} more")
    if wrong:
        misses.append(label)


def expand(name, high=None, low=None):
    if high is None:
        return [name]
    step = 1 if int(high) >= int(low) else -1
    return [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]


# netlist ports
def netlist_ports(path):
    text = path.read_text()
    module = re.search(r"^module pewter_vd\s*\((.*?)\);(.*?)^\s*(?!input|output|inout)\w", text, re.S | re.M)
    if not module:
        raise ValueError(f"no module pewter_vd in {path}")
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(2), re.M):
        for name in names.replace(",", " ").split():
            for bit in expand(name, high or None, low or None):
                ports[bit] = direction
    return ports


# abstract
def lef_macro(path):
    macro = {"pins": {}}
    name = layer = None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            name = words[1]
            macro["pins"][name] = {"direction": None, "use": None, "shapes": []}
        elif words[0] == "OBS" or words == ["END", name]:
            name = None
        elif name and words[0] == "DIRECTION":
            macro["pins"][name]["direction"] = words[1].lower()
        elif name and words[0] == "USE":
            macro["pins"][name]["use"] = words[1]
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            macro["pins"][name]["shapes"].append((layer, *map(float, words[1:5])))
    return macro


def gds_size(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    top = [cell for cell in layout.top_cells() if cell.name == "pewter_vd"]
    if not top:
        raise ValueError(f"no top cell pewter_vd in {path}")
    box = top[0].dbbox()
    return box.left, box.bottom, box.width(), box.height()


# liberty as nested groups
def liberty_groups(path):
    top = {"kind": "file", "name": "", "attributes": {}, "groups": []}
    stack = [top]
    statement = ""
    for line in path.read_text().splitlines():
        line = re.sub(r"/\*.*?\*/", "", line).strip()
        if not line:
            continue
        statement = f"{statement} {line}".strip() if statement else line
        if statement.endswith("\\") or statement.count("(") > statement.count(")"):
            statement = statement.rstrip("\\")
            continue
        if group := re.fullmatch(r"(\w+)\s*\((.*)\)\s*\{", statement):
            child = {"kind": group[1], "name": group[2].strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(child)
            stack.append(child)
        elif statement == "}":
            stack.pop()
        elif simple := re.fullmatch(r"(\w+)\s*:\s*(.*?);?", statement):
            stack[-1]["attributes"][simple[1]] = simple[2].strip().strip('"')
        elif complex_ := re.fullmatch(r"(\w+)\s*\((.*)\)\s*;?", statement):
            stack[-1]["attributes"][complex_[1]] = complex_[2]
        statement = ""
    return top


def numbers(text):
    return [float(word) for word in re.findall(r"[-+0-9.eE]+", text.replace('"', " "))]


def liberty_pins(path):
    library = liberty_groups(path)["groups"][0]
    cell = next(group for group in library["groups"] if group["kind"] == "cell")
    pins = {}
    for group in cell["groups"]:
        for pin in [group] if group["kind"] == "pin" else [g for g in group["groups"] if g["kind"] == "pin"]:
            arcs = []
            for timing in (g for g in pin["groups"] if g["kind"] == "timing"):
                tables = {g["kind"]: g["attributes"] for g in timing["groups"]}
                arcs.append((timing["attributes"].get("related_pin"), timing["attributes"].get("timing_type"), tables))
            pins[pin["name"]] = {"direction": pin["attributes"].get("direction"),
                                 "clock": pin["attributes"].get("clock") == "true", "arcs": arcs}
    return library["name"], pins


def at_load(table, load):
    values = numbers(table["values"])
    if "index_1" not in table:
        return values[0]
    index = numbers(table["index_1"])
    for k in range(len(index) - 1):
        if load <= index[k + 1] or k == len(index) - 2:
            share = (load - index[k]) / (index[k + 1] - index[k])
            return values[k] + share * (values[k + 1] - values[k])
    return values[0]


# port delays, clocks and loads of an sdc, for the forms the project writes
def sdc_constraints(path, ports):
    variables, references, numbers = {}, {}, {}
    found = {"delays": {}, "clocks": {}, "uncertainty": {}, "cases": set(), "load": None, "lines": []}
    # branches on an environment variable, as the clock periods take them
    branches = []

    def number(text):
        if text.startswith("$::env("):
            return float(os.environ[text[7:-1]])
        if text.startswith("$"):
            return numbers[text[1:]]
        if product := re.fullmatch(r"\[expr \{(\S+) \* (\S+)\}\]", text):
            return number(product[1]) * number(product[2])
        return float(text)

    def port_list(target):
        target = target.strip()
        if target.startswith("$"):
            return variables[target[1:]]
        query = re.fullmatch(r"\[get_ports\s+(\{[^}]*\}|\S+)(?:\s+-filter\s+\"direction == (\w+)\")?\]", target)
        if not query:
            raise ValueError(f"{path.name}: can't read the ports of {target}")
        names = []
        for pattern in query[1].strip("{}").split():
            matched = [port for port in ports if fnmatch.fnmatchcase(port, glob_escape(pattern))]
            if not matched:
                raise ValueError(f"{path.name}: {pattern} matches no port")
            names += [port for port in matched if not query[2] or ports[port] == query[2]]
        return names

    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        found["lines"].append(line)
        if match := re.fullmatch(r"if \{\[info exists ::env\((\w+)\)\]\} \{", line):
            branches.append(match[1] in os.environ)
            continue
        if line == "} else {":
            branches[-1] = not branches[-1]
            continue
        if line == "}" and branches:
            branches.pop()
            continue
        if not all(branches):
            continue
        if match := re.fullmatch(r"set (\w+) (\$::env\(\w+\)|\d+(?:\.\d+)?|\[expr \{\S+ \* \S+\}\])", line):
            numbers[match[1]] = number(match[2])
        elif match := re.fullmatch(r"set (\w+) (\[get_ports .*\])", line):
            variables[match[1]] = port_list(match[2])
        elif match := re.fullmatch(r"set (\w+) \[at_mean_arrival (\w+)\]", line):
            references[match[1]] = match[2]
        elif match := re.fullmatch(r"create_clock -name (\w+) -period (\S+).*\[get_ports (\w+)\]", line):
            found["clocks"][match[1]] = (number(match[2]), match[3])
        elif match := re.fullmatch(r"set_clock_uncertainty -(setup|hold) (\S+) \[all_clocks\]", line):
            found["uncertainty"][match[1]] = float(match[2])
        elif match := re.fullmatch(r"set_case_analysis \S+ (.+)", line):
            found["cases"] |= set(port_list(match[1]))
        elif match := re.fullmatch(r"set_load (\S+) .*", line):
            found["load"] = float(match[1])
        elif match := re.fullmatch(
                r"set_(input|output)_delay (?:\{\*\}\$(\w+)|-clock (\w+)) -(min|max) (\S+) (.+)", line):
            clock = references[match[2]] if match[2] else match[3]
            for port in port_list(match[6]):
                found["delays"][(port, match[4])] = (match[1], clock, float(match[5]))
    return found


def glob_escape(pattern):
    return "".join(f"[{c}]" if c in "[]" else c for c in pattern)


# the specification's port table
def interface_ports(path):
    ports = {}
    for name, high, low, direction, edge in re.findall(
            r"^``(\w+)(?:\[(\d+):(\d+)\])?``\s+(in|out)\s+(?:\w+\s+)?(west|east|north|south)\b",
            path.read_text(), re.M):
        for bit in expand(name, high or None, low or None):
            ports[bit] = ("input" if direction == "in" else "output", edge)
    return ports


def check_abstract(netlist, specified):
    macro = lef_macro(views / "pewter_vd.lef")
    width, height = macro["size"]
    left, bottom, gds_width, gds_height = gds_size(views / "pewter_vd.gds")
    report("size", [] if (left, bottom) == (0, 0) and abs(width - gds_width) < 1e-3 and abs(height - gds_height) < 1e-3
           else [f"LEF {width} x {height}, GDS box at ({left}, {bottom}) {gds_width} x {gds_height}"],
           f"LEF SIZE {width:.3f} x {height:.3f} um, GDS pewter_vd box {gds_width:.3f} x {gds_height:.3f} um")

    wrong, counts = [], {}
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    signals = {name: pin for name, pin in macro["pins"].items() if name not in supplies}
    for name in sorted(set(signals) ^ set(netlist)):
        wrong.append(f"{name} is {'in the LEF only' if name in signals else 'in the netlist only'}")
    for name in sorted(set(signals) & set(netlist)):
        pin = signals[name]
        if name not in specified:
            wrong.append(f"{name} is not in the specification's port table")
            continue
        direction, edge = specified[name]
        layer = EDGE_LAYERS[edge]
        on_edge = {"west": lambda s: s[1] == 0, "east": lambda s: abs(s[3] - width) < 1e-3,
                   "south": lambda s: s[2] == 0, "north": lambda s: abs(s[4] - height) < 1e-3}[edge]
        if pin["direction"] != direction or direction != netlist[name]:
            wrong.append(f"{name} is {pin['direction']} in the LEF, {netlist[name]} in the netlist, {direction} specified")
        if not pin["shapes"] or any(shape[0] != layer or not on_edge(shape) for shape in pin["shapes"]):
            wrong.append(f"{name}: {pin['shapes']} is not on {layer} at the {edge} edge")
        counts[f"{edge} {layer}"] = counts.get(f"{edge} {layer}", 0) + 1
    for name, pin in sorted(supplies.items()):
        if not pin["shapes"] or any(shape[0] != SUPPLY_LAYER for shape in pin["shapes"]):
            wrong.append(f"{name} has shapes off {SUPPLY_LAYER}")
    report("pins", wrong, f"{len(signals)} signal pins ({', '.join(f'{key} {n}' for key, n in sorted(counts.items()))}), "
           f"{' '.join(sorted(supplies))} on {SUPPLY_LAYER}")
    return sorted(supplies)


def check_corner(corner, netlist, budgets, supplies, untimed):
    name, pins = liberty_pins(views / f"pewter_vd_{corner}.lib")
    wrong = [f"{port} is {pins[port]['direction'] if port in pins else 'missing'} in the Liberty, {direction} in the netlist"
             for port, direction in sorted(netlist.items()) if pins.get(port, {}).get("direction") != direction]
    wrong += [f"{port} is in the Liberty only" for port in sorted(set(pins) - set(netlist) - set(supplies))]
    wrong += [f"supply {port} has arcs" for port in supplies if pins.get(port, {}).get("arcs")]
    shown = sorted(set(pins) & set(supplies))
    report(f"liberty {corner}", wrong, f"{name}: {len(pins) - len(shown)} pins with the directions of the {len(netlist)} "
           f"netlist ports" + (f", and {' '.join(shown)} as untimed input pins" if shown else ""))

    # arcs the constraints call for
    wrong, notes, counts = [], [], {"setup and hold": 0, "clock-to-output": 0, "clocks": 0}
    clock_ports = {port: clock for clock, (period, port) in budgets["clocks"].items()}
    for port, direction in sorted(netlist.items()):
        arcs = {(related, kind) for related, kind, _ in pins.get(port, {}).get("arcs", [])}
        delay = budgets["delays"].get((port, "max"))
        if port in untimed and not arcs:
            notes.append(f"{port}: {untimed[port]}, no arcs")
            continue
        if port in clock_ports:
            wanted = None
            counts["clocks"] += 1
            if not pins[port]["clock"]:
                wrong.append(f"{port} is not a clock in the Liberty")
        elif delay and direction == "input":
            wanted = {(clock_ports_of(budgets, delay[1]), "setup_rising"), (clock_ports_of(budgets, delay[1]), "hold_rising")}
            counts["setup and hold"] += 1
        elif delay and direction == "output":
            wanted = {(clock_ports_of(budgets, delay[1]), "rising_edge")}
            counts["clock-to-output"] += 1
        elif port in budgets["cases"]:
            notes.append(f"{port}: held by case analysis, {'arcs ' + str(sorted(arcs)) if arcs else 'no arcs'}")
            continue
        else:
            wrong.append(f"{port} has no port delay in {arguments.constraints.name}")
            continue
        if wanted is not None and not wanted <= arcs:
            wrong.append(f"{port} lacks {sorted(wanted - arcs)}, has {sorted(arcs)}")
        if wanted is not None and arcs - wanted - {(None, "min_clock_tree_path"), (None, "max_clock_tree_path")}:
            wrong.append(f"{port} has other arcs {sorted(arcs - wanted)}")
    report(f"arcs {corner}", wrong, ", ".join(f"{n} {kind}" for kind, n in counts.items()), notes)
    return pins


def clock_ports_of(budgets, clock):
    return budgets["clocks"][clock][1]


def check_budgets(corner, pins, netlist, budgets):
    handed = sdc_constraints(views / f"pewter_vd_func_{corner}.sdc", netlist)
    wrong = []
    for mode in ("func", "shift"):
        lines = handed["lines"] if mode == "func" else sdc_constraints(views / f"pewter_vd_{mode}_{corner}.sdc", netlist)["lines"]
        wrong += [f"{mode}: {line}" for line in lines
                  if re.search(r"\bsource\b|reference_pin|at_mean_arrival|get_pins|get_cells|get_nets|\{\*\}", line)]
    if handed["delays"].keys() != budgets["delays"].keys():
        wrong.append(f"port delays differ from {arguments.constraints.name}: "
                     f"{sorted(set(handed['delays']) ^ set(budgets['delays']))[:4]}")
    insertion = {}
    for key, (direction, clock, budget) in budgets["delays"].items():
        if key not in handed["delays"]:
            continue
        handed_direction, handed_clock, delay = handed["delays"][key]
        shift = round(delay - budget if direction == "input" else budget - delay, 1)
        insertion.setdefault((clock, key[1]), set()).add(shift)
        if handed_clock != clock or handed_direction != direction:
            wrong.append(f"{key[0]} {key[1]} is against {handed_clock}, {clock} in {arguments.constraints.name}")
    wrong += [f"{clock} -{side} folds in {sorted(shifts)} ps, not one figure" for (clock, side), shifts in insertion.items()
              if len(shifts) > 1]
    folded = ", ".join(f"{clock} {side} {min(shifts):.1f}" for (clock, side), shifts in sorted(insertion.items()))
    report(f"sdc {corner}", wrong, f"func and shift name ports only and source nothing; func port delays are "
           f"{arguments.constraints.name} budgets + insertion ({folded} ps)")

    # setup and clock-to-output against the period, in the handed-off sdc's port terms
    load = budgets["load"]
    room = {"input": [], "output": []}
    wrong = []
    for (port, side), (direction, clock, budget) in sorted(budgets["delays"].items()):
        if side != "max" or (port, side) not in handed["delays"] or port not in pins:
            continue
        period = budgets["clocks"][clock][0]
        limit = period - budgets["uncertainty"].get("setup", 0)
        delay = handed["delays"][(port, side)][2]
        wanted = "setup_rising" if direction == "input" else "rising_edge"
        tables = [tables for related, kind, tables in pins[port]["arcs"] if kind == wanted]
        if not tables:
            continue
        if direction == "input":
            figure = max(numbers(tables[0][kind]["values"])[0] for kind in ("rise_constraint", "fall_constraint"))
        else:
            figure = max(at_load(tables[0][kind], load) for kind in ("cell_rise", "cell_fall"))
        margin = limit - delay - figure
        room[direction].append((margin, port, figure, delay, limit, budget, period, clock))
        if margin < 0:
            wrong.append(f"{port}: {figure:.1f} + {delay:.1f} ps exceeds {limit:.1f} ps")
    lines = []
    for clock in budgets["clocks"]:
        for direction, label in (("input", "setup"), ("output", f"clock-to-output at {load:g} fF")):
            rows = [row for row in room[direction] if row[-1] == clock]
            if not rows:
                wrong.append(f"no {clock} {direction} figure was read")
                continue
            margin, port, figure, delay, limit, budget, period, _ = min(rows)
            lines.append(f"{clock} {direction}s {len(rows)}, worst {port}: {label} {figure:.1f} + port delay {delay:.1f} "
                         f"(budget {budget:g}) = {figure + delay:.1f} of {limit:.1f} ps, margin {margin:.1f}")
    report(f"budgets {corner}", wrong, "setup and clock-to-output plus the port delays within the period less "
           f"{budgets['uncertainty'].get('setup', 0):g} ps uncertainty", lines)


try:
    netlist = netlist_ports(views / "pewter_vd.v")
    specified = interface_ports(arguments.interface)
    budgets = sdc_constraints(arguments.constraints, netlist)
    print(f"views {os.path.relpath(views, root)}, {len(netlist)} netlist ports")
    supplies = check_abstract(netlist, specified)
    untimed = {name: entry["what"].replace("_", " ") for entry in tomllib.loads(arguments.signoff.read_text()).get("allow", [])
               if entry["what"] in ("unread_input", "constant_output") for name in entry["names"]}
    for corner in arguments.corners.split():
        pins = check_corner(corner, netlist, budgets, supplies, untimed)
        check_budgets(corner, pins, netlist, budgets)
except (OSError, ValueError, KeyError, IndexError, StopIteration, ImportError, tomllib.TOMLDecodeError) as error:
    print(f"check_views: FAIL, {type(error).__name__}: {error}")
    sys.exit(1)

print(f"check_views: {'FAIL, ' + ', '.join(misses) if misses else 'PASS'}")
sys.exit(1 if misses else 0)
