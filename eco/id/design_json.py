#!/usr/bin/env python3
import json
import re
import sys

# usage: design_json.py DESIGN_JSON FOLDER [CLK_PERIOD_PS]
# With a period, the copy is a speed grade's: clk at that period and aclk at twice it, so that the bench
# (+period_ns from the first clock) and sign-off run at the grade's rate.
source, folder = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))
if len(sys.argv) > 3:
    period_ns = int(sys.argv[3]) / 1000
    for clock, factor in zip(design["clocks"], (1, 2)):
        clock["period_ns"] = clock["target_ns"] = round(factor * period_ns, 3)


def moved(path):
    return f"{folder}/{path}"


# sources of the copy, named from the project's root as signoff reads them
design["files"] = [moved(path) for path in design["files"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["data"] = [moved(path) for path in bench["data"]]

# The bench opens tests/cases/NAME/ in the folder it runs from, which is the project's root, so each run climbs
# back out of tests/cases to the copy's cases. signoff names a run after the last part of such a path, so the
# runs keep their names.
bench["plusargs"] = [re.sub(r"\+test=(\S+)", rf"+test=../../{folder}/tests/cases/\1", words)
                     for words in bench["plusargs"]]

json.dump(design, sys.stdout, indent=2)
print()
