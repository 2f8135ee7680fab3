#!/usr/bin/env python3
# usage: check_footprint.py [--edges] LEF [REFERENCE_LEF]
# --edges compares only each pin's edge, layer and place in the order along its edge, for an outline of its own
import argparse
import os
import re
import sys
from collections import Counter
from decimal import Decimal
from pathlib import Path

root = Path(__file__).resolve().parent.parent
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")
WORD = re.compile(r'"[^"]*"|#.*|;|[^\s;"]+')
HEADER = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
          "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"}
MACRO_FIELDS = ("CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY", "SITE")
MACRO_IGNORED = {"EEQ", "LEQ", "SOURCE", "POWER", "PROPERTY", "FIXEDMASK"}
PIN_IGNORED = {"SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"}
SHAPES = {"RECT", "POLYGON", "PATH", "VIA"}
SUPPLY_USES = {"POWER", "GROUND"}


def canonical(word):
    if not NUMBER.fullmatch(word):
        return word
    value = Decimal(word)
    return "0" if value == 0 else format(value.normalize(), "f")


class Reader:
    def __init__(self, path):
        self.path = path
        self.words = []
        for number, line in enumerate(path.read_text().splitlines(), 1):
            for word in WORD.findall(line):
                if word.startswith("#"):
                    break
                self.words.append((number, word))
        self.at = 0
        self.line = 0

    def done(self):
        return self.at >= len(self.words)

    def fail(self, text):
        raise ValueError(f"{self.path}:{self.line}: {text}")

    def next(self, inside):
        if self.done():
            self.fail(f"file ends inside {inside}")
        self.line, word = self.words[self.at]
        self.at += 1
        return word

    def statement(self, keyword):
        words = []
        while (word := self.next(keyword)) != ";":
            if word.upper() == "END":
                self.fail(f"{keyword} has no closing ;")
            words.append(canonical(word))
        return words

    def end(self, name):
        if (word := self.next(name)) != name:
            self.fail(f"END {word} closes {name}")


# lef reading
def read_lef(path):
    reader = Reader(path)
    lef = {"units": [], "macros": []}
    while not reader.done():
        word = reader.next("the library")
        keyword = word.upper()
        if keyword in HEADER:
            values = reader.statement(keyword)
            if keyword in ("BUSBITCHARS", "DIVIDERCHAR"):
                lef["units"].append(" ".join([keyword, *values]))
        elif keyword == "UNITS":
            while (word := reader.next("UNITS")).upper() != "END":
                lef["units"].append(" ".join([word.upper(), *reader.statement(word)]))
            reader.end("UNITS")
        elif keyword == "PROPERTYDEFINITIONS":
            while reader.next("PROPERTYDEFINITIONS").upper() != "END":
                reader.statement("a property definition")
            reader.end("PROPERTYDEFINITIONS")
        elif keyword == "MACRO":
            lef["macros"].append(read_macro(reader, reader.next("MACRO")))
        elif keyword == "END":
            reader.end("LIBRARY")
            break
        else:
            reader.fail(f"can't read {word} outside a MACRO")
    if len(lef["macros"]) != 1:
        raise ValueError(f"{path}: {len(lef['macros'])} MACROs, the check takes one")
    return lef


def read_macro(reader, name):
    macro = {"name": name, "fields": {}, "pins": [], "obs": 0}
    while (word := reader.next(f"MACRO {name}")).upper() != "END":
        keyword = word.upper()
        if keyword in MACRO_FIELDS:
            values = reader.statement(keyword)
            if not values:
                reader.fail(f"{keyword} without values")
            if keyword == "ORIGIN" and not (len(values) == 2 and all(map(NUMBER.fullmatch, values))):
                reader.fail(f"can't read ORIGIN {' '.join(values)}")
            if keyword == "SIZE" and not (len(values) == 3 and values[1].upper() == "BY"
                                          and NUMBER.fullmatch(values[0]) and NUMBER.fullmatch(values[2])):
                reader.fail(f"can't read SIZE {' '.join(values)}")
            if keyword == "SYMMETRY":
                values = sorted(values)
            macro["fields"].setdefault(keyword, []).append(" ".join(values))
        elif keyword in MACRO_IGNORED:
            reader.statement(keyword)
        elif keyword == "DENSITY":
            while reader.next("DENSITY").upper() != "END":
                reader.statement("DENSITY")
        elif keyword == "PIN":
            macro["pins"].append(read_pin(reader, reader.next("PIN")))
        elif keyword == "OBS":
            while (word := reader.next("OBS")).upper() != "END":
                reader.statement(word)
                macro["obs"] += word.upper() in SHAPES
        else:
            reader.fail(f"can't read {word} in MACRO {name}")
    reader.end(name)
    return macro


def read_pin(reader, name):
    pin = {"name": name, "direction": None, "use": None, "ports": []}
    while (word := reader.next(f"PIN {name}")).upper() != "END":
        keyword = word.upper()
        if keyword in ("DIRECTION", "USE"):
            values = reader.statement(keyword)
            if not values or len(values) > 2:
                reader.fail(f"can't read {keyword} of {name}")
            pin[keyword.lower()] = " ".join(values).upper()
        elif keyword == "PORT":
            pin["ports"].append(read_port(reader, name))
        elif keyword in PIN_IGNORED or keyword.startswith("ANTENNA"):
            reader.statement(keyword)
        else:
            reader.fail(f"can't read {word} in PIN {name}")
    reader.end(name)
    # shape and port order is the writer's, not part of the footprint
    pin["ports"].sort()
    return pin


def read_port(reader, name):
    shapes = []
    layer = width = None
    while (word := reader.next(f"a PORT of {name}")).upper() != "END":
        keyword = word.upper()
        values = reader.statement(keyword)
        if keyword == "LAYER":
            layer, width = " ".join(values), None
        elif keyword == "WIDTH":
            width = " ".join(values)
        elif keyword == "CLASS":
            shapes.append(" ".join(["CLASS", *values]))
        elif keyword in SHAPES:
            points = values[2:] if values[:1] == ["MASK"] else values
            count = len(points) - (keyword == "VIA")
            if "ITERATE" in (value.upper() for value in values) or not all(map(NUMBER.fullmatch, points[:count])):
                reader.fail(f"can't read {keyword} {' '.join(values)} in PIN {name}")
            least = {"RECT": 4, "POLYGON": 6, "PATH": 2, "VIA": 2}[keyword]
            if count < least or count % 2 or keyword in ("RECT", "VIA") and count != least:
                reader.fail(f"{keyword} with {count} coordinates in PIN {name}")
            if keyword != "VIA" and layer is None:
                reader.fail(f"{keyword} before any LAYER in PIN {name}")
            where = [layer] if keyword != "VIA" else []
            if keyword == "PATH":
                where.append(f"WIDTH {width}")
            shapes.append(" ".join([*where, keyword, *values]))
        else:
            reader.fail(f"can't read {word} in a PORT of {name}")
    return tuple(sorted(shapes))


# comparison
def report(label, problems, summary):
    if not problems:
        print(f"pass {label}: {summary}")
        return True
    shown = "; ".join(problems[:3])
    more = f"; and {len(problems) - 3} more" if len(problems) > 3 else ""
    print(f"FAIL {label}: {len(problems)} difference{'s' * (len(problems) > 1)}: {shown}{more}")
    return False


def compare_units(reference, grade):
    problems = []
    for line in sorted(set(reference) | set(grade)):
        if (line in reference) != (line in grade):
            problems.append(f"'{line}' only in {'reference' if line in reference else 'grade'}")
    return report("units", problems, "; ".join(reference) or "none in either file")


def compare_macro(reference, grade):
    problems = []
    if reference["name"] != grade["name"]:
        problems.append(f"MACRO reference {reference['name']}, grade {grade['name']}")
    for field in MACRO_FIELDS:
        ours, theirs = reference["fields"].get(field), grade["fields"].get(field)
        if ours != theirs:
            problems.append(f"{field} reference {' / '.join(ours or ['none'])},"
                            f" grade {' / '.join(theirs or ['none'])}")
    fields = ", ".join(f"{field} {' / '.join(reference['fields'][field])}"
                       for field in MACRO_FIELDS if field in reference["fields"])
    return report("macro", problems, f"{reference['name']}, {fields}")


def compare_order(reference, grade):
    ours = [pin["name"] for pin in reference]
    theirs = [pin["name"] for pin in grade]
    problems = [f"{name} missing from grade" for name in ours if name not in theirs]
    problems += [f"{name} not in reference" for name in theirs if name not in ours]
    common = [name for name in ours if name in theirs]
    ordered = [name for name in theirs if name in ours]
    for position, (mine, other) in enumerate(zip(common, ordered), 1):
        if mine != other:
            problems.append(f"pin {position} of those in both is {mine} in reference, {other} in grade")
    for side, names in (("reference", ours), ("grade", theirs)):
        problems += [f"{name} twice in {side}" for name, count in Counter(names).items() if count > 1]
    return report("pin order", problems, f"{len(ours)} pins in the same order")


def compare_kinds(reference, grade):
    theirs = {pin["name"]: pin for pin in grade}
    problems = []
    for pin in reference:
        other = theirs.get(pin["name"])
        for field in ("direction", "use"):
            if other and pin[field] != other[field]:
                problems.append(f"{pin['name']} {field.upper()} reference {pin[field]}, grade {other[field]}")
    return report("pin direction and use", problems, f"{len(reference)} pins alike")


def compare_shapes(label, reference, grade, supply):
    theirs = {pin["name"]: pin for pin in grade}
    problems = []
    pins = shapes = 0
    for pin in reference:
        other = theirs.get(pin["name"])
        if (pin["use"] in SUPPLY_USES) != supply or not other:
            continue
        pins += 1
        shapes += sum(map(len, pin["ports"]))
        if pin["ports"] == other["ports"]:
            continue
        ours = Counter(shape for port in pin["ports"] for shape in port)
        others = Counter(shape for port in other["ports"] for shape in port)
        lost, gained = sorted(ours - others), sorted(others - ours)
        if lost or gained:
            problems.append(f"{pin['name']} reference {lost[0] if lost else 'nothing more'}"
                            f", grade {gained[0] if gained else 'nothing more'}"
                            f" ({len(lost)} only in reference, {len(gained)} only in grade)")
        else:
            problems.append(f"{pin['name']} same shapes grouped into other PORTs"
                            f" ({len(pin['ports'])} in reference, {len(other['ports'])} in grade)")
    return report(label, problems, f"{pins} pins, {shapes} shapes alike")


def pin_edges(macro):
    width, _, height = macro["fields"]["SIZE"][0].split()
    width, height = Decimal(width), Decimal(height)
    edges = {}
    for pin in macro["pins"]:
        if pin["use"] in SUPPLY_USES:
            continue
        rects = [shape.split() for port in pin["ports"] for shape in port if " RECT " in f" {shape} "]
        if not rects:
            edges[pin["name"]] = ("none", "none", Decimal(0))
            continue
        layer, values = rects[0][0], [Decimal(value) for value in rects[0][-4:]]
        x_low, y_low, x_high, y_high = values
        if x_low <= 0:
            edge, along = "west", (y_low + y_high) / 2
        elif x_high >= width:
            edge, along = "east", (y_low + y_high) / 2
        elif y_low <= 0:
            edge, along = "south", (x_low + x_high) / 2
        elif y_high >= height:
            edge, along = "north", (x_low + x_high) / 2
        else:
            edge, along = "inside", x_low
        edges[pin["name"]] = (edge, layer, along)
    return edges


def compare_edges(reference, grade):
    ours, theirs = pin_edges(reference), pin_edges(grade)
    problems = [f"{name} missing" for name in ours if name not in theirs]
    problems += [f"{name} not in reference" for name in theirs if name not in ours]
    for name, (edge, layer, _) in ours.items():
        if name in theirs and theirs[name][:2] != (edge, layer):
            problems.append(f"{name} on {edge} {layer} in reference, {theirs[name][0]} {theirs[name][1]}")
    for edge in ("west", "east", "south", "north"):
        order = [name for name, place in sorted(ours.items(), key=lambda item: item[1][2]) if place[0] == edge]
        other = [name for name, place in sorted(theirs.items(), key=lambda item: item[1][2]) if place[0] == edge]
        for position, (mine, their) in enumerate(zip(order, other), 1):
            if mine != their:
                problems.append(f"{edge} pin {position} is {mine} in reference, {their}")
                break
    counts = Counter(place[0] for place in ours.values())
    summary = ", ".join(f"{counts[edge]} {edge}" for edge in ("west", "east", "south", "north"))
    return report("pin edges, layers and order", problems, f"{len(ours)} signal pins alike ({summary})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edges", action="store_true")
    parser.add_argument("grade", type=Path)
    parser.add_argument("reference", nargs="?", type=Path,
                        default=Path(os.path.relpath(root / "views/base/pewter_vd.lef")))
    arguments = parser.parse_args()
    try:
        reference = read_lef(arguments.reference)
        grade = read_lef(arguments.grade)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print(f"FAIL read: {error}")
        print("check_footprint: FAIL")
        return 1
    ours, theirs = reference["macros"][0], grade["macros"][0]
    if arguments.edges:
        results = [
            compare_units(reference["units"], grade["units"]),
            compare_edges(ours, theirs),
            compare_kinds(ours["pins"], theirs["pins"]),
        ]
        print(f"check_footprint: {'PASS' if all(results) else 'FAIL'}")
        return 0 if all(results) else 1
    results = [
        compare_units(reference["units"], grade["units"]),
        compare_macro(ours, theirs),
        compare_order(ours["pins"], theirs["pins"]),
        compare_kinds(ours["pins"], theirs["pins"]),
        compare_shapes("signal pin shapes", ours["pins"], theirs["pins"], supply=False),
        compare_shapes("supply pin shapes", ours["pins"], theirs["pins"], supply=True),
    ]
    print(f"info obs shapes: {theirs['obs']} in {arguments.grade}, {ours['obs']} in {arguments.reference},"
          f" not compared")
    print(f"check_footprint: {'PASS' if all(results) else 'FAIL'}")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
