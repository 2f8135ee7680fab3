"""Runs the platform's KLayout DRC deck over every window of the die and counts the markers by rule."""

import argparse
import collections
import concurrent.futures
import pathlib
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

# rules that look further than the window margin; their markers in a window are listed, not judged
REACH_UM = {"ACTIVE.LUP.1": 30.0}

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")


def make_windows(gds, folder, size, margin, start):
    layout = kdb.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    die = top.dbbox()
    columns = max(1, round(die.width() / size))
    rows = max(1, round(die.height() / size))
    step_x = die.width() / columns
    step_y = die.height() / rows
    windows = []
    for row in range(rows):
        for column in range(columns):
            core = kdb.DBox(die.left + column * step_x, die.bottom + row * step_y,
                            die.left + (column + 1) * step_x, die.bottom + (row + 1) * step_y)
            clip = core.enlarged(margin, margin)
            # flat, so that every marker is reported in the window's own coordinates
            clipped = layout.clip(top.cell_index(), clip)
            layout.flatten(clipped, -1, True)
            options = kdb.SaveLayoutOptions()
            options.add_cell(clipped)
            path = folder / f"window{len(windows)}.gds"
            layout.write(str(path), options)
            windows.append((path, core, start(path)))
    return windows, die


def run_deck(deck, path):
    path = path.resolve()
    report = path.with_suffix(".lyrdb")
    log = path.with_suffix(".log")
    with open(log, "w") as output:
        result = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={path}",
                                 "-rd", f"report_file={report}"], stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not report.exists():
        raise RuntimeError(f"the deck failed on {path.name} (exit {result.returncode}), see {log}")
    return report


def rule_name(name, description):
    # two outputs of the deck are misnamed: one is called "  " and one carries its description twice
    text = name if name.strip() else description
    text = text.split(" : ")[0].strip()
    half = len(text) // 2
    if len(text) % 2 == 0 and text[:half] == text[half:]:
        text = text[:half]
    return text


def read_markers(report, core):
    # a marker counts in the window whose core holds its centre, so every place is judged once and the
    # clipped edges in the margin are never judged
    root = ElementTree.parse(report).getroot()
    names = {category.findtext("name"): rule_name(category.findtext("name"), category.findtext("description") or "")
             for category in root.find("categories").findall("category")}
    rules = set(names.values())
    markers = []
    for item in root.iter("item"):
        rule = names[item.findtext("category")[1:-1]]
        values = [float(text) for value in item.iter("value") for text in NUMBER.findall(value.text or "")]
        xs, ys = values[0::2], values[1::2]
        if not xs:
            raise RuntimeError(f"{report.name}: a marker of {rule} has no coordinates")
        x = (min(xs) + max(xs)) / 2
        y = (min(ys) + max(ys)) / 2
        if core.left <= x < core.right and core.bottom <= y < core.top:
            markers.append((rule, x, y))
    return markers, rules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=pathlib.Path)
    parser.add_argument("--deck", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--window", type=float, default=20.0)
    parser.add_argument("--margin", type=float, default=1.0)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    for old in arguments.out.glob("window*"):
        old.unlink()

    # each window's deck starts as soon as the window is written
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        windows, die = make_windows(arguments.gds, arguments.out, arguments.window, arguments.margin,
                                    lambda path: pool.submit(run_deck, arguments.deck, path))
        reports = [future.result() for path, core, future in windows]

    counts = collections.Counter()
    places = collections.defaultdict(list)
    rules_run = set()
    for report, (path, core, future) in zip(reports, windows):
        markers, rules = read_markers(report, core)
        if rules_run and rules != rules_run:
            raise RuntimeError(f"{report.name} holds {len(rules)} rules, other windows {len(rules_run)}")
        rules_run |= rules
        for rule, x, y in markers:
            counts[rule] += 1
            places[rule].append((x, y))

    lines = [f"deck {arguments.deck}", f"layout {arguments.gds}",
             f"die {die.width():.2f} x {die.height():.2f} um in {len(windows)} windows of about "
             f"{arguments.window:g} um, {arguments.margin:g} um margin, every window run",
             f"rules in the deck's report: {len(rules_run)}", f"markers: {sum(counts.values())}", "",
             f"{'rule':24} {'markers':>8}  first place (um)"]
    for rule, count in sorted(counts.items()):
        x, y = places[rule][0]
        judged = "" if REACH_UM.get(rule, 0.0) <= arguments.margin else \
            f"  NOT JUDGED: the rule reaches {REACH_UM[rule]:g} um, beyond the margin"
        lines.append(f"{rule:24} {count:8d}  ({x:.3f}, {y:.3f}){judged}")
    (arguments.out / "summary.txt").write_text("\n".join(lines) + "\n")
    with open(arguments.out / "markers.tsv", "w") as table:
        for rule in sorted(places):
            for x, y in places[rule]:
                table.write(f"{rule}\t{x:.3f}\t{y:.3f}\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
