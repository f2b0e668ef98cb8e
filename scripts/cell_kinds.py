#!/usr/bin/env python3
"""Instances of a placed or routed database by kind of cell, for the cell count against the
estimate."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

LISTING_TCL = Path(__file__).with_name("cell_kinds.tcl")

KINDS = ["flip-flops", "clock gates", "logic", "tie cells", "port and repair buffers", "scan and test-control buffers",
         "clock-tree buffers and loads", "hold buffers", "antenna diodes"]
APART = ["spare cells", "spare tie cells", "SRAM macros", "fill and decap", "taps"]

MASTERS = [
    (r"sg13g2_s?dfrbpq?_\d+|sg13g2_sdfbbp_\d+", "flip-flops"),
    (r"sg13g2_s?lgcp_\d+", "clock gates"),
    (r"sg13g2_tie(hi|lo)", "tie cells"),
    (r"sg13g2_antennanp", "antenna diodes"),
    (r"sg13g2_(fill|decap)_\d+", "fill and decap"),
    (r".*tap.*", "taps"),
    (r"RM_IHPSG13_\w+", "SRAM macros"),
    (r"sg13g2_(buf_\d+|dlygate\w+)", "buffer"),
    (r"sg13g2_inv_\d+", "inverter"),
    (r"sg13g2_(a21oi?|a221oi|a22oi|o21ai|and[234]|or[234]|nand[234]b?|nor[234]b?|xor2|xnor2|mux[24])_\d+",
     "logic"),
]

# Buffers and inverters added by the flow carry the prefix of the step that placed them
NAMES = [
    (r"(clkbuf|delaybuf|clkload|clock_split|clock_delay|clock_enable_delay|clock_gate_driver)", "clock-tree buffers and loads"),
    (r"(hold|reset_hold_delay|eco_hold_delay)", "hold buffers"),
    (r"(place|fanout|input|output|rebuffer|split|wire|load_slew|max_cap|max_length)\d", "port and repair buffers"),
    (r"eco_drive_\d", "port and repair buffers"),
    (r"(scan_in_buffer|scan_out_buffer|scan_en_buffer|test_mode_buffer)", "scan and test-control buffers"),
]


class KindError(Exception):
    pass


def kind_of(master, name):
    if name.startswith("spare_"):
        return "spare tie cells" if re.fullmatch(r"sg13g2_tie(hi|lo)", master) else "spare cells"
    for pattern, kind in MASTERS:
        if re.fullmatch(pattern, master):
            break
    else:
        raise KindError(f"unknown master {master} ({name})")
    if kind not in ("buffer", "inverter"):
        return kind
    for pattern, named in NAMES:
        if re.match(pattern, name):
            return named
    if kind == "inverter":
        return "logic"
    raise KindError(f"buffer {name} ({master}) has no known prefix")


def read_listing(path):
    instances = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if len(fields) != 2:
                raise KindError(f"{path}:{number}: expected a master and an instance name: {line.rstrip()}")
            instances.append(tuple(fields))
    if not instances:
        raise KindError(f"{path} lists no instance")
    return instances


def list_database(odb, folder):
    listing = folder / "instances.txt"
    log = folder / "cell_kinds.log"
    environment = dict(os.environ, ODB=str(odb), LISTING=str(listing))
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-no_init", "-exit", str(LISTING_TCL)], env=environment,
                                stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not listing.exists():
        raise KindError(f"OpenROAD could not list {odb}: {log.read_text()[-2000:]}")
    return read_listing(listing)


def table(columns):
    """Counts by kind, one column per design, standard cells first and the rest apart."""
    titles = [title for title, _ in columns]
    width = max(len(kind) for kind in KINDS + APART + ["standard cells"])
    lines = [f"{'kind':<{width}}" + "".join(f"  {title:>12}" for title in titles)]
    for kind in KINDS:
        lines.append(f"{kind:<{width}}" + "".join(f"  {counts[kind]:>12,}" for _, counts in columns))
    lines.append(f"{'standard cells':<{width}}"
                 + "".join(f"  {sum(counts[kind] for kind in KINDS):>12,}" for _, counts in columns))
    for kind in APART:
        lines.append(f"{kind:<{width}}" + "".join(f"  {counts[kind]:>12,}" for _, counts in columns))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("designs", nargs="+", type=Path,
                        help="database (.odb), or a listing of 'master instance' lines")
    args = parser.parse_args()

    columns = []
    try:
        with tempfile.TemporaryDirectory() as folder:
            for design in args.designs:
                if design.suffix == ".odb":
                    instances = list_database(design, Path(folder))
                else:
                    instances = read_listing(design)
                columns.append((design.stem, Counter(kind_of(master, name) for master, name in instances)))
    except (KindError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    print(table(columns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
