#!/usr/bin/env python3
"""Report the metal and via layers of a fix's changed nets, before and after."""

import collections
import re
import sys


def net_entries(path, names):
    """Return the NETS entries of the given nets."""
    wanted = set(names)
    entries = {}
    current = None
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.startswith("    - "):
                name = line.split()[1].replace("\\", "")
                current = name if name in wanted else None
                if current:
                    entries[current] = line
            elif current:
                entries[current] += line
    return entries


def layers(entry, units):
    """Wire length in um and via count of each layer of one net's wiring."""
    wire = collections.Counter()
    vias = collections.Counter()
    routed = entry.split("+ ROUTED", 1)
    if len(routed) < 2:
        return wire, vias
    for segment in re.split(r"\bNEW\b", routed[1]):
        words = segment.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        points = []
        index = 1
        while index < len(words):
            if words[index] == "(":
                x, y = words[index + 1], words[index + 2]
                last = points[-1] if points else (None, None)
                points.append((int(last[0]) if x == "*" else int(x), int(last[1]) if y == "*" else int(y)))
                index = words.index(")", index) + 1
            elif words[index] in ("RECT", "TAPER", "VIRTUAL", "MASK", ";"):
                if words[index] == "RECT":
                    index = words.index(")", index) + 1
                else:
                    index += 1
            else:
                vias[words[index]] += 1
                index += 1
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            wire[layer] += (abs(x1 - x0) + abs(y1 - y0)) / units
    return wire, vias


def main(base_def, fixed_def, changed_list):
    names = [line.strip().replace("\\", "") for line in open(changed_list) if line.strip()]
    units = 1000
    with open(fixed_def) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                break
    before = net_entries(base_def, names)
    after = net_entries(fixed_def, names)
    totals = {"before": (collections.Counter(), collections.Counter()),
              "after": (collections.Counter(), collections.Counter())}
    for side, entries in (("before", before), ("after", after)):
        for entry in entries.values():
            wire, vias = layers(entry, units)
            totals[side][0].update(wire)
            totals[side][1].update(vias)
    print(f"changed nets: {len(names)}, {len(before)} of them in the base")
    print(f"{'layer':8} {'before um':>10} {'after um':>10}")
    for layer in sorted(set(totals["before"][0]) | set(totals["after"][0])):
        print(f"{layer:8} {totals['before'][0][layer]:10.1f} {totals['after'][0][layer]:10.1f}")
    print(f"{'via':24} {'before':>7} {'after':>7}")
    for via in sorted(set(totals["before"][1]) | set(totals["after"][1])):
        print(f"{via:24} {totals['before'][1][via]:7d} {totals['after'][1][via]:7d}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: spare_layers.py BASE_DEF FIXED_DEF CHANGED_NETS")
    main(*sys.argv[1:])
