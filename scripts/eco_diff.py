#!/usr/bin/env python3
"""Wiring of a metal-only change against its base, from the two DEF files.

Lists every net whose routing changed, with the layers it touched, and the layers of the whole layout that
changed. Nets named in the patch file are the change itself; any other net that the router moved is listed
apart. Exits 1 if a layer in --held changed, or if a file has no NETS section. A net named in --except may
change a held layer (the sign-off configuration's [frozen] except); it is listed with the layers it changed.
"""
import argparse
import re
import sys
from collections import defaultdict


def read_routes(path):
    """net name -> list of routing statements (layer or via and its points)"""
    routes = {}
    vias = {}
    section = None
    net = None
    text = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("NETS", "SPECIALNETS", "VIAS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "VIAS":
                if words[0] == "-":
                    via = words[1]
                    vias[via] = set()
                vias[via] |= {word for word in words if re.match(r"^(M|V)\d$", word)}
                continue
            if words[0] == "-":
                net = ("special " if section == "SPECIALNETS" else "") + words[1]
                text = []
            text.append(line.strip())
            if line.rstrip().endswith(";"):
                routes[net] = " ".join(text)
                net = None
    if not routes:
        sys.exit("eco_diff: no nets read from %s" % path)
    return routes, vias


def statements(route):
    """routing statements of one net: 'LAYER ( x y ) ... VIA' pieces, as a set of strings"""
    parts = re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", route)
    return {" ".join(part.split()).rstrip(" ;") for part in parts[1:]}


def length(route, units):
    """routed length of one net in um, from its wire segments"""
    total = 0
    for statement in statements(route):
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement.split("RECT")[0])
        last = None
        for x, y in points:
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            if last is not None:
                total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    return total / units


def layers_of(statement, vias):
    words = statement.replace("(", " ").replace(")", " ").split()
    found = {words[0]}
    for word in words[1:]:
        if word in vias:
            found |= vias[word]
        else:
            match = re.match(r"^VIA(\d)(\d)", word)
            if match:
                low, high = int(match.group(1)), int(match.group(2))
                found |= {"M%d" % low, "V%d" % low, "M%d" % high}
    return {layer for layer in found if re.match(r"^(M|V)\d$", layer)}


parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("changed")
parser.add_argument("--patch-file", required=True, help="names of the nets that the change adds or rewires")
parser.add_argument("--held", nargs="*", default=[], help="layers that must not change")
parser.add_argument("--except", dest="excepted", nargs="*", default=[],
                    help="nets that may change a held layer, each listed with the held layers it changed")
args = parser.parse_args()

patch = set(open(args.patch_file).read().split())
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(args.changed).read(4096)).group(1))
base, base_vias = read_routes(args.base)
new, new_vias = read_routes(args.changed)
vias = {**base_vias, **new_vias}

layers = defaultdict(set)
patch_nets = []
other_nets = []
for net in sorted(set(base) | set(new)):
    old_set = statements(base.get(net, ""))
    new_set = statements(new.get(net, ""))
    if old_set == new_set:
        continue
    touched = set()
    for statement in old_set ^ new_set:
        touched |= layers_of(statement, vias)
    for layer in touched:
        layers[layer].add(net)
    (patch_nets if net in patch else other_nets).append((net, sorted(touched), net in base, net in new))

order = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
print("nets whose wiring changed: %d (patch %d, other %d)" % (len(patch_nets) + len(other_nets), len(patch_nets),
                                                               len(other_nets)))
print("\nlayers changed, with the number of nets that changed on each")
for layer in order:
    print("  %-3s %s" % (layer, "%d nets" % len(layers[layer]) if layer in layers else "unchanged"))
print("\npatch nets, routed length and layers")
total = 0.0
for net, touched, was, now in patch_nets:
    state = "new" if not was else "removed" if not now else "rerouted"
    routed = length(new.get(net, ""), units)
    total += routed
    print("  %-28s %-9s %8.2f um  %s" % (net, state, routed, " ".join(touched)))
print("  total %.2f um" % total)
print("\nother nets, rerouted by the router")
for net, touched, was, now in other_nets[:40]:
    print("  %-28s %s" % (net, " ".join(touched)))
if len(other_nets) > 40:
    print("  and %d more" % (len(other_nets) - 40))
if not other_nets:
    print("  none")

failures = []
for layer in args.held:
    excepted = layers[layer] & set(args.excepted) if layer in layers else set()
    others = layers[layer] - set(args.excepted) if layer in layers else set()
    if excepted:
        print("\nheld layer %s changed by excepted nets: %s" % (layer, " ".join(sorted(excepted))))
    if others:
        failures.append("held layer %s changed by %d nets" % (layer, len(others)))
if failures:
    print("\neco_diff: FAIL, " + "; ".join(failures))
    sys.exit(1)
print("\neco_diff: pass")
