#!/usr/bin/env python3
"""Core utilization of a placed or routed design: standard cells and SRAMs over the core."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

from check_floorplan import UTILIZATION, read_def, read_lef

EXPORT = Path(__file__).resolve().parent.parent / "flow" / "export_def.tcl"

# Physical-only cells, by LEF class. The kit's decaps are spacers too, so they fall out with the fill.
EXCLUDED = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")


def read_classes(paths):
    classes = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            kind = re.search(r"^\s*CLASS ([^;]+?)\s*;", match.group(2), re.M)
            classes[match.group(1)] = " ".join(kind.group(1).split()) if kind else ""
    return classes


def read_rows(path):
    with open(path) as def_file:
        text = def_file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"^ROW \S+ (\S+) (\S+) (\S+) \w+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M)
    return rows, units


def core_box(rows, units, sites):
    """Core outline as the bounding box of the rows."""
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, columns, lines, step_x, step_y in rows:
        width, height = sites[site]
        x, y = float(x) / units, float(y) / units
        step_x, step_y = float(step_x) / units, float(step_y) / units
        left, bottom = min(left, x), min(bottom, y)
        right = max(right, x + (int(columns) - 1) * step_x + width)
        top = max(top, y + (int(lines) - 1) * step_y + height)
    return left, bottom, right, top


def read_sites(paths):
    sites = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^SITE\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sites


def export_def(odb, work):
    """DEF of a database, written by OpenROAD into the work folder."""
    work.mkdir(parents=True, exist_ok=True)
    def_path = work / (Path(odb).stem + ".def")
    environment = dict(os.environ, DB=str(odb), DEF=str(def_path))
    result = subprocess.run(["openroad", "-no_init", "-exit", str(EXPORT)], env=environment,
                            capture_output=True, text=True)
    (work / "export_def.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not def_path.exists():
        sys.exit(f"FAIL OpenROAD could not write the DEF of {odb}, see {work / 'export_def.log'}")
    return def_path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="placed or routed DEF, or a database (.odb)")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, with the sites")
    parser.add_argument("--target", type=float, default=UTILIZATION, help="utilization in percent")
    parser.add_argument("--tolerance", type=float, default=2.0, help="allowed difference in points")
    parser.add_argument("--work", default="build/grid", help="folder for the DEF of a database")
    args = parser.parse_args()

    def_path = export_def(args.design, Path(args.work)) if args.design.endswith(".odb") else args.design
    masters = read_lef(args.lef)
    classes = read_classes(args.lef)
    sites = read_sites(args.lef)
    design = read_def(def_path)

    rows, units = read_rows(def_path)
    if not rows:
        sys.exit(f"FAIL {def_path} has no rows, so the core is unknown")
    unknown_sites = sorted({row[0] for row in rows} - set(sites))
    if unknown_sites:
        sys.exit(f"FAIL no LEF for site {', '.join(unknown_sites)}")
    left, bottom, right, top = core_box(rows, units, sites)
    core = (right - left) * (top - bottom)

    # Area terms by kind of cell
    counts = defaultdict(int)
    areas = defaultdict(float)
    names = defaultdict(set)
    unknown = set()
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            unknown.add(component["master"])
            continue
        kind = classes.get(component["master"], "")
        if kind.startswith("BLOCK"):
            group = "macros"
        elif any(kind.startswith(excluded) for excluded in EXCLUDED):
            group = f"excluded, class {kind}"
            names[group].add(component["master"])
        else:
            group = "standard cells"
        counts[group] += 1
        areas[group] += master["width"] * master["height"]
    if unknown:
        sys.exit(f"FAIL no LEF for {', '.join(sorted(unknown)[:5])}")

    print(f"core: ({left:.2f}, {bottom:.2f}) to ({right:.2f}, {top:.2f}), "
          f"{right - left:.2f} x {top - bottom:.2f} um = {core:,.0f} um2")
    for group in sorted(areas, key=lambda name: (name.startswith("excluded"), name)):
        listed = f" ({', '.join(sorted(names[group]))})" if names[group] else ""
        print(f"{group}: {counts[group]} instances, {areas[group]:,.0f} um2{listed}")
    used = areas["standard cells"] + areas["macros"]
    utilization = 100.0 * used / core
    print(f"utilization: ({areas['standard cells']:,.0f} + {areas['macros']:,.0f}) / {core:,.0f} = {utilization:.2f}%")
    if abs(utilization - args.target) > args.tolerance:
        print(f"FAIL utilization {utilization:.2f}% is outside {args.target:g}% +- {args.tolerance:g} points")
        return 1
    print(f"PASS utilization {utilization:.2f}% is within {args.target:g}% +- {args.tolerance:g} points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
