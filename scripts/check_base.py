#!/usr/bin/env python3
import re
import sys
from pathlib import Path

DIGEST = r"[0-9a-f]{64}"
FORMS = [
    (r"design \S+", "design"),
    (r"dbu \d+", "design"),
    (r"die -?\d+ -?\d+ -?\d+ -?\d+", "design"),
    (rf"cells \d+ {DIGEST}", "cells"),
    (rf"cells\.\d\d \d+ {DIGEST}", "bucket"),
    (r"master\.\S+ \d+", "master"),
    (rf"pins \d+ {DIGEST}", "pins"),
    (rf"(wire|special)\.\w+ \d+ {DIGEST}", "layer"),
]


def fail(message):
    print(f"check_base: FAIL, {message}")
    sys.exit(1)


def read_figures(path):
    """figure name -> (kind, values), in file order"""
    if not path.is_file():
        fail(f"{path} not found")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        kind = next((kind for form, kind in FORMS if re.fullmatch(form, line)), None)
        name, *values = line.split()
        if kind is None:
            fail(f"line {number} of {path} not understood: {line}")
        if name in figures:
            fail(f"line {number} of {path} repeats figure {name}")
        figures[name] = (kind, values)
    if "cells" not in figures:
        fail(f"{path} holds no cell figures")
    return figures


def has_digest(figure):
    return len(figure[1]) == 2 and re.fullmatch(DIGEST, figure[1][1]) is not None


def count(figures, name):
    return figures[name][1][0] if name in figures else "none"


def counts(name, unit):
    return f"{count(reference, name)} {unit} in the reference, {count(rebuilt, name)} rebuilt"


def kind(name):
    return (reference.get(name) or rebuilt.get(name))[0]


def differing(number, noun):
    return f"1 {noun} differs" if number == 1 else f"{number} {noun}s differ"


if len(sys.argv) != 3:
    fail("usage: check_base.py REFERENCE FIGURES")
reference_path, rebuilt_path = Path(sys.argv[1]), Path(sys.argv[2])
reference = read_figures(reference_path)
rebuilt = read_figures(rebuilt_path)

# figure by figure, in the reference's order
names = list(reference) + [name for name in rebuilt if name not in reference]
width = max(len(name) for name in names)
differ = []
for name in names:
    if name not in rebuilt:
        verdict = "differs, not in the rebuilt figures"
    elif name not in reference:
        verdict = "differs, not in the reference"
    elif reference[name] == rebuilt[name]:
        verdict = "equal"
    elif has_digest(reference[name]) and has_digest(rebuilt[name]):
        old, new = reference[name][1][0], rebuilt[name][1][0]
        if old == new:
            verdict = f"differs, {old} in both, other contents"
        else:
            verdict = f"differs, {old} in the reference, {new} rebuilt"
    else:
        verdict = f"differs, {' '.join(reference[name][1])} in the reference, {' '.join(rebuilt[name][1])} rebuilt"
    print(f"{name:<{width}}  {verdict}")
    if verdict != "equal":
        differ.append(name)


buckets = [name for name in differ if kind(name) == "bucket"]
layers = [name for name in differ if kind(name) == "layer"]
others = [name for name in differ if kind(name) not in ("cells", "bucket", "layer")]

# summary
bucket_text = ", ".join(f"{name} ({counts(name, 'cells')})" for name in buckets)
print(f"summary: cells {count(reference, 'cells')} in the reference, {count(rebuilt, 'cells')} rebuilt, "
      f"{len(buckets)} of 64 buckets differ{': ' + bucket_text if buckets else ''}")
layer_text = ", ".join(f"{name} ({counts(name, 'shapes')})" for name in layers)
print(f"summary: {differing(len(layers), 'layer')}{': ' + layer_text if layers else ''}")
print(f"summary: {differing(len(others), 'other figure')}{': ' + ', '.join(others) if others else ''}")

if differ:
    cells_text = f"cells differ in {len(buckets)} of 64 buckets" if "cells" in differ or buckets else "cells equal"
    layers_text = f"{differing(len(layers), 'layer')} ({', '.join(layers)})" if layers else "no layer differs"
    others_text = f", {differing(len(others), 'other figure')}" if others else ""
    fail(f"{cells_text}, {layers_text}{others_text}")
print("check_base: PASS")
