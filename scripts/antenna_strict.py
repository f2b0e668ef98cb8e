#!/usr/bin/env python3
"""Antenna violations in the report of the stricter antenna deck, against the kit's limits."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

METALS = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5",
          "TopMetal1": "tm1", "TopMetal2": "tm2"}
VIAS = {"Via1": "v1", "Via2": "v2", "Via3": "v3", "Via4": "v4", "TopVia1": "tv1", "TopVia2": "tv2"}
PLAIN_RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]

# A metal ratio up to 220 against the limit of 200 may stand (sign-off guide, closing traps,
# ihp-sg13g2). Every other rule is held to its limit.
METAL_LIMIT = 200.0
METAL_ALLOWED = 220.0


def ratio_key(layer):
    """The deck's name for the cumulative ratio up to a layer."""
    if layer in METALS:
        return "m1_ratio" if layer == "Metal1" else f"sum_m1_{METALS[layer]}"
    return "sum_v1" if layer == "Via1" else f"sum_v1_{VIAS[layer]}"


def expected_categories():
    names = list(PLAIN_RULES)
    for layer in METALS:
        names += [f"Ant.b_{layer}", f"Ant.e_{layer}"]
    for layer in VIAS:
        names += [f"Ant.d_{layer}", f"Ant.f_{layer}"]
    return names


def read_report(path):
    """Categories with their descriptions, the top cell, and the items as (category, cell,
    bounding box, {ratio name: value})."""
    root = ElementTree.parse(path).getroot()
    if root.tag != "report-database":
        raise ValueError(f"{path} is no KLayout report database")
    top = root.findtext("top-cell")
    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            categories[name] = category.findtext("description") or ""
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        box = None
        ratios = {}
        for value in item.iter("value"):
            text = value.text or ""
            tagged = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text.strip())
            if tagged:
                ratios[tagged.group(1)] = float(tagged.group(2))
                continue
            points = re.findall(r"(-?[\d.]+(?:e-?\d+)?),(-?[\d.]+(?:e-?\d+)?)", text)
            if not points:
                raise ValueError(f"item of {category} has a value that is not read: {text}")
            xs = [float(x) for x, _ in points]
            ys = [float(y) for _, y in points]
            box = (min(xs), min(ys), max(xs), max(ys))
        if box is None:
            raise ValueError(f"item of {category} has no shape")
        items.append((category, item.findtext("cell"), box, ratios))
    return top, categories, items


def judge(top, categories, items):
    """One row for each gate and rule, at the layer where its ratio is worst, and the problems."""
    problems = [f"category {name} is missing, so the deck did not finish"
                for name in expected_categories() if name not in categories]
    violations = defaultdict(list)
    for category, cell, box, ratios in items:
        rule, _, layer = category.partition("_")
        if category not in categories:
            problems.append(f"item of unknown category {category}")
            continue
        where = f"({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f})"
        if cell != top:
            where += f" in {cell}"
        if rule in PLAIN_RULES:
            violations[(rule, where)].append((category, None))
            continue
        key = ratio_key(layer)
        if key not in ratios:
            problems.append(f"{category} at {where} has no {key}")
            continue
        violations[(rule, where)].append((layer, ratios[key]))

    rows = []
    for (rule, where), found in violations.items():
        if rule in PLAIN_RULES:
            rows.append({"rule": rule, "layers": "", "ratio": None, "limit": None, "where": where,
                         "stands": False, "reason": categories[rule]})
            continue
        layers = [layer for layer, _ in found]
        order = list(METALS) if layers[0] in METALS else list(VIAS)
        layers.sort(key=order.index)
        worst_layer, ratio = max(found, key=lambda entry: (entry[1], -order.index(entry[0])))
        limit = re.search(r"= (\d+(?:\.\d+)?)\.?\s*$", categories[f"{rule}_{worst_layer}"])
        if not limit:
            problems.append(f"{rule}_{worst_layer} gives no limit in its description")
            continue
        limit = float(limit.group(1))
        stands = rule == "Ant.b" and limit == METAL_LIMIT and ratio <= METAL_ALLOWED
        reason = (f"up to {METAL_ALLOWED:g} against the limit of {METAL_LIMIT:g} may stand" if stands
                  else f"over the limit of {limit:g}")
        span = layers[0] if len(layers) == 1 else f"{layers[0]} to {layers[-1]}"
        rows.append({"rule": rule, "layers": span, "ratio": ratio, "limit": limit, "where": where,
                     "stands": stands, "reason": reason, "worst_layer": worst_layer})
    rows.sort(key=lambda row: -(row["ratio"] or float("inf")))
    return rows, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="lyrdb written by the stricter antenna deck")
    args = parser.parse_args()

    try:
        top, categories, items = read_report(args.report)
    except (OSError, ElementTree.ParseError, ValueError) as error:
        print(f"FAIL antenna report not read: {error}")
        return 1
    rows, problems = judge(top, categories, items)

    print(f"{'rule':<7} {'over on':<24} {'ratio':>9} {'limit':>7}  {'gate at':<28} verdict")
    for row in rows:
        ratio = "" if row["ratio"] is None else f"{row['ratio']:.1f}"
        limit = "" if row["limit"] is None else f"{row['limit']:g}"
        verdict = "stands" if row["stands"] else "FAIL"
        print(f"{row['rule']:<7} {row['layers']:<24} {ratio:>9} {limit:>7}  {row['where']:<28} {verdict}, {row['reason']}")

    failed = [row for row in rows if not row["stands"]]
    for problem in problems:
        print(f"FAIL {problem}")
    if failed or problems:
        print(f"FAIL {len(failed)} antenna violations over what may stand, {len(problems)} problems in the report")
        return 1
    standing = len(rows)
    print(f"PASS no antenna violation over what may stand ({standing} within {METAL_ALLOWED:g})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
