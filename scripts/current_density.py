#!/usr/bin/env python3
"""Power-grid currents from the static IR solution against the technology LEF's DC limits."""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

BUCKET = 10.0
TOLERANCE = 0.001


def read_tech(path):
    """Layer order, types, cut widths and DC current limits, the cuts of each LEF via, and the
    cut of each via rule. A cut layer's limit is in mA per square micron of cut area, a routing
    layer's in mA per micron of width."""
    with open(path) as lef:
        text = re.sub(r"#.*", "", lef.read())
    layers = {}
    order = []
    for match in re.finditer(r"^\s*LAYER (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.S | re.M):
        name, body = match.groups()
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        layer = {"type": kind.group(1) if kind else None, "limit": None, "width": None}
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if width and layer["type"] == "CUT":
            layer["width"] = float(width.group(1))
        density = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+(.*?;(?:\s*TABLEENTRIES[^;]*;)?)", body, re.S)
        if density:
            layer["limit"] = read_density(density.group(1))
        layers[name] = layer
        order.append(name)
    vias = {}
    # The kit's LEF spells the keyword "Via"
    for match in re.finditer(r"^\s*(?i:VIA)\s+(\S+)[^\n]*$(.*?)^\s*END \1\s*$", text, re.S | re.M):
        vias[match.group(1)] = read_lef_via(match.group(2), layers)
    rules = {}
    for match in re.finditer(r"^\s*(?i:VIARULE)\s+(\S+)\s+GENERATE\b[^\n]*$(.*?)^\s*END \1\s*$", text, re.S | re.M):
        via = read_lef_via(match.group(2), layers)
        check_cuts(match.group(1), via, layers)
        if via["cuts"] != 1:
            raise ValueError(f"via rule {match.group(1)} gives {via['cuts']} cut shapes, 1 expected")
        cut = via["boxes"][via["cut_layer"]][0]
        rules[match.group(1)] = {"cut_layer": via["cut_layer"], "cut_size": (cut[2] - cut[0], cut[3] - cut[1])}
    for name, via in vias.items():
        check_cuts(name, via, layers)
    return layers, order, vias, rules


def check_cuts(name, via, layers):
    """A cut narrower than its layer's WIDTH means the via and the layer disagree."""
    width = layers.get(via["cut_layer"], {}).get("width")
    for box in via["boxes"].get(via["cut_layer"], []):
        if width is not None and min(box[2] - box[0], box[3] - box[1]) < width - TOLERANCE:
            raise ValueError(f"via {name} has a {via['cut_layer']} cut narrower than the layer's WIDTH {width}")


def read_density(statement):
    """A single value, or a table of (width or cut area, value) pairs."""
    words = statement.replace(";", " ").split()
    if words[0] not in ("WIDTH", "CUTAREA"):
        return float(words[0])
    split = words.index("TABLEENTRIES")
    keys = [float(v) for v in words[1:split]]
    values = [float(v) for v in words[split + 1:]]
    if len(keys) != len(values) or not keys:
        raise ValueError(f"DCCURRENTDENSITY table with {len(keys)} keys and {len(values)} entries")
    return list(zip(keys, values))


def lookup(limit, key):
    """Table value at a width or cut area, held at the ends and linear in between."""
    if not isinstance(limit, list):
        return limit
    if key <= limit[0][0]:
        return limit[0][1]
    for (key0, value0), (key1, value1) in zip(limit, limit[1:]):
        if key <= key1:
            return value0 + (value1 - value0) * (key - key0) / (key1 - key0)
    return limit[-1][1]


def read_lef_via(body, layers):
    via = {"boxes": {}, "cuts": 0, "cut_layer": None, "cut_area": 0.0, "cut_sizes": []}
    current = None
    for line in body.split(";"):
        words = line.split()
        if "LAYER" in words:
            current = words[words.index("LAYER") + 1]
        elif "RECT" in words and current:
            x0, y0, x1, y1 = (float(v) for v in words[-4:])
            box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            if layers.get(current, {}).get("type") == "CUT":
                via["cut_layer"] = current
                via["cuts"] += 1
                via["cut_area"] += (box[2] - box[0]) * (box[3] - box[1])
                via["cut_sizes"].append((box[2] - box[0]) * (box[3] - box[1]))
            via["boxes"].setdefault(current, []).append(box)
    return via


def read_masters(paths):
    """Power and ground pin rectangles of each macro, by pin and layer."""
    masters = {}
    for path in paths:
        with open(path) as lef:
            text = re.sub(r"#.*", "", lef.read())
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            origin = re.search(r"ORIGIN (\S+) (\S+) ;", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
                if not re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    continue
                rects = []
                layer = None
                for statement in pin.group(2).split(";"):
                    words = statement.split()
                    if "LAYER" in words:
                        layer = words[words.index("LAYER") + 1]
                    elif "RECT" in words and layer:
                        rects.append((layer, *(float(v) for v in words[-4:])))
                pins[pin.group(1)] = rects
            masters[name] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
                "pins": pins}
    return masters


def place(box, orient, width, height):
    """A box in macro coordinates moved into the placed orientation, relative to the placement point."""
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    moved = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }[orient]
    (a, b), (c, d) = (moved(*corner) for corner in corners)
    return min(a, c), min(b, d), max(a, c), max(b, d)


def rotate(box, orient):
    """A pin port box turned about its placement point."""
    x0, y0, x1, y1 = box
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
        "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
    }[orient]
    (a, b), (c, d) = turn(x0, y0), turn(x1, y1)
    return min(a, c), min(b, d), max(a, c), max(b, d)


def read_def_vias(text, units, layers, lef_vias, rules):
    vias = dict(lef_vias)
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for statement in section.group(1).split(";") if section else []:
        name = re.search(r"-\s+(\S+)", statement)
        if not name:
            continue
        via = {"boxes": {}, "cuts": 0, "cut_layer": None, "cut_area": 0.0, "cut_sizes": []}
        rule = re.search(r"\+ VIARULE (\S+)", statement)
        if rule:
            def numbers(key, count, default):
                found = re.search(r"\+ " + key + r"((?:\s+-?\d+){%d})" % count, statement)
                return [float(v) / units for v in found.group(1).split()] if found else default

            cut_x, cut_y = numbers("CUTSIZE", 2, None)
            bottom, cut, top = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement).groups()
            space_x, space_y = numbers("CUTSPACING", 2, None)
            enclosure = numbers("ENCLOSURE", 4, None)
            found = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
            rows, columns = (int(found.group(1)), int(found.group(2))) if found else (1, 1)
            origin = numbers("ORIGIN", 2, [0.0, 0.0])
            offset = numbers("OFFSET", 4, [0.0, 0.0, 0.0, 0.0])
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            array = (origin[0] - half_x, origin[1] - half_y, origin[0] + half_x, origin[1] + half_y)
            via["boxes"][cut] = [array]
            for layer, (ex, ey), (dx, dy) in ((bottom, enclosure[0:2], offset[0:2]),
                                             (top, enclosure[2:4], offset[2:4])):
                via["boxes"][layer] = [(array[0] - ex + dx, array[1] - ey + dy, array[2] + ex + dx, array[3] + ey + dy)]
            # The cut is the via rule's, so the DEF must draw it at the LEF's size
            lef_rule = rules.get(rule.group(1))
            if lef_rule is None:
                raise ValueError(f"via {name.group(1)} uses via rule {rule.group(1)}, which the technology LEF lacks")
            if lef_rule["cut_layer"] != cut or any(abs(a - b) > TOLERANCE for a, b in zip(lef_rule["cut_size"], (cut_x, cut_y))):
                raise ValueError(f"via {name.group(1)} has {cut} cuts of {cut_x:.3f} x {cut_y:.3f} um, "
                                 f"but via rule {rule.group(1)} gives {lef_rule['cut_layer']} cuts of "
                                 f"{lef_rule['cut_size'][0]:.3f} x {lef_rule['cut_size'][1]:.3f} um")
            count = rows * columns
            via.update(cut_layer=cut, cuts=count, cut_area=count * cut_x * cut_y, cut_sizes=[cut_x * cut_y] * count)
        else:
            for layer, *corners in re.findall(r"\+ RECT (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement):
                x0, y0, x1, y1 = (float(v) / units for v in corners)
                box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                via["boxes"].setdefault(layer, []).append(box)
                if layers.get(layer, {}).get("type") == "CUT":
                    area = (box[2] - box[0]) * (box[3] - box[1])
                    via.update(cut_layer=layer, cuts=via["cuts"] + 1, cut_area=via["cut_area"] + area)
                    via["cut_sizes"].append(area)
            if "+ POLYGON" in statement:
                raise ValueError(f"via {name.group(1)} is drawn with polygons, which this check does not read")
        check_cuts(name.group(1), via, layers)
        vias[name.group(1)] = via
    return vias


class Layout:
    """Shapes and vias of the supply nets, bucketed for look-up by point."""

    def __init__(self):
        self.wires = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(lambda: defaultdict(list))

    def add_wire(self, net, layer, box):
        for key in buckets(box):
            self.wires[(net, layer)][key].append(box)

    def add_via(self, net, via, x, y):
        placed = {layer: [(b[0] + x, b[1] + y, b[2] + x, b[3] + y) for b in boxes]
                  for layer, boxes in via["boxes"].items()}
        entry = {"x": x, "y": y, "cuts": via["cuts"], "cut_area": via["cut_area"], "cut_sizes": via["cut_sizes"],
                 "boxes": placed}
        for box in placed[via["cut_layer"]]:
            for key in buckets(box):
                self.vias[(net, via["cut_layer"])][key].append(entry)
        # A via array's metal carries current along the rail between its cuts, and the solver
        # gives it pieces of its own
        for layer, boxes in placed.items():
            if layer != via["cut_layer"]:
                for box in boxes:
                    self.add_wire(net, layer, box)

    def wires_at(self, net, layer, x, y):
        key = (math.floor(x / BUCKET), math.floor(y / BUCKET))
        return [b for b in self.wires[(net, layer)].get(key, []) if inside(b, x, y)]

    def vias_near(self, net, cut_layer, x, y, reach):
        found = {}
        for i in range(math.floor((x - reach) / BUCKET), math.floor((x + reach) / BUCKET) + 1):
            for j in range(math.floor((y - reach) / BUCKET), math.floor((y + reach) / BUCKET) + 1):
                for entry in self.vias[(net, cut_layer)].get((i, j), []):
                    found[id(entry)] = entry
        return list(found.values())


def buckets(box):
    for i in range(math.floor((box[0] - TOLERANCE) / BUCKET), math.floor((box[2] + TOLERANCE) / BUCKET) + 1):
        for j in range(math.floor((box[1] - TOLERANCE) / BUCKET), math.floor((box[3] + TOLERANCE) / BUCKET) + 1):
            yield i, j


def inside(box, x, y):
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


def overlap(a, b):
    return a[0] <= b[2] + TOLERANCE and b[0] <= a[2] + TOLERANCE and a[1] <= b[3] + TOLERANCE and b[1] <= a[3] + TOLERANCE


def distance(box, x, y):
    return math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))


def read_special_wiring(text, net, units, vias, layout):
    """Paths, rectangles and vias of one special net. Path ends are flush unless a point gives
    an extension, as OpenROAD writes and reads them."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    layer, width, points = None, 0.0, []
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "+":
            keyword = tokens[i + 1]
            i += 2
            if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if keyword == "SHIELD":
                    i += 1
                layer, width, points = tokens[i], float(tokens[i + 1]) / units, []
                i += 2
            elif keyword == "RECT":
                rect_layer = tokens[i]
                i += 1
                while tokens[i] == "+":
                    i += 3
                x0, y0, x1, y1 = (float(tokens[k]) / units for k in (i + 1, i + 2, i + 5, i + 6))
                layout.add_wire(net, rect_layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                i += 8
                layer = None
            elif keyword == "POLYGON":
                raise ValueError(f"net {net} has a polygon, which this check does not read")
            elif i < len(tokens) and tokens[i] not in ("+", "(", "NEW"):
                i += 1
        elif token == "NEW":
            layer, width, points = tokens[i + 1], float(tokens[i + 2]) / units, []
            i += 3
        elif token == "(":
            close = tokens.index(")", i)
            values = tokens[i + 1:close]
            i = close + 1
            if layer is None:
                continue
            x = points[-1][0] if values[0] == "*" else float(values[0]) / units
            y = points[-1][1] if values[1] == "*" else float(values[1]) / units
            extension = float(values[2]) / units if len(values) > 2 else 0.0
            if points:
                px, py, previous = points[-1]
                half = width / 2
                if py == y:
                    box = (min(px, x), y - half, max(px, x), y + half)
                    box = (box[0] - (previous if px < x else extension), box[1],
                           box[2] + (extension if px < x else previous), box[3])
                else:
                    box = (x - half, min(py, y), x + half, max(py, y))
                    box = (box[0], box[1] - (previous if py < y else extension),
                           box[2], box[3] + (extension if py < y else previous))
                layout.add_wire(net, layer, box)
            points.append((x, y, extension))
        elif layer is not None and points:
            if token not in vias:
                raise ValueError(f"net {net} uses via {token}, which neither the DEF nor the LEF defines")
            x, y = points[-1][:2]
            count_x, count_y, step_x, step_y = 1, 1, 0.0, 0.0
            if i + 1 < len(tokens) and tokens[i + 1] == "DO":
                count_x, count_y = int(tokens[i + 2]), int(tokens[i + 4])
                step_x, step_y = float(tokens[i + 6]) / units, float(tokens[i + 7]) / units
                i += 7
            for column in range(count_x):
                for row in range(count_y):
                    layout.add_via(net, vias[token], x + column * step_x, y + row * step_y)
            i += 1
        else:
            i += 1


def read_layout(path, nets, layers, lef_vias, rules, masters):
    with open(path) as def_file:
        text = def_file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = read_def_vias(text, units, layers, lef_vias, rules)
    layout = Layout()
    missing = []

    # Special wiring and vias
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    connections = defaultdict(list)
    found = set()
    for statement in section.group(1).split(";\n") if section else []:
        head = re.match(r"\s*-\s+(\S+)([^+]*)(.*)", statement, re.S)
        if not head or head.group(1) not in nets:
            continue
        net = head.group(1)
        found.add(net)
        connections[net] = re.findall(r"\( (\S+) (\S+) \)", head.group(2))
        read_special_wiring(head.group(3), net, units, vias, layout)
    for net in nets:
        if net not in found:
            missing.append(f"net {net} is not in the DEF's SPECIALNETS")

    # Supply pins
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for statement in section.group(1).split(";") if section else []:
        pin = re.search(r"\+ NET (\S+)", statement)
        if not pin or pin.group(1) not in nets:
            continue
        for port in re.split(r"\+ PORT", statement):
            place_at = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\w+)", port)
            if not place_at:
                continue
            x, y = float(place_at.group(1)) / units, float(place_at.group(2)) / units
            for layer, *corners in re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \S+)* \( (\S+) (\S+) \) \( (\S+) (\S+) \)", port):
                box = rotate([float(v) / units for v in corners], place_at.group(3))
                layout.add_wire(pin.group(1), layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y))

    # Supply pins of the placed cells and macros
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    pins_by_net = {net: defaultdict(set) for net in nets}
    for net in nets:
        for instance, pin in connections[net]:
            pins_by_net[net][instance.replace("\\", "")].add(pin)
    unknown = set()
    for statement in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\w+)", statement, re.S)
        if not match:
            continue
        name, master_name, x, y, orient = match.groups()
        name = name.replace("\\", "")
        master = masters.get(master_name)
        if master is None:
            unknown.add(master_name)
            continue
        x, y = float(x) / units, float(y) / units
        for net in nets:
            for pin in pins_by_net[net].get("*", set()) | pins_by_net[net].get(name, set()):
                for layer, *box in master["pins"].get(pin, []):
                    box = (box[0] - master["origin"][0], box[1] - master["origin"][1],
                           box[2] - master["origin"][0], box[3] - master["origin"][1])
                    placed = place(box, orient, master["width"], master["height"])
                    layout.add_wire(net, layer, (placed[0] + x, placed[1] + y, placed[2] + x, placed[3] + y))
    if unknown:
        missing.append(f"no LEF for {', '.join(sorted(unknown)[:5])}")
    return layout, missing


def wire_width(layout, net, layer, x0, y0, x1, y1):
    """Width across the current of the shapes that carry a wire piece, or None."""
    def across(box):
        width, height = box[2] - box[0], box[3] - box[1]
        if y0 == y1 and x0 != x1 and width >= height:
            return height
        if x0 == x1 and y0 != y1 and height >= width:
            return width
        # A piece that runs across a shape, or slants, gets the shape's narrow side.
        return min(width, height)

    start = layout.wires_at(net, layer, x0, y0)
    end = layout.wires_at(net, layer, x1, y1)
    whole = [b for b in start if inside(b, x1, y1)]
    if whole:
        return max(across(b) for b in whole)
    if start and end:
        return min(max(across(b) for b in start), max(across(b) for b in end))
    return None


def match_via(layout, net, cut_layer, lower, upper, node0, node1):
    """The via of the cut layer that both nodes reach through metal, with the least distance.
    The solver puts a via's ends on nearby nodes of the shapes that it lands on, not always
    on the via itself."""
    def reaches(entry, layer, node):
        own = entry["boxes"][layer]
        if any(inside(b, *node) for b in own):
            return True
        return any(overlap(wire, b) for wire in layout.wires_at(net, layer, *node) for b in own)

    reach = math.hypot(node1[0] - node0[0], node1[1] - node0[1]) + BUCKET
    best = None
    for entry in layout.vias_near(net, cut_layer, node0[0], node0[1], reach):
        if lower not in entry["boxes"] or upper not in entry["boxes"]:
            continue
        if not (reaches(entry, lower, node0) and reaches(entry, upper, node1)):
            continue
        gap = (min(distance(b, *node0) for b in entry["boxes"][lower])
               + min(distance(b, *node1) for b in entry["boxes"][upper]))
        if best is None or gap < best[0] - TOLERANCE or (abs(gap - best[0]) <= TOLERANCE and entry["cuts"] < best[1]["cuts"]):
            best = (gap, entry)
    return best


def check(paths, layout, layers, order):
    routing = [name for name in order if layers[name]["type"] == "ROUTING"]
    worst = {}
    failures = []
    shared = {}
    for path in paths:
        net = Path(path).name.split(".")[0]
        with open(path, newline="") as table:
            rows = csv.reader(table)
            header = next(rows)
            if len(header) != 7:
                failures.append(f"{path} has {len(header)} columns, 7 expected")
                continue
            for row in rows:
                layer0, x0, y0, layer1, x1, y1, current = row
                x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
                milliamps = abs(float(current)) * 1000.0
                if layer0 == layer1:
                    layer = layer0
                    limit = layers.get(layer, {}).get("limit")
                    if limit is None:
                        failures.append(f"{layer} has no DCCURRENTDENSITY in the technology LEF")
                        worst.setdefault(layer, None)
                        continue
                    width = wire_width(layout, net, layer, x0, y0, x1, y1)
                    if width is None:
                        failures.append(f"{net} {layer} piece ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) lies on no shape")
                        continue
                    allowed = lookup(limit, width) * width
                    per_cut = None
                    detail = f"{width:.3f} um wide"
                else:
                    if layer0 not in routing or layer1 not in routing:
                        failures.append(f"{net} via between {layer0} and {layer1} joins no two routing layers")
                        continue
                    lower, upper = sorted((layer0, layer1), key=order.index)
                    node0, node1 = ((x0, y0), (x1, y1)) if layer0 == lower else ((x1, y1), (x0, y0))
                    between = [name for name in order[order.index(lower) + 1:order.index(upper)]
                               if layers[name]["type"] == "CUT"]
                    if len(between) != 1:
                        failures.append(f"{net} via between {lower} and {upper} crosses {len(between)} cut layers")
                        continue
                    layer = between[0]
                    limit = layers[layer]["limit"]
                    if limit is None:
                        failures.append(f"{layer} has no DCCURRENTDENSITY in the technology LEF")
                        worst.setdefault(layer, None)
                        continue
                    found = match_via(layout, net, layer, lower, upper, node0, node1)
                    if found is None:
                        failures.append(f"{net} {layer} via at ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) matches no via")
                        continue
                    entry = found[1]
                    # The solver may split one via array into several parallel pieces, so a via is
                    # judged by the sum of its pieces
                    key = (net, layer, entry["x"], entry["y"])
                    if key not in shared:
                        shared[key] = {"milliamps": 0.0, "entry": entry, "pieces": 0}
                    shared[key]["milliamps"] += milliamps
                    shared[key]["pieces"] += 1
                    worst.setdefault(layer, None)
                    continue
                ratio = milliamps / allowed
                record = worst.get(layer)
                if record is None or ratio > record["ratio"]:
                    worst[layer] = {"ratio": ratio, "milliamps": milliamps, "allowed": allowed, "net": net,
                                    "where": f"({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})", "detail": detail,
                                    "count": (record or {}).get("count", 0),
                                    "worst_per_cut": (record or {}).get("worst_per_cut")}
                worst[layer]["count"] += 1

    # Vias, each with the current of all its pieces. A cut layer's limit is a density over the cut
    # area, looked up by the area of each cut.
    for (net, layer, x, y), via in shared.items():
        entry, milliamps = via["entry"], via["milliamps"]
        limit = layers[layer]["limit"]
        allowed = sum(lookup(limit, area) * area for area in entry["cut_sizes"])
        per_cut = milliamps / sum(lookup(limit, area) for area in entry["cut_sizes"])
        ratio = milliamps / allowed
        record = worst.get(layer)
        if record is None or ratio > record["ratio"]:
            worst[layer] = {"ratio": ratio, "milliamps": milliamps, "allowed": allowed, "net": net,
                            "where": f"({x:.3f}, {y:.3f})",
                            "detail": f"{entry['cuts']} cuts, {entry['cut_area']:.4f} um2, {via['pieces']} pieces",
                            "count": (record or {}).get("count", 0),
                            "worst_per_cut": (record or {}).get("worst_per_cut")}
        if (worst[layer]["worst_per_cut"] or 0.0) < per_cut:
            worst[layer]["worst_per_cut"] = per_cut
        worst[layer]["count"] += 1
    return worst, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("currents", nargs="+", help="NET.current.csv from the static IR solution, one for each supply net")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF that the solution was made on")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF")
    args = parser.parse_args()

    layers, order, lef_vias, rules = read_tech(args.tech_lef)
    masters = read_masters(args.lef)
    nets = [Path(path).name.split(".")[0] for path in args.currents]
    layout, failures = read_layout(args.def_path, nets, layers, lef_vias, rules, masters)
    worst, problems = check(args.currents, layout, layers, order)
    failures += problems

    print(f"{'layer':<10} {'pieces':>8} {'worst':>8} {'mA':>10} {'limit mA':>10}  net  where")
    for layer in sorted(worst, key=order.index):
        record = worst[layer]
        if record is None:
            print(f"{layer:<10} no limit")
            continue
        print(f"{layer:<10} {record['count']:>8} {record['ratio']:>8.4f} {record['milliamps']:>10.4g} "
              f"{record['allowed']:>10.4g}  {record['net']}  {record['where']}, {record['detail']}")
        # The limit read as mA per cut is far looser, and only shown
        if record["worst_per_cut"] is not None:
            print(f"{'':<10} {'':>8} {record['worst_per_cut']:>8.4f}  read as mA per cut, for information")
        if record["ratio"] > 1.0:
            failures.append(f"{layer} carries {record['ratio']:.2f} times its DC limit at {record['where']}")
    if not worst:
        failures.append("no current was read")

    distinct = list(dict.fromkeys(failures))
    for failure in distinct[:20]:
        print(f"FAIL {failure}")
    if len(distinct) > 20:
        print(f"FAIL {len(distinct) - 20} more")
    if distinct:
        print(f"FAIL {len(failures)} problems in the supply currents")
        return 1
    ratio = max(record["ratio"] for record in worst.values())
    print(f"PASS every layer within its DC limit, worst {ratio:.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
