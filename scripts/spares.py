#!/usr/bin/env python3
"""Spare cells and shared tie cells of a placed or routed design, held to the spare plan."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from check_floorplan import read_def, read_lef
from utilization import EXCLUDED, export_def, read_classes

TIE_PORTS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
DIODE = "sg13g2_antennanp"
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
CLOCK_STAGE = re.compile(r"sg13g2_(buf|inv|dlygate)")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")
SHARED_TIE = re.compile(r"shared_tie(hi|lo)_\d+")
# The specification's section Tie cells holds every tied pin to 100 um (Manhattan) of its
# shared tie cell on the final layout
TIE_REACH = 100.0
SHOWN = 5

KIT = "clusters missing or not holding exactly the kit"
STRAY = "spare cells not in the plan"
TIED = "spare inputs off their tie or control net"
GATED = "spare flops clocked through a clock gate"
LOAD = "spare outputs with a load"
TIES = "spare tie cells over the fanout or serving other cells"
SHARED_FANOUT = "shared tie cells over the fanout"
SHARED_REACH = f"tied pins beyond {TIE_REACH:g} um of their shared tie cell"
UNSHARED = "tie cells neither shared nor spare"


def stop(message):
    print(f"FAIL {message}")
    print("spares: FAIL, the check could not run")
    sys.exit(1)


def read_plan(path):
    try:
        with open(path) as handle:
            plan = json.load(handle)
        clusters = {cluster["name"]: cluster for cluster in plan["clusters"]}
        clocks = {name: str(cluster["clock"]) for name, cluster in clusters.items()}
        metric = plan["metric"]
        settings = float(plan["distance_um"]), int(plan["tie_fanout"]), dict(plan["kit"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        stop(f"cannot read the spare plan {path}: {error}")
    if metric != "manhattan":
        stop(f"the spare plan {path} measures distance as {metric!r}, and the check knows only 'manhattan'")
    if not clusters or not settings[2] or not all(count > 0 for count in settings[2].values()):
        stop(f"the spare plan {path} has no clusters or an empty kit")
    return clusters, clocks, *settings


def read_pins(paths):
    """Direction and shape box of every pin, and the ORIGIN, of every macro. The pins are read
    line by line, because bus pins such as A_BM[0] defeat a pattern on END."""
    macros = {}
    macro = pin = None
    definitions = False
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if words[:1] == ["PROPERTYDEFINITIONS"]:
                    definitions = True
                if definitions:
                    definitions = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if not words:
                    continue
                if words[0] == "MACRO" and macro is None:
                    macro = {"origin": (0.0, 0.0), "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin[0]:
                        pin = None
                    elif pin is None and words[1] in macros and macros[words[1]] is macro:
                        macro = None
                elif words[0] == "ORIGIN" and pin is None:
                    macro["origin"] = (float(words[1]), float(words[2]))
                elif words[0] == "PIN" and pin is None:
                    pin = (words[1], {"direction": "INOUT", "box": None})
                    macro["pins"][words[1]] = pin[1]
                elif pin is None:
                    continue
                elif words[0] == "DIRECTION":
                    pin[1]["direction"] = words[1]
                elif words[0] in ("RECT", "POLYGON"):
                    numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                    if words[1] == "MASK":
                        numbers = numbers[1:]
                    xs, ys = numbers[0::2], numbers[1::2]
                    box = pin[1]["box"] or (min(xs), min(ys), max(xs), max(ys))
                    pin[1]["box"] = (min(box[0], *xs), min(box[1], *ys), max(box[2], *xs), max(box[3], *ys))
    return macros


def placed(x, y, width, height, orient):
    """Offset of a point of a macro from the lower-left corner of the macro as placed in orient."""
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (height - y, width - x), "FE": (y, x),
    }[orient]


def read_design(path):
    if not Path(path).is_file():
        stop(f"no DEF at {path}")
    try:
        design = read_def(path)
    except (AttributeError, ValueError) as error:
        stop(f"cannot parse {path}: {error}")
    text = Path(path).read_text()
    for section, found in (("COMPONENTS", design["components"]), ("NETS", design["nets"])):
        declared = int(re.search(rf"^{section} (\d+) ;", text, re.M).group(1))
        if declared != len(found):
            stop(f"{path}: {len(found)} of {declared} {section.lower()} read, the rest unplaced or unparsed")
    return design


def cluster_of(name, clusters):
    """Cluster and role (kit, tielo or tiehi) of a cell named after a planned cluster."""
    for cluster in sorted(clusters, key=len, reverse=True):
        prefix = f"spare_{cluster}_"
        if not name.startswith(prefix):
            continue
        tail = name[len(prefix):]
        if re.fullmatch(r"\d\d", tail):
            return cluster, "kit"
        tie = re.fullmatch(r"(tielo|tiehi)_\d+", tail)
        if tie:
            return cluster, tie.group(1)
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", nargs="?", help="placed or routed database (.odb)")
    parser.add_argument("--def", dest="def_path", help="DEF of the design, in place of a database")
    parser.add_argument("--plan", required=True, help="spare plan (JSON)")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF")
    parser.add_argument("--work", default="build/spares", help="folder for the DEF of a database")
    args = parser.parse_args()

    # Inputs
    clusters, clocks, distance_limit, fanout, kit = read_plan(args.plan)
    for path in args.lef:
        if not Path(path).is_file():
            stop(f"no LEF at {path}")
    if args.def_path:
        def_path = args.def_path
    elif args.design and Path(args.design).is_file():
        try:
            def_path = export_def(args.design, Path(args.work))
        except SystemExit as error:
            stop(str(error.code).removeprefix("FAIL "))
    else:
        stop(f"no database at {args.design}" if args.design else "neither a database nor --def given")
    masters = read_lef(args.lef)
    pins_of = read_pins(args.lef)
    classes = read_classes(args.lef)
    design = read_design(def_path)
    components = design["components"]
    unknown = sorted({c["master"] for c in components.values()
                      if c["master"] not in masters or c["master"] not in pins_of})
    if unknown:
        stop(f"no LEF for {', '.join(unknown[:SHOWN])}")

    def master_of(inst):
        return components[inst]["master"]

    def direction(inst, pin):
        found = pins_of[master_of(inst)]["pins"].get(pin)
        return found["direction"] if found else None

    # Connectivity
    connections = defaultdict(dict)
    drivers = {}
    nets = {}
    for net, terminals in design["nets"].items():
        terminals = [(inst, pin.replace("\\", "") if inst == "PIN" else pin) for inst, pin in terminals]
        nets[net] = terminals
        for inst, pin in terminals:
            if inst == "PIN" or inst not in components:
                continue
            connections[inst][pin] = net
            if direction(inst, pin) == "OUTPUT":
                drivers[net] = (inst, pin)
        port = next((pin for inst, pin in terminals if inst == "PIN"), None)
        if net not in drivers and port:
            drivers[net] = ("PIN", port)

    def is_scan(inst):
        return inst in components and "SCD" in pins_of[master_of(inst)]["pins"]

    def loads(net, driver):
        """Terminals of a net other than its driver. Antenna diodes are load capacitance, not fanout."""
        return [(inst, pin) for inst, pin in nets.get(net, [])
                if (inst, pin) != driver and not (inst in components and master_of(inst) == DIODE)]

    def source(net, stages):
        """Driver of a net, traced back through cells whose masters match stages."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = drivers.get(net)
            if driver is None or driver[0] == "PIN" or not stages.match(master_of(driver[0])):
                return driver
            net = connections[driver[0]].get("A")
        return None

    def clock_source(net):
        """Driver of a clock net through the tree's buffers, inverters and delay cells, and the
        clock gates passed on the way."""
        gates, seen = [], set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = drivers.get(net)
            if driver is None or driver[0] == "PIN":
                return driver, gates
            master = master_of(driver[0])
            if CLOCK_GATE.match(master):
                gates.append(driver[0])
                net = connections[driver[0]].get("CLK")
            elif CLOCK_STAGE.match(master):
                net = connections[driver[0]].get("A")
            else:
                return driver, gates
        return None, gates

    def off_chain(net, driver):
        """Loads of a scan output beyond scan data pins and scan_out ports, through buffers."""
        extra, pending, seen = [], [(net, driver)], set()
        while pending:
            net, driver = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in loads(net, driver):
                if inst == "PIN" and re.fullmatch(r"scan_out\[\d+\]", pin) or pin == "SCD" and is_scan(inst):
                    continue
                if inst != "PIN" and pin == "A" and BUFFER.match(master_of(inst)):
                    pending.append((connections[inst].get("X"), (inst, "X")))
                else:
                    extra.append(f"{inst}/{pin}")
        return extra

    # Spares by cluster, shared ties and any other tie cell
    kit_cells = defaultdict(list)
    tie_cells = {}
    shared_ties = {}
    failures = defaultdict(list)
    for name in sorted(components):
        master = master_of(name)
        if name.startswith("spare_"):
            cluster, role = cluster_of(name, clusters)
            if cluster is None:
                failures[STRAY].append(name)
            elif role == "kit":
                kit_cells[cluster].append(name)
            else:
                tie_cells[name] = (cluster, role)
        elif SHARED_TIE.fullmatch(name) and master == f"sg13g2_tie{SHARED_TIE.fullmatch(name).group(1)}":
            shared_ties[name] = master
        elif master in TIE_PORTS or SHARED_TIE.fullmatch(name):
            failures[UNSHARED].append(f"{name} ({master})")
    spare_of = {name: cluster for cluster, names in kit_cells.items() for name in names}
    if not spare_of:
        stop(f"no spare cells in {def_path}")

    def tie_of(net):
        driver = drivers.get(net)
        if driver and driver[0] in tie_cells and TIE_PORTS.get(master_of(driver[0])) == driver[1]:
            return tie_cells[driver[0]]
        return None

    # Kits, inputs and outputs
    in_use = set()
    for cluster in clusters:
        held = Counter(master_of(name) for name in kit_cells.get(cluster, []))
        if not held:
            failures[KIT].append(f"{cluster} missing")
        elif held != Counter(kit):
            differences = [f"{master} {held[master]} of {kit.get(master, 0)}"
                           for master in sorted(set(held) | set(kit)) if held[master] != kit.get(master, 0)]
            failures[KIT].append(f"{cluster} ({', '.join(differences)})")
    for name, cluster in sorted(spare_of.items()):
        pins = pins_of[master_of(name)]["pins"]
        wired = connections.get(name, {})
        flop = "SCD" in pins
        controls = ("D", "RESET_B", "CLK", "SCE", "SCD") if flop else ()
        misses, used, gates = [], [], []
        if flop:
            scan_data = source(wired.get("SCD"), BUFFER) or ("", "")
            clock, gates = clock_source(wired.get("CLK"))
            expected = {
                "D": tie_of(wired.get("D")) == (cluster, "tielo"),
                "RESET_B": tie_of(wired.get("RESET_B")) == (cluster, "tiehi"),
                "CLK": clock == ("PIN", clocks[cluster]),
                "SCE": source(wired.get("SCE"), BUFFER) == ("PIN", "scan_en"),
                "SCD": (scan_data[0] == "PIN" and re.fullmatch(r"scan_in\[\d+\]", scan_data[1]) is not None
                        or is_scan(scan_data[0]) and scan_data[1] == "Q"),
            }
            misses = [pin for pin, good in expected.items() if not good]
            used = off_chain(wired.get("Q"), (name, "Q"))
        for pin, found in pins.items():
            if found["direction"] == "INPUT" and pin not in controls:
                tie = tie_of(wired.get(pin))
                if not tie or tie[0] != cluster:
                    misses.append(pin)
            elif found["direction"] == "OUTPUT" and not flop:
                used += [f"{inst}/{load}" for inst, load in loads(wired.get(pin), (name, pin))]
        failures[TIED] += [f"{name}/{pin}" for pin in misses]
        if gates:
            failures[GATED].append(f"{name} behind {', '.join(f'{gate} ({master_of(gate)})' for gate in gates)}")
        if used:
            failures[LOAD].append(f"{name} drives {', '.join(used[:SHOWN])}")
        if misses or used or gates:
            in_use.add(name)

    # Spare tie cells
    for name, (cluster, role) in sorted(tie_cells.items()):
        master = master_of(name)
        if master != f"sg13g2_{role}":
            failures[TIES].append(f"{name} is a {master}")
            continue
        served = loads(connections.get(name, {}).get(TIE_PORTS[master]), (name, TIE_PORTS[master]))
        if len(served) > fanout:
            failures[TIES].append(f"{name} serves {len(served)} pins, over {fanout}")
        others = [f"{inst}/{pin}" for inst, pin in served if inst not in spare_of]
        if others:
            failures[TIES].append(f"{name} serves {', '.join(others[:SHOWN])}")

    # Places and areas
    def box(name):
        component = components[name]
        master = masters[component["master"]]
        width, height = master["width"], master["height"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component["x"], component["y"], component["x"] + width, component["y"] + height

    def centre(name):
        x0, y0, x1, y1 = box(name)
        return (x0 + x1) / 2, (y0 + y1) / 2

    def kind(name):
        return classes.get(master_of(name), "")

    def pin_place(inst, pin):
        """A macro pin at the centre of its own shapes, any other pin at its cell's centre."""
        if inst == "PIN":
            port = design["pins"].get(pin) or design["pins"].get(re.sub(r"([\[\]])", r"\\\1", pin)) or {}
            return (port["x"], port["y"]) if port.get("x") is not None else None
        if not kind(inst).startswith("BLOCK"):
            return centre(inst)
        lef = pins_of[master_of(inst)]
        shape = lef["pins"].get(pin, {}).get("box")
        if shape is None:
            return None
        component, size = components[inst], masters[master_of(inst)]
        x, y = placed((shape[0] + shape[2]) / 2 + lef["origin"][0], (shape[1] + shape[3]) / 2 + lef["origin"][1],
                      size["width"], size["height"], component["orient"])
        return component["x"] + x, component["y"] + y

    standard = [name for name in components
                if not kind(name).startswith("BLOCK") and not any(kind(name).startswith(e) for e in EXCLUDED)]
    area = {name: masters[master_of(name)]["width"] * masters[master_of(name)]["height"] for name in standard}
    logic = [name for name in standard if not name.startswith("spare_") and master_of(name) != DIODE]
    full = {}
    for cluster in clusters:
        names = kit_cells.get(cluster, [])
        if Counter(master_of(name) for name in names) == Counter(kit) and not in_use.intersection(names):
            boxes = [box(name) for name in names]
            full[cluster] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                             (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)

    # Table by cluster and kind
    kinds = list(kit) + sorted({master_of(name) for name in spare_of} - set(kit))
    headers = [master.removeprefix("sg13g2_") for master in kinds] + ["ties"]
    width = max(len(name) for name in clusters) + 2
    print("cluster".ljust(width) + " ".join(headers) + "  clock     region")
    totals = Counter()
    for cluster, plan in clusters.items():
        held = Counter(master_of(name) for name in kit_cells.get(cluster, []))
        held["ties"] = sum(1 for tie in tie_cells.values() if tie[0] == cluster)
        totals.update(held)
        counts = [held[master] for master in kinds] + [held["ties"]]
        print(cluster.ljust(width) + " ".join(f"{count:>{len(header)}}" for count, header in zip(counts, headers))
              + f"  {clocks[cluster]:<9} {plan.get('region', '')}")
    counts = [totals[master] for master in kinds] + [totals["ties"]]
    print("total".ljust(width) + " ".join(f"{count:>{len(header)}}" for count, header in zip(counts, headers)))
    kit_area = sum(area.get(name, 0.0) for name in spare_of)
    tie_area = sum(area.get(name, 0.0) for name in tie_cells)
    standard_area = sum(area.values())
    print(f"spare area: {len(spare_of)} kit cells {kit_area:,.1f} um2 + {len(tie_cells)} tie cells {tie_area:,.1f} um2"
          f" = {kit_area + tie_area:,.1f} um2, {100.0 * (kit_area + tie_area) / standard_area:.2f}% of "
          f"{standard_area:,.0f} um2 of standard cells, spares and their ties included")

    # Shared tie cells
    largest, largest_tie, farthest, farthest_tie, farthest_pin = 0, None, 0.0, None, None
    for name, master in sorted(shared_ties.items()):
        port = TIE_PORTS[master]
        served = loads(connections.get(name, {}).get(port), (name, port))
        if len(served) > largest or largest_tie is None:
            largest, largest_tie = len(served), name
        if len(served) > fanout:
            failures[SHARED_FANOUT].append(f"{name} drives {len(served)} pins, over {fanout}")
        x, y = centre(name)
        for inst, pin in served:
            place = pin_place(inst, pin)
            distance = abs(place[0] - x) + abs(place[1] - y) if place else float("inf")
            if distance > farthest or farthest_tie is None:
                farthest, farthest_tie, farthest_pin = distance, name, f"{inst}/{pin}"
            if distance > TIE_REACH:
                failures[SHARED_REACH].append(f"{name} to {inst}/{pin} {distance:.1f} um")
    high = sum(1 for master in shared_ties.values() if master == "sg13g2_tiehi")
    line = f"shared tie cells: {len(shared_ties)} ({high} tie-high, {len(shared_ties) - high} tie-low)"
    if largest_tie:
        line += f", largest fanout {largest} at {largest_tie} (diodes not counted)"
    if farthest_tie:
        line += f", farthest pin {farthest:.1f} um from {farthest_tie} to {farthest_pin}"
    print(line)

    # Distance to the nearest full cluster
    worst, worst_cell, worst_cluster, beyond = 0.0, None, None, []
    for name in logic:
        x, y = centre(name)
        distance, cluster = min(((abs(x - cx) + abs(y - cy), cluster) for cluster, (cx, cy) in full.items()),
                                default=(float("inf"), None))
        if distance > worst or worst_cell is None:
            worst, worst_cell, worst_cluster = distance, name, cluster
        if distance > distance_limit:
            beyond.append(name)
    print(f"full clusters: {len(full)} of {len(clusters)}")
    if worst_cell:
        print(f"worst distance (Manhattan): {worst:.1f} um, from {worst_cell} to {worst_cluster or 'no full cluster'}; "
              f"{len(beyond)} of {len(logic)} logic cells beyond {distance_limit:g} um")
    far = f"logic cells beyond {distance_limit:g} um of a full cluster"
    failures[far] = beyond

    # Verdict
    problems = 0
    for label in (KIT, STRAY, TIED, GATED, LOAD, TIES, SHARED_FANOUT, SHARED_REACH, UNSHARED, far):
        items = failures[label]
        if items:
            problems += len(items)
            more = ", ..." if len(items) > SHOWN else ""
            print(f"FAIL {len(items)} {label}: {', '.join(items[:SHOWN])}{more}")
    summary = (f"{len(full)} of {len(clusters)} clusters full, {len(spare_of) + len(tie_cells)} spare cells, "
               f"worst distance {worst:.1f} um, {len(shared_ties)} shared tie cells")
    print(f"spares: {'FAIL' if problems else 'PASS'}, {summary}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
