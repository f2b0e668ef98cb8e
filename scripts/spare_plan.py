#!/usr/bin/env python3
"""Writes flow/spare_plan.json, the spare-cell plan of the specification's section Spare cells.

Cluster places are chosen on the floorplan alone, so that every point of the core outside the
SRAMs (a 5 um grid of points) lies within 190 um, 10 um inside the planned distance, of a
cluster, measured as |dx| + |dy|. The register interface's and the bridge's clusters are placed
first, and the rest come from the best of a set of checkerboard lattices. Each cluster is named
after the region that it stands in.
"""

import argparse
import json

import numpy as np

CORE = (1786.08, 1190.70)
FRONT_TOP = 608.02            # top of the front ends, the south SRAM row's lower edge
BAND = (799.36, 999.36)       # back-end band between the SRAM rows
SRAM = (416.64, 191.34)
COLUMNS = (40.0, 646.64, 1253.28)
DISTANCE = 200.0
# Cover planned with this reach, so that legalization can move a cluster without a cell falling
# beyond the distance
REACH = 190.0

KIT = {
    "sg13g2_sdfrbpq_1": 1,
    "sg13g2_nand2_1": 1,
    "sg13g2_nor2_1": 1,
    "sg13g2_and2_1": 1,
    "sg13g2_or2_1": 1,
    "sg13g2_a21oi_1": 1,
    "sg13g2_o21ai_1": 1,
    "sg13g2_xor2_1": 1,
    "sg13g2_xnor2_1": 1,
    "sg13g2_mux2_1": 1,
    "sg13g2_inv_1": 2,
    "sg13g2_buf_2": 1,
    "sg13g2_dlygate4sd3_1": 1,
}

# Placed first: the register interface below the band in the second gap between SRAM columns,
# and the AHB slave and bridge above it, with the flop of the bridge's cluster on the fabric
# clock
SEEDS = [
    {"name": "regs", "region": "register interface", "x": 1158.28, "y": 780.0, "clock": "clk"},
    {"name": "bridge", "region": "AHB slave and bridge", "x": 1158.28, "y": 1040.0, "clock": "ahb_hclk"},
]


def srams():
    boxes = []
    for x in COLUMNS:
        boxes.append((x, FRONT_TOP, x + SRAM[0], FRONT_TOP + SRAM[1]))
        boxes.append((x, CORE[1] - SRAM[1], x + SRAM[0], CORE[1]))
    return boxes


def free(points):
    keep = np.ones(len(points), bool)
    for left, bottom, right, top in srams():
        inside = (points[:, 0] >= left) & (points[:, 0] <= right) & (points[:, 1] >= bottom) & (points[:, 1] <= top)
        keep &= ~inside
    return points[keep]


def grid(step):
    xs = np.append(np.arange(0.0, CORE[0], step), CORE[0])
    ys = np.append(np.arange(0.0, CORE[1], step), CORE[1])
    return free(np.array([(x, y) for x in xs for y in ys]))


def covered(places, points):
    return (np.abs(places[:, None, 0] - points[None, :, 0]) + np.abs(places[:, None, 1] - points[None, :, 1])) <= REACH


# Lattice offsets tried, in um. (40, 120) gave the fewest clusters of a search at 20 um steps.
LATTICE_OFFSETS = [(40.0, 120.0), (0.0, 0.0), (190.0, 0.0)]

# A cluster stands this far inside the core and off the SRAMs, so that it can be set down in rows
MARGIN = 20.0


def inside_sram(x, y):
    return any(left - MARGIN < x < right + MARGIN and bottom - MARGIN < y < top + MARGIN
               for left, bottom, right, top in srams())


def usable(places):
    return np.array([(x, y) for x, y in places if MARGIN <= x <= CORE[0] - MARGIN and MARGIN <= y <= CORE[1] - MARGIN
                     and not inside_sram(x, y)])


def lattice(offset_x, offset_y):
    """Places of a checkerboard lattice at the reach, whose L1 balls tile the plane, off the SRAMs."""
    places = []
    for i in range(-2, 12):
        for j in range(-2, 12):
            x, y = offset_x + REACH * (i - 1), offset_y + REACH * (j - 1)
            if (i + j) % 2 == 0 and -REACH / 2 <= x <= CORE[0] + REACH / 2 and -REACH / 2 <= y <= CORE[1] + REACH / 2:
                places.append((min(max(x, MARGIN), CORE[0] - MARGIN), min(max(y, MARGIN), CORE[1] - MARGIN)))
    return [place for place in places if not inside_sram(*place)]


def choose():
    """The seeds, a lattice, greedy places for what the lattice leaves open, and then the
    fewest places left after dropping each one that the others cover; the best lattice offset."""
    points = grid(5.0)
    candidates = usable(grid(20.0))
    reach = covered(candidates, points)
    seeds = [(seed["x"], seed["y"]) for seed in SEEDS]
    best = None
    for offset_x, offset_y in LATTICE_OFFSETS:
        if True:
            places = np.array(seeds + lattice(offset_x, offset_y))
            open_points = ~covered(places, points).any(0)
            while open_points.any():
                gains = (reach[:, open_points]).sum(1)
                pick = int(gains.argmax())
                if gains[pick] == 0:
                    raise SystemExit(f"{int(open_points.sum())} points of the core are out of every place's reach")
                places = np.vstack([places, candidates[pick]])
                open_points &= ~reach[pick]
            cover = covered(places, points)
            keep = list(range(len(places)))
            for index in sorted(range(len(seeds), len(places)), key=lambda index: cover[index].sum()):
                others = [other for other in keep if other != index]
                if cover[others].any(0).all():
                    keep = others
            if best is None or len(keep) < len(best):
                best = [tuple(place) for place in places[keep][len(seeds):]]
    return best


def region(x, y):
    if y < FRONT_TOP:
        lane = min(int(x // (CORE[0] / 6)), 5)
        return f"lane{lane}", f"front end of lane {lane}"
    if x < COLUMNS[0]:
        return "west", "west strip beside SRAM column 0"
    if x > COLUMNS[2] + SRAM[0]:
        return "east", "east output strip"
    if BAND[0] <= y <= BAND[1]:
        return "band", "back-end band"
    gap = 1 if x < COLUMNS[1] else 2
    return f"gap{gap}", f"gap {gap} between SRAM columns"


def clusters():
    out = [dict(seed) for seed in SEEDS]
    named = {}
    for x, y in sorted(choose(), key=lambda place: (place[1], place[0])):
        prefix, text = region(x, y)
        number = named.get(prefix, 0)
        named[prefix] = number + 1
        out.append({"name": f"{prefix}_{number}", "region": text, "x": round(float(x), 2), "y": round(float(y), 2),
                    "clock": "clk"})
    return out


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="flow/spare_plan.json")
    args = parser.parse_args(argv)
    plan = {
        "generated_by": "scripts/spare_plan.py; do not edit by hand",
        "origin": "core south-west corner, um",
        "distance_um": DISTANCE,
        "metric": "manhattan",
        "tie_fanout": 8,
        "kit": KIT,
        "clusters": clusters(),
    }
    with open(args.out, "w") as handle:
        json.dump(plan, handle, indent=1)
        handle.write("\n")


if __name__ == "__main__":
    main()
