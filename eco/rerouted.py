#!/usr/bin/env python3
"""Nets whose wiring differs between the frozen and the ECO's DEF, and how far each lies from
the cells that the ECO changed."""

import argparse
import json
import re
import sys


def read_def(path):
    """Routing text of every net, placements of the components, and the database units."""
    nets, places, units = {}, {}, None
    section = None
    name = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS "):
            section = "components"
        elif line.startswith("NETS "):
            section = "nets"
        elif line.startswith("END "):
            section = None
        elif section == "components":
            match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                places[match[1]] = (int(match[2]), int(match[3]))
        elif section == "nets":
            match = re.match(r"\s*- (\S+)", line)
            if match:
                name = match[1]
                nets[name] = []
            elif name is not None:
                nets[name].append(line.strip())
    if units is None or not nets or not places:
        raise SystemExit(f"{path}: no units, nets or components read")
    return nets, places, units


def points(routing):
    for line in routing:
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", line):
            if x != "*" and y != "*":
                yield int(x), int(y)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("frozen", help="the frozen layout's DEF")
    parser.add_argument("eco", help="the ECO's DEF")
    parser.add_argument("--plan", required=True, help="the ECO plan of eco/peak_patch.py")
    args = parser.parse_args(argv)

    before, places, units = read_def(args.frozen)
    after, _, _ = read_def(args.eco)
    plans = json.load(open(args.plan))
    edited = {cell.lstrip("\\").replace("[", "\\[").replace("]", "\\]") for plan in plans
              for cell in plan["remove"] + [connect[0] for connect in plan["connect"]]}
    missing = sorted(edited - set(places))
    if missing:
        raise SystemExit(f"edited cells not placed in the frozen DEF: {', '.join(missing)}")
    sites = [places[cell] for cell in edited]

    changed = sorted(name for name in after if name in before and after[name] != before[name])
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    distances = []
    for name in changed + added:
        route = list(points(after[name])) or list(points(before.get(name, [])))
        if not route:
            continue
        distances.append(min(max(abs(x - sx), abs(y - sy)) for x, y in route for sx, sy in sites) / units)
    print(f"nets routed differently: {len(changed)}, new: {len(added)}, removed: {len(removed)}")
    if distances:
        distances.sort()
        print(f"distance from the nearest changed cell (um): median {distances[len(distances) // 2]:.1f}, "
              f"90% within {distances[int(0.9 * (len(distances) - 1))]:.1f}, farthest {distances[-1]:.1f}")


if __name__ == "__main__":
    sys.exit(main())
