#!/usr/bin/env python3
"""Figures of the integration notes, from the final layout and sign-off's output."""

import argparse
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

from utilization import core_box, read_sites

MODE = "func"
TOLERANCE = 0.002
EDGES = ("south", "east", "north", "west")


class FigureError(Exception):
    pass


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise FigureError(f"unreadable {what}: {text!r}")


# Layout

def read_layout(path):
    """Die, rows, pins and blockage count of a DEF, read up to its special nets."""
    layout = {"units": None, "die": None, "rows": [], "pins": {}, "blockages": 0}
    section = None
    statement = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    layout["units"] = number(words[3], "DEF units")
                elif words[0] == "DIEAREA":
                    layout["die"] = [number(word, "die corner") for word in words if re.match(r"^-?\d+(\.\d+)?$", word)]
                elif words[0] == "ROW":
                    match = re.match(r"^ROW \S+ (\S+) (\S+) (\S+) \w+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", line.strip())
                    if match is None:
                        raise FigureError(f"unreadable row: {line.strip()}")
                    layout["rows"].append(match.groups())
                elif words[0] in ("PINS", "BLOCKAGES"):
                    section = words[0]
                elif words[0] in ("SPECIALNETS", "NETS"):
                    break
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                if section == "BLOCKAGES" and text.lstrip().startswith("-"):
                    layout["blockages"] += 1
                elif section == "PINS":
                    pin = read_pin(text)
                    if pin:
                        layout["pins"][pin["name"]] = pin
    if layout["units"] is None or layout["die"] is None or len(layout["die"]) != 4:
        raise FigureError(f"{path} gives no units or die area")
    if not layout["pins"]:
        raise FigureError(f"{path} has no pins")
    units = layout["units"]
    layout["die"] = [value / units for value in layout["die"]]
    for pin in layout["pins"].values():
        pin["boxes"] = [(layer, *(value / units for value in box)) for layer, *box in pin["boxes"]]
    return layout


def read_pin(text):
    """Name, direction, use and absolute boxes of one pin statement."""
    head = re.match(r"^\s*-\s+(\S+)\s+\+ NET", text)
    if head is None:
        return None
    direction = re.search(r"\+ DIRECTION (\w+)", text)
    use = re.search(r"\+ USE (\w+)", text)
    pin = {"name": head.group(1), "direction": direction.group(1) if direction else "INOUT",
           "use": use.group(1) if use else "SIGNAL", "boxes": []}

    # Each port places its own rectangles
    for port in re.split(r"\+ PORT\b", text)[1:] or [text]:
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\w+)", port)
        if place is None:
            raise FigureError(f"pin {pin['name']} is not placed")
        if place.group(3) != "N":
            raise FigureError(f"pin {pin['name']} has orientation {place.group(3)}, only N is read")
        x, y = number(place.group(1), "pin place"), number(place.group(2), "pin place")
        for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", port):
            pin["boxes"].append((layer, x + float(x0), y + float(y0), x + float(x1), y + float(y1)))
    if not pin["boxes"]:
        raise FigureError(f"pin {pin['name']} has no shape")
    return pin


def edge_of(box, die):
    _, x0, y0, x1, y1 = box
    left, bottom, right, top = die
    if abs(y0 - bottom) < TOLERANCE:
        return "south", (x0 + x1) / 2
    if abs(x1 - right) < TOLERANCE:
        return "east", (y0 + y1) / 2
    if abs(y1 - top) < TOLERANCE:
        return "north", (x0 + x1) / 2
    if abs(x0 - left) < TOLERANCE:
        return "west", (y0 + y1) / 2
    return None, None


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def pin_groups(layout):
    """Signal pins by bus: direction, edge, layer, size, count and span along the edge."""
    groups = {}
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["boxes"]) != 1:
            raise FigureError(f"pin {name} has {len(pin['boxes'])} shapes, one expected")
        box = pin["boxes"][0]
        edge, position = edge_of(box, layout["die"])
        if edge is None:
            raise FigureError(f"pin {name} does not touch the die edge")
        key = (bus(name), pin["direction"], edge, box[0])
        group = groups.setdefault(key, {"positions": [], "size": (box[3] - box[1], box[4] - box[2])})
        group["positions"].append(position)
    return groups


def overlap(first, second):
    return (first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3]
            and first[2] <= second[4] and second[2] <= first[4])


def supply_straps(layout):
    """Straps of each supply pin: its overlapping rectangles merged, each group a strap."""
    straps = {}
    for name, pin in layout["pins"].items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        groups = []
        for box in pin["boxes"]:
            joined = [group for group in groups if any(overlap(box, other) for other in group)]
            for group in joined:
                groups.remove(group)
            groups.append([box] + [other for group in joined for other in group])
        merged = []
        for group in groups:
            x0, y0 = min(b[1] for b in group), min(b[2] for b in group)
            x1, y1 = max(b[3] for b in group), max(b[4] for b in group)
            if x1 - x0 >= y1 - y0:
                strap = {"run": "horizontal", "low": y0, "high": y1, "start": x0, "end": x1}
            else:
                strap = {"run": "vertical", "low": x0, "high": x1, "start": y0, "end": y1}
            strap.update(layer=group[0][0], centre=(strap["low"] + strap["high"]) / 2,
                         width=strap["high"] - strap["low"])
            merged.append(strap)
        straps[name] = {"use": pin["use"], "straps": sorted(merged, key=lambda strap: strap["centre"])}
    if not straps:
        raise FigureError("the layout has no supply pins")
    return straps


def strap_summary(straps):
    """Layer, direction, count, width, pitch and first and last centre of a net's straps."""
    layers = {(strap["layer"], strap["run"]) for strap in straps}
    widths = {round(strap["width"], 3) for strap in straps}
    if len(layers) != 1 or len(widths) != 1:
        raise FigureError(f"straps differ in layer or width: {sorted(layers)}, {sorted(widths)}")
    centres = [strap["centre"] for strap in straps]
    steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
    if len(steps) > 1:
        raise FigureError(f"straps stand at uneven pitches: {sorted(steps)}")
    layer, run = layers.pop()
    return {"layer": layer, "run": run, "count": len(straps), "width": widths.pop(),
            "pitch": steps.pop() if steps else None, "first": centres[0], "last": centres[-1],
            "start": min(strap["start"] for strap in straps), "end": max(strap["end"] for strap in straps)}


# Static IR results

def strap_currents(path, straps, lower_layer):
    """Current through the vias between each strap and the layer below, in A, with their places
    along the strap. The current file lists each resistor of the grid with its two nodes."""
    layer = straps[0]["layer"]
    taps = [[] for _ in straps]
    found = 0
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        expected = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                    "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
        if header != expected:
            raise FigureError(f"{path} has the columns {header}, expected {expected}")
        for row in rows:
            if len(row) != 7:
                raise FigureError(f"{path}: unreadable line {row}")
            if {row[0], row[3]} != {layer, lower_layer}:
                continue
            node = 3 if row[3] == layer else 0
            x = number(row[node + 1], f"{path} x location")
            y = number(row[node + 2], f"{path} y location")
            current = number(row[6], f"{path} current")
            home = [index for index, strap in enumerate(straps) if on_strap(strap, x, y)]
            if len(home) != 1:
                raise FigureError(f"{path}: a via at ({x}, {y}) lies on {len(home)} straps of {layer}")
            along = x if straps[home[0]]["run"] == "horizontal" else y
            taps[home[0]].append((along, abs(current)))
            found += 1
    if not found:
        raise FigureError(f"{path} holds no via between {lower_layer} and {layer}")
    empty = [f"{strap['centre']:.2f}" for strap, loads in zip(straps, taps) if not loads]
    if empty:
        raise FigureError(f"{path}: no current enters the straps at {', '.join(empty)} um")
    return taps


def on_strap(strap, x, y):
    across, along = (y, x) if strap["run"] == "horizontal" else (x, y)
    return (strap["low"] - TOLERANCE <= across <= strap["high"] + TOLERANCE
            and strap["start"] - TOLERANCE <= along <= strap["end"] + TOLERANCE)


def end_fed_drop(strap, loads, sheet_resistance):
    """Greatest drop along a strap held at its supply at both ends only, with its via currents
    as sign-off found them. The drop is piecewise linear between loads, so it peaks at one."""
    length = strap["end"] - strap["start"]
    ohms_per_um = sheet_resistance / strap["width"]
    places = [(along - strap["start"], current) for along, current in loads]
    worst = 0.0
    for here, _ in places:
        drop = sum(current * ohms_per_um * min(here, there) * (length - max(here, there)) / length
                   for there, current in places)
        worst = max(worst, drop)
    return worst


def read_ir_log(path):
    """Supply voltage and worst drop, in V, from sign-off's report of one net."""
    text = Path(path).read_text()
    figures = {}
    for key, label in (("supply", "Supply voltage"), ("drop", "Worstcase IR drop")):
        match = re.search(rf"^{label}\s*:\s*(\S+)\s*V\s*$", text, re.M)
        if match is None:
            raise FigureError(f"{path} gives no {label.lower()}")
        figures[key] = number(match.group(1), f"{path} {label.lower()}")
    return figures


def sheet_resistance(path, layer):
    text = Path(path).read_text()
    match = re.search(rf"^\s*LAYER {re.escape(layer)}\s*$(.*?)^\s*END {re.escape(layer)}\s*$", text, re.S | re.M)
    value = re.search(r"RESISTANCE RPERSQ (\S+)\s*;", match.group(1)) if match else None
    if value is None:
        raise FigureError(f"{path} gives no sheet resistance for {layer}")
    return number(value.group(1), f"{layer} sheet resistance")


def layer_below(path, layer):
    """Routing layer under a layer, in the order of the technology LEF."""
    text = re.sub(r"#.*", "", Path(path).read_text())
    routing = [name for name, body in re.findall(r"^\s*LAYER (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.S | re.M)
               if re.search(r"\bTYPE\s+ROUTING\b", body)]
    if layer not in routing or routing.index(layer) == 0:
        raise FigureError(f"{path} has no routing layer under {layer}")
    return routing[routing.index(layer) - 1]


# Timing

DELAY = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (?:-clock_fall )?-(min|max) "
                   r"(?:-add_delay )?(?:-reference_pin \[get_pins \{(.+?)\}\] )?\[get_ports \{(\S+)\}\]\s*$")
CLOCK = re.compile(r"^create_clock -name (\S+) -period (\S+) .*\[get_ports \{(\S+)\}\]")


def read_constraints(path):
    """Clocks, port delays by bus, the reference register of each clock and the ports whose
    setup is not timed, from an SDC that OpenSTA wrote."""
    clocks, delays, references, untimed = {}, {}, defaultdict(set), set()
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
    for line in text.splitlines():
        if line.startswith("set_false_path") and "-hold" not in line.split():
            untimed.update(bus(port) for port in re.findall(r"\[get_ports \{(\S+)\}\]", line))
        elif match := CLOCK.match(line):
            clocks[match.group(1)] = {"period": number(match.group(2), "period"), "port": match.group(3)}
        elif match := DELAY.match(line):
            kind, value, clock, side, reference, port = match.groups()
            entry = delays.setdefault((kind, bus(port), clock), {"clock": clock, "min": set(), "max": set(),
                                                                 "bits": set()})
            entry[side].add(number(value, f"{port} delay"))
            entry["bits"].add(port)
            if reference:
                references[clock].add(reference)
        elif line.startswith(("set_input_delay", "set_output_delay")):
            raise FigureError(f"{path}: unreadable line {line.strip()}")
    if not clocks or not delays:
        raise FigureError(f"{path} gives no clocks or no port delays")
    for (kind, name, clock), entry in delays.items():
        if len(entry["min"]) != 1 or len(entry["max"]) != 1:
            raise FigureError(f"{path}: {name} has no single min and max delay")
        entry["min"], entry["max"] = entry["min"].pop(), entry["max"].pop()
    for clock, pins in references.items():
        if len(pins) != 1:
            raise FigureError(f"{path}: clock {clock} has {len(pins)} reference registers")
    return clocks, delays, {clock: pins.pop() for clock, pins in references.items()}, untimed


def change_window(kind, entry, arrival, period):
    """When a port may change, counted from the clock edge at the block's clock port. Input
    delays count from the clock at the reference register, which lags the port by the mean
    arrival."""
    if kind == "input":
        return arrival + entry["min"], arrival + entry["max"]
    return arrival - entry["min"], arrival + period - entry["max"]


def clock_arrivals(report, corners, clocks, mode):
    figures = report.get("figures", {})
    arrivals = {}
    for corner in corners:
        for clock in clocks:
            key = f"clock_arrival_{clock}_{mode}_{corner}_ns"
            if not isinstance(figures.get(key), (int, float)):
                raise FigureError(f"sign-off's report gives no {key}")
            arrivals[corner, clock] = float(figures[key])
    return arrivals


# Report

def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="final layout as DEF")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off's output folder of the design")
    parser.add_argument("--limits", type=Path, required=True, help="the design's sign-off limits (TOML)")
    parser.add_argument("--tech-lef", type=Path, required=True, help="technology LEF")
    parser.add_argument("--lef", type=Path, action="append", required=True, help="cell LEF with the row sites")
    args = parser.parse_args(argv)

    try:
        lines = report(args)
    except (FigureError, OSError, KeyError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {error}")
        return 1
    print("\n".join(lines))
    return 0


def report(args):
    limits = tomllib.loads(args.limits.read_text())
    budget = limits["limits"]["ir_drop_pct"]
    corners = [corner["name"] for corner in limits["corner"]]
    signoff_report = json.loads((args.signoff / "report.json").read_text())
    lines = []

    # Outline
    layout = read_layout(args.def_path)
    left, bottom, right, top = layout["die"]
    lines.append(f"die: ({left:.2f}, {bottom:.2f}) to ({right:.2f}, {top:.2f}), {right - left:.2f} x {top - bottom:.2f} um")
    if not layout["rows"]:
        raise FigureError(f"{args.def_path} has no rows, so the core is unknown")
    sites = read_sites(args.lef)
    unknown = sorted({row[0] for row in layout["rows"]} - set(sites))
    if unknown:
        raise FigureError(f"no LEF for site {', '.join(unknown)}")
    core = core_box(layout["rows"], layout["units"], sites)
    lines.append(f"core: ({core[0]:.2f}, {core[1]:.2f}) to ({core[2]:.2f}, {core[3]:.2f}), "
                 f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    lines.append(f"blockages: {layout['blockages']}")

    # Signal pins
    lines.append("")
    lines.append(f"{'pins':<14} {'direction':<9} {'edge':<6} {'layer':<7} {'size um':<10} {'count':>5} "
                 f"{'span along the edge um':>24}")
    groups = pin_groups(layout)
    for (name, direction, edge, layer), group in sorted(groups.items(), key=lambda item: (
            EDGES.index(item[0][2]), min(item[1]["positions"]))):
        positions = group["positions"]
        size = f"{group['size'][0]:g} x {group['size'][1]:g}"
        lines.append(f"{name:<14} {direction.lower():<9} {edge:<6} {layer:<7} {size:<10} {len(positions):>5} "
                     f"{min(positions):>11.2f} to {max(positions):>9.2f}")
    for edge in EDGES:
        count = sum(len(group["positions"]) for key, group in groups.items() if key[2] == edge)
        lines.append(f"{edge} edge: {count} pins")

    # Supply straps and their currents
    straps = supply_straps(layout)
    ir = args.signoff / "ir"
    logs = {net: read_ir_log(ir / f"{net}.log") for net in straps}
    powers = [net for net, entry in straps.items() if entry["use"] == "POWER"]
    if len(powers) != 1:
        raise FigureError(f"{len(powers)} power nets, one expected")
    supply = logs[powers[0]]["supply"]
    if supply <= 0:
        raise FigureError(f"supply voltage {supply} V")
    for net, entry in sorted(straps.items()):
        summary = strap_summary(entry["straps"])
        below = layer_below(args.tech_lef, summary["layer"])
        resistance = sheet_resistance(args.tech_lef, summary["layer"])
        taps = strap_currents(ir / f"{net}.current.csv", entry["straps"], below)
        lines.append("")
        lines.append(f"{net}: {summary['count']} {summary['run']} straps on {summary['layer']}, {summary['width']:g} um wide, "
                     f"pitch {summary['pitch']:g} um, centres {summary['first']:.2f} to {summary['last']:.2f} um, "
                     f"from {summary['start']:.2f} to {summary['end']:.2f} um")
        lines.append(f"{'centre um':>10} {'vias':>5} {'current mA':>11} {'drop fed at both ends mV':>25}")
        currents = [sum(current for _, current in loads) for loads in taps]
        drops = [end_fed_drop(strap, loads, resistance) for strap, loads in zip(entry["straps"], taps)]
        for strap, loads, current, drop in zip(entry["straps"], taps, currents, drops):
            lines.append(f"{strap['centre']:>10.2f} {len(loads):>5} {1000 * current:>11.3f} {1000 * drop:>25.2f}")
        steepest = max(range(len(drops)), key=drops.__getitem__)
        lines.append(f"{net} total {1000 * sum(currents):.2f} mA through the vias to {below}; most loaded strap "
                     f"{1000 * max(currents):.2f} mA; a strap fed only at both ends would add up to "
                     f"{1000 * drops[steepest]:.2f} mV (strap at {entry['straps'][steepest]['centre']:.2f} um, "
                     f"{resistance:g} ohm/sq)")

    # Share of the drop budget
    lines.append("")
    worst_net = max(logs, key=lambda net: logs[net]["drop"])
    for net, figures in sorted(logs.items()):
        lines.append(f"IR drop {net}: {1000 * figures['drop']:.2f} mV, {100 * figures['drop'] / supply:.3f}% of {supply:g} V")
    used = 100 * logs[worst_net]["drop"] / supply
    lines.append(f"IR budget: {budget:g}% per rail; the block uses {used:.3f}% ({worst_net}), {100 * used / budget:.1f}% "
                 f"of the budget; {budget - used:.3f}% ({10 * (budget - used) * supply:.1f} mV at {supply:g} V) is left "
                 f"for the chip grid")

    # Clocks and port budgets
    lines.append("")
    constraints = {}
    for corner in corners:
        constraints[corner] = read_constraints(args.signoff / "timing" / MODE / corner / "effective.sdc")
    clocks = constraints[corners[0]][0]
    arrivals = clock_arrivals(signoff_report, corners, clocks, MODE)
    lines.append(f"{'corner':<18} " + " ".join(f"{clock + ' arrival ns':>17}" for clock in clocks))
    for corner in corners:
        lines.append(f"{corner:<18} " + " ".join(f"{arrivals[corner, clock]:>17.3f}" for clock in clocks))
    for corner in corners:
        for clock, pin in sorted(constraints[corner][2].items()):
            lines.append(f"{corner} {clock}: port delays count from {pin}")

    lines.append("")
    lines.append(f"{'ports':<14} {'kind':<7} {'bits':>4} {'clock':<6} {'min ns':>7} {'max ns':>7}"
                 + "".join(f" {corner:>20}" for corner in corners))
    delays = constraints[corners[0]][1]
    for (kind, name, clock_name), entry in sorted(delays.items(), key=lambda item: (item[0][2], item[0])):
        clock = clocks[clock_name]
        if name in constraints[corners[0]][3]:
            lines.append(f"{name:<14} {kind:<7} {len(entry['bits']):>4} {clock_name:<6} setup not timed in this mode")
            continue
        windows = []
        for corner in corners:
            other = constraints[corner][1].get((kind, name, clock_name))
            if other is None or (other["min"], other["max"], other["clock"]) != (entry["min"], entry["max"], entry["clock"]):
                raise FigureError(f"{name} has other delays at {corner}")
            start, end = change_window(kind, entry, arrivals[corner, entry["clock"]], clock["period"])
            windows.append(f" {start:>10.2f} to {end:>6.2f}")
        lines.append(f"{name:<14} {kind:<7} {len(entry['bits']):>4} {clock_name:<6} {entry['min']:>7.3f} {entry['max']:>7.3f}"
                     + "".join(windows))
    lines.append("each corner's column: when the ports may change, in ns after the clock edge at the clock port")
    return lines


if __name__ == "__main__":
    sys.exit(main())
