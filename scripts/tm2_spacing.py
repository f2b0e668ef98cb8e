#!/usr/bin/env python3
"""TopMetal2 spacing beside wide lines (the kit's TM2.bR), measured on the final GDS."""

import argparse
import sys

import klayout.db as db

TOP_METAL_2 = (134, 0)
INDUCTOR = (27, 0)
WIDE = 5.0
SPACING = 5.0
RUN = 50.0
REPORT_REACH = 100.0


def run_length(pair):
    """Length over which the two edges of a pair face each other."""
    first, second = pair.first, pair.second
    dx, dy = first.dx(), first.dy()
    length = (dx * dx + dy * dy) ** 0.5
    if length == 0:
        return 0.0
    ends = sorted(((p.x - first.p1.x) * dx + (p.y - first.p1.y) * dy) / length for p in (second.p1, second.p2))
    return max(0.0, min(length, ends[1]) - max(0.0, ends[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="final layout")
    parser.add_argument("--top", help="top cell, when the file holds more than one")
    parser.add_argument("--limit", type=int, default=50, help="violations to list")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell for cell in layout.top_cells() if args.top in (None, cell.name)]
    if len(tops) != 1:
        names = ", ".join(cell.name for cell in layout.top_cells())
        print(f"FAIL cannot choose the top cell among {names or 'none'}")
        return 1
    top = tops[0]
    unit = layout.dbu

    def shapes(layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    metal = shapes(*TOP_METAL_2).merged()
    if metal.is_empty():
        print(f"FAIL no TopMetal2 ({TOP_METAL_2[0]}/{TOP_METAL_2[1]}) in {top.name}")
        return 1

    # Wide parts: what survives shrinking by half the width limit and growing back
    half = round(WIDE / 2 / unit)
    wide = (metal - shapes(*INDUCTOR)).sized(-half).sized(half)
    print(f"TopMetal2 in {top.name}: {metal.count()} shapes, {wide.count()} with parts wider than {WIDE:g} um")

    # Spacing from every line to a wide part, where they face each other for over the run length.
    # Shielding is turned off because each wide part's edges lie on its own line's edges and
    # would hide every pair. Written with shielding, as in the kit's deck, the check finds
    # nothing even between two 6 um lines 3 um apart.
    minimum_run = round(RUN / unit) + 1
    pairs = metal.separation_check(wide, round(SPACING / unit), False, db.Metrics.Euclidian, None, minimum_run,
                                   None, False)

    # Two wide lines give the same gap twice, once from each side
    unique = {(pair.bbox(), pair.distance()): pair for pair in pairs.each()}
    violations = sorted(unique.values(), key=lambda pair: (pair.distance(), pair.bbox().left, pair.bbox().bottom))

    # Closest approach to a wide part over the run length, for the record
    nearby = metal.separation_check(wide, round(REPORT_REACH / unit), False, db.Metrics.Euclidian, None,
                                    minimum_run, None, False)
    closest = min(nearby.each(), key=lambda pair: pair.distance(), default=None)
    if closest is None:
        print(f"no TopMetal2 line within {REPORT_REACH:g} um of a wide line over more than {RUN:g} um")
    else:
        box = closest.bbox()
        print(f"closest line beside a wide line: {closest.distance() * unit:.3f} um apart over "
              f"{run_length(closest) * unit:.1f} um, at ({box.left * unit:.3f}, {box.bottom * unit:.3f}) "
              f"to ({box.right * unit:.3f}, {box.top * unit:.3f})")

    for pair in violations[:args.limit]:
        box = pair.bbox()
        print(f"FAIL TM2.bR {pair.distance() * unit:.3f} um < {SPACING:g} um over {run_length(pair) * unit:.1f} um "
              f"at ({box.left * unit:.3f}, {box.bottom * unit:.3f}) to ({box.right * unit:.3f}, {box.top * unit:.3f})")
    if len(violations) > args.limit:
        print(f"FAIL {len(violations) - args.limit} more")
    if violations:
        print(f"FAIL {len(violations)} TM2.bR violation{'' if len(violations) == 1 else 's'}")
        return 1
    print(f"PASS no TopMetal2 line within {SPACING:g} um of a line over {WIDE:g} um wide for more than {RUN:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
