#!/usr/bin/env python3
"""Sets the ID register's layout revision in a patched copy of the sources.

usage: revision.py FOLDER REVISION [CLASSES]      (REVISION as 0xNN, CLASSES 4, 8 or 16)

The patches under eco/id carry release 1.3's revision, 0x13. A product with another layout (the 1 GHz speed
grade, 0x14; the eight-class derivative, 0x15) takes the same patched copy and this one value, written here into
the RTL, the bench, the model and the model's test, so that no second copy of any of them exists. Each place must
be found exactly once, or the copy stops (the model's test holds the whole ID value twice, at 4 and at 16
classes).

With CLASSES, the copy's top level takes that class count as its default, so that the bench (which instantiates
the design without parameters) and sign-off read the derivative; synthesis sets the parameter itself. The bench
and the model take the class count from the generated cases.
"""
import re
import sys

folder, value = sys.argv[1].rstrip("/"), int(sys.argv[2], 16)
if not 0 <= value <= 0xFF:
    sys.exit(f"revision: {sys.argv[2]} is not one byte")
classes = sys.argv[3] if len(sys.argv) > 3 else None
if classes not in (None, "4", "8", "16"):
    sys.exit(f"revision: {classes} classes, expected 4, 8 or 16")

PLACES = [
    ("rtl/vd_regs.v", r"(localparam \[7:0\]\s+LAYOUT_REVISION = 8'h)[0-9a-fA-F]{2};", f"{value:02x};", 1),
    ("tb/pewter_vd_tb.sv", r"(localparam logic \[7:0\] LAYOUT_REVISION = 8'h)[0-9a-fA-F]{2};", f"{value:02x};", 1),
    ("model/pewter_vd_model.py", r"(?m)^(LAYOUT_REVISION = 0x)[0-9a-fA-F]{2}$", f"{value:02x}", 1),
    ("model/test_model.py", r"(0x5644[0-9a-fA-F]{2})[0-9a-fA-F]{2}\b", f"{value:02x}", 2),
]
if classes is not None:
    PLACES.append(("rtl/pewter_vd.v", r"(parameter NUM_CLASSES = )\d+\b", classes, 1))

for path, pattern, text, expected in PLACES:
    name = f"{folder}/{path}"
    source = open(name).read()
    found = len(re.findall(pattern, source))
    if found != expected:
        sys.exit(f"revision: {path} holds the layout revision {found} times, expected {expected}")
    open(name, "w").write(re.sub(pattern, lambda match: match.group(1) + text, source))
