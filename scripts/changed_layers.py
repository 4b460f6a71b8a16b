#!/usr/bin/env python3
"""Metal and via layers whose shapes differ between two routed DEFs of one level."""

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", action="append", default=[], help="technology LEF, for its vias")
parser.add_argument("before")
parser.add_argument("after")
args = parser.parse_args()


def lef_vias(paths):
    vias = {}
    for path in paths:
        name = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "VIA":
                    name = words[1]
                    vias[name] = []
                elif words[:1] == ["END"] and len(words) == 2 and words[1] == name:
                    name = None
                elif name and words[:1] == ["LAYER"]:
                    vias[name].append(words[1])
    return vias


def read_def(path, vias):
    """Shapes of every net, special nets and fill, keyed by layer"""
    with open(path) as file:
        text = file.read()
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if section:
        for match in re.finditer(r"- (\S+)(.*?);", section.group(1), re.S):
            name, body = match.groups()
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
            vias[name] = list(layers.groups()) if layers else sorted(set(re.findall(r"\+ RECT (\S+)", body)))
    shapes = collections.defaultdict(collections.Counter)
    for kind in ("SPECIALNETS", "NETS"):
        body = re.search(rf"^{kind} \d+ ;(.*?)^END {kind}", text, re.S | re.M)
        if not body:
            sys.exit(f"changed_layers: {path} has no {kind} section")
        for net in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body.group(1), re.S | re.M):
            name, routing = net.groups()
            for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", routing)[1:]:
                words = part.split()
                if not words:
                    continue
                layer = words[0]
                rest = " ".join(words[1:])
                rest = re.sub(r"\+ (SHAPE|MASK|STYLE) \S+\s*", "", rest).strip()
                via = re.search(r"\)\s*([A-Za-z]\S*)\s*$", rest)
                if via and via.group(1) not in ("RECT", "MASK", "SHAPE"):
                    if via.group(1) not in vias:
                        sys.exit(f"changed_layers: {path}: via {via.group(1)} of {name} is in no LEF or VIAS section")
                    for via_layer in vias[via.group(1)]:
                        shapes[via_layer][(kind, name, layer, rest)] += 1
                else:
                    shapes[layer][(kind, name, rest)] += 1
    return shapes


vias = lef_vias(args.lef)
before = read_def(args.before, dict(vias))
after = read_def(args.after, dict(vias))
changed = []
for layer in sorted(set(before) | set(after), key=lambda name: (name[0], int(re.sub(r"\D", "", name) or 0))):
    added = after[layer] - before[layer]
    removed = before[layer] - after[layer]
    nets = {key[1] for key in list(added) + list(removed)}
    state = "changed" if added or removed else "unchanged"
    print(f"{layer:4} {state:9} {sum(before[layer].values()):8} shapes before, "
          f"{sum(added.values()):6} added, {sum(removed.values()):6} removed, on {len(nets)} nets")
    if added or removed:
        changed.append(layer)
print("changed layers: " + (" ".join(changed) if changed else "none"))
