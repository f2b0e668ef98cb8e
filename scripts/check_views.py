#!/usr/bin/env python3
"""Check of the hand-off views: pins across LEF, Liberty, netlist and GDS, the timing models
against timing on the final layout, and the mode SDCs against the flow's own."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from netlist import COMMENT, attributes, groups
from views import (CORNERS, DESIGN, MODES, POWER_CASES, SESSIONS, corner_files, foreign_commands, lef_statements,
                   mode_file, sdc_name, view_name)

TIMING_TCL = Path(__file__).resolve().with_name("views_timing.tcl")
CONSTRAINTS_TCL = Path(__file__).resolve().with_name("views_constraints.tcl")
LOAD_TCL = Path(__file__).resolve().with_name("views_load.tcl")
TOLERANCE_NS = 0.005
# Both SDC sessions time the same layout at the corner the handed-off SDC was written at, so their
# slacks can differ only where write_sdc rounds a value to four decimals (0.05 ps at most). 1 ps
# covers the few values on a path. A handed-off SDC timed at another corner would be off by the
# clock arrivals of the reference registers that at_mean_arrival picks there instead.
SDC_TOLERANCE_NS = 0.001
INPUTS = ("adc_data[0]", "adc_data[108]", "adc_data[215]", "ahb_haddr[0]")
OUTPUTS = ("trig_data[0]", "trig_data[126]", "trig_data[251]", "ahb_hrdata[0]", "ahb_hrdata[31]")
OBSTRUCTED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
SUPPLY_LAYER = "TopMetal2"

TIMING_TYPES = {"setup_rising", "hold_rising", "setup_falling", "hold_falling", "rising_edge", "falling_edge",
                "combinational", "min_clock_tree_path", "max_clock_tree_path"}
TABLES = {"rise_constraint", "fall_constraint", "cell_rise", "cell_fall", "rise_transition", "fall_transition"}
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
FIGURE = re.compile(r"^figure (\S+) (\S+) (setup|hold|output) (rise|fall) (-?[\d.]+)(?: load ([\d.e-]+))?$")
SLACK = re.compile(r"^slack (port|clock) (\S+) (\w+) (-?[\d.]+(?:e[-+]?\d+)?|-?INF)$")


class CheckError(Exception):
    pass


def names_differ(first, second, label):
    """A failure line for each side of two name sets that differ, with a few names."""
    found = []
    for only, side in ((sorted(set(first) - set(second)), 0), (sorted(set(second) - set(first)), 1)):
        if only:
            shown = ", ".join(only[:6]) + (f" and {len(only) - 6} more" if len(only) > 6 else "")
            found.append(f"{label[side]} only: {shown}")
    return found


# LEF

PIN_KEYWORDS = {"DIRECTION", "USE", "SHAPE", "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
                "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA"}
MACRO_KEYWORDS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"}


def read_lef(text):
    """Pins (direction, use, shapes, antenna areas), obstructions and size of the design's macro."""
    statements = iter(lef_statements(text))
    pins, obstructions, macro, size = {}, {}, None, None
    for words in statements:
        if words[0] == "MACRO":
            macro = words[1]
            break
    if macro != DESIGN:
        raise CheckError(f"the LEF has no macro {DESIGN}")
    pin = layer = section = None
    for words in statements:
        keyword = words[0]
        if section is None:
            if keyword == "PIN":
                pin = pins.setdefault(words[1], {"direction": None, "use": "SIGNAL", "shapes": [],
                                                 "gate": None, "diff": None})
                section = ("pin", words[1])
            elif keyword == "OBS":
                section = ("obs",)
            elif keyword == "END" and words[1:] == [DESIGN]:
                if size is None:
                    raise CheckError(f"the LEF macro {DESIGN} has no SIZE")
                return pins, obstructions, size
            elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
            elif keyword not in MACRO_KEYWORDS:
                raise CheckError(f"unparsed LEF statement in macro {DESIGN}: {' '.join(words)}")
        elif section[0] == "pin":
            if keyword == "END" and words[1:] == [section[1]]:
                section = None
            elif keyword == "PORT":
                section = ("port", section[1])
            elif keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                pin["gate" if keyword == "ANTENNAGATEAREA" else "diff"] = float(words[1])
            elif keyword not in PIN_KEYWORDS:
                raise CheckError(f"unparsed LEF statement in pin {section[1]}: {' '.join(words)}")
        elif section[0] in ("port", "obs"):
            if keyword == "END" and len(words) == 1:
                section = ("pin", section[1]) if section[0] == "port" else None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and len(words) == 5:
                box = tuple(float(value) for value in words[1:5])
                if section[0] == "port":
                    pin["shapes"].append((layer, box))
                else:
                    obstructions.setdefault(layer, []).append(box)
            elif keyword != "CLASS":
                raise CheckError(f"unparsed LEF statement: {' '.join(words)}")
    raise CheckError(f"the LEF macro {DESIGN} has no END")


def check_abstract(pins, obstructions, size):
    found = []
    for name, pin in sorted(pins.items()):
        if not any(left <= 0 or bottom <= 0 or right >= size[0] or top >= size[1]
                   for _, (left, bottom, right, top) in pin["shapes"]):
            found.append(f"LEF pin {name} does not reach the macro's edge")
        if pin["direction"] not in DIRECTIONS:
            found.append(f"LEF pin {name} has direction {pin['direction']}")
        if not pin["shapes"]:
            found.append(f"LEF pin {name} has no shape")
        if pin["use"] in ("POWER", "GROUND"):
            if {layer for layer, _ in pin["shapes"]} != {SUPPLY_LAYER}:
                found.append(f"LEF supply pin {name} is not on {SUPPLY_LAYER} alone")
        elif pin["gate"] is None or pin["diff"] is None:
            found.append(f"LEF pin {name} has no ANTENNAGATEAREA or no ANTENNADIFFAREA")
        elif pin["direction"] == "INPUT" and pin["gate"] <= 0:
            found.append(f"LEF input {name} has no gate area")
        elif pin["direction"] == "OUTPUT" and pin["diff"] <= 0:
            found.append(f"LEF output {name} has no diffusion area")
    if set(obstructions) != OBSTRUCTED:
        found.append(f"LEF obstructions are on {', '.join(sorted(obstructions))}, "
                     f"not on {', '.join(sorted(OBSTRUCTED))}")
    return found


# Liberty

def numbers(text, where):
    try:
        return [float(value) for value in text.replace("\\", "").split(",")]
    except ValueError:
        raise CheckError(f"unparsed numbers in {where}: {text[:60]}")


def read_table(kind, body, where):
    strings = {name: re.findall(r'"([^"]*)"', value)
               for name, value in re.findall(r"\b(index_1|index_2|values)\s*\(([^)]*)\)\s*;", body)}
    if "index_2" in strings or len(strings.get("values", [])) != 1:
        raise CheckError(f"unparsed {kind} table in {where}")
    values = numbers(strings["values"][0], where)
    index = numbers(strings["index_1"][0], where) if "index_1" in strings else None
    if (index is None and len(values) != 1) or (index is not None and len(index) != len(values)):
        raise CheckError(f"{kind} table in {where} has {len(values)} values for its index")
    return {"index": index, "values": values}


def read_model(text):
    """Name, pins (direction, capacitance, arcs) and supply pins of a one-cell Liberty model."""
    text = COMMENT.sub("", text)
    libraries = list(groups(text))
    if len(libraries) != 1 or libraries[0][0] != "library":
        raise CheckError("the model is not one library group")
    cells = [(name, body) for kind, name, body in groups(libraries[0][2]) if kind == "cell"]
    if len(cells) != 1:
        raise CheckError(f"the model has {len(cells)} cells, not one")
    cell_name, cell = cells[0]
    members = list(groups(cell))
    members += [member for kind, _, bus in members if kind == "bus" for member in groups(bus)]
    pins, supplies = {}, {}
    for kind, name, body in members:
        if kind == "pg_pin":
            supplies[name] = attributes(body).get("pg_type")
        elif kind == "pin":
            values = attributes(body)
            arcs = []
            for group, _, timing in groups(body):
                if group != "timing":
                    raise CheckError(f"unparsed group {group} in pin {name}")
                settings = attributes(timing)
                if settings.get("timing_type") not in TIMING_TYPES:
                    raise CheckError(f"unparsed timing type {settings.get('timing_type')} in pin {name}")
                tables = {}
                for table, _, table_body in groups(timing):
                    if table not in TABLES:
                        raise CheckError(f"unparsed group {table} in a timing group of pin {name}")
                    tables[table] = read_table(table, table_body, f"pin {name}")
                arcs.append({"type": settings["timing_type"], "related": settings.get("related_pin", ""),
                             **tables})
            try:
                capacitance = float(values.get("capacitance", "0"))
            except ValueError:
                raise CheckError(f"unparsed capacitance of pin {name}")
            pins[name] = {"direction": values.get("direction"), "capacitance": capacitance, "arcs": arcs}
        elif kind not in ("bus", "timing"):
            raise CheckError(f"unparsed group {kind} in cell {cell_name}")
    return {"cell": cell_name, "pins": pins, "supplies": supplies}


# Netlist and GDS

def read_ports(text):
    """Bits of the design module's ports with their directions."""
    module = re.search(rf"^module\s+{DESIGN}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if module is None:
        raise CheckError(f"the netlist has no module {DESIGN}")
    listed = [name.strip() for name in module.group(1).split(",")]
    ports, declared = {}, set()
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;",
                                                module.group(2), re.M):
        declared.add(name)
        if not msb:
            ports[name] = direction
        else:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
    if set(listed) != declared:
        raise CheckError(f"netlist ports listed and declared differ: {sorted(set(listed) ^ declared)[:6]}")
    return ports


def read_layer_map(text):
    """Metal layer of each GDS layer and datatype that carries pin labels or pin shapes."""
    layers = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) != 4 or line.startswith("#"):
            continue
        name, purpose, number, datatype = words
        if name == "NAME" and purpose.endswith("/PIN"):
            name = purpose[:-4]
        elif purpose != "PIN,LEFPIN":
            continue
        if re.fullmatch(r"(Top)?Metal\d", name):
            layers[(int(number), int(datatype))] = name
    if not layers:
        raise CheckError("the layer map names no pin layer of a metal")
    return layers


def read_labels(path, layers):
    """Text labels of the top cell on the metals' pin and label layers, as (name, layer, x, y) in um."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cells()
    if len(top) != 1 or top[0].name != DESIGN:
        raise CheckError(f"the GDS top cells are {[cell.name for cell in top]}, not {DESIGN}")
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer = layers.get((info.layer, info.datatype))
        if layer is None:
            continue
        for shape in top[0].shapes(index).each(db.Shapes.STexts):
            text = shape.text
            labels.append((text.string, layer, text.x * layout.dbu, text.y * layout.dbu))
    return labels


# Pins across the views

def check_pins(lef_pins, models, ports, labels):
    found = []
    signals = {name: DIRECTIONS.get(pin["direction"]) for name, pin in lef_pins.items() if pin["use"] == "SIGNAL"}
    supplies = {name: pin["use"] for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    found += names_differ(signals, ports, ("LEF", "netlist"))
    found += [f"{name} is {direction} in the LEF, {ports[name]} in the netlist"
              for name, direction in sorted(signals.items()) if name in ports and ports[name] != direction]
    for corner, model in models.items():
        library = f"{corner} Liberty"
        if model["cell"] != DESIGN:
            found.append(f"{library} cell is {model['cell']}, not {DESIGN}")
        found += names_differ(signals, model["pins"], ("LEF", library))
        found += [f"{name} is {direction} in the LEF, {model['pins'][name]['direction']} in the {library}"
                  for name, direction in sorted(signals.items())
                  if name in model["pins"] and model["pins"][name]["direction"] != direction]
        kinds = {name: "POWER" if kind == "primary_power" else "GROUND" if kind == "primary_ground" else kind
                 for name, kind in model["supplies"].items()}
        if kinds != supplies:
            found.append(f"supply pins are {sorted(supplies.items())} in the LEF, {sorted(kinds.items())} "
                         f"in the {library}")

    found += names_differ(lef_pins, {name for name, *_ in labels}, ("LEF", "GDS labels"))
    for name, layer, x, y in labels:
        shapes = lef_pins.get(name, {}).get("shapes", [])
        if not any(shape_layer == layer and left - 1e-6 <= x <= right + 1e-6 and bottom - 1e-6 <= y <= top + 1e-6
                   for shape_layer, (left, bottom, right, top) in shapes):
            found.append(f"GDS label {name} on {layer} at ({x:g}, {y:g}) lies on no LEF shape of the pin")
    return found


# Timing
# The layout's figures come from an openroad session of our own on the final database, with the
# views' SPEF and the SDC the models were written with (views_timing.tcl). Sign-off's timing
# reports are not used: they give slacks with OCV derates, clock uncertainty and port drivers,
# none of which the models hold. Both sides take the input slew of the SDC's data port driver.

def single_arc(pin, name, kind):
    arcs = [arc for arc in pin["arcs"] if arc["type"] == kind]
    if len(arcs) != 1:
        raise CheckError(f"{name} has {len(arcs)} {kind} arcs, not one")
    return arcs[0]


def table(arc, name, kind):
    if kind not in arc:
        raise CheckError(f"the {arc['type']} arc of {name} has no {kind} table")
    return arc[kind]


def reference_ports(model):
    """The compared ports with their clock, and for outputs the load at which the model's table
    gives its own figure: the pin's capacitance is part of the table's net capacitance, so the
    load is the table point at or above it less the pin's capacitance."""
    ports = []
    for name in INPUTS + OUTPUTS:
        pin = model["pins"].get(name)
        if pin is None:
            raise CheckError(f"the model has no pin {name}")
        if name in INPUTS:
            ports.append((name, single_arc(pin, name, "setup_rising")["related"], 0.0, None))
            continue
        arc = single_arc(pin, name, "rising_edge")
        index = table(arc, name, "cell_rise")["index"]
        if index is None or index != table(arc, name, "cell_fall")["index"]:
            raise CheckError(f"{name} has no common load index for its rise and fall tables")
        point = next((position for position, load in enumerate(index) if load >= pin["capacitance"]), None)
        if point is None:
            raise CheckError(f"{name} has a capacitance beyond its table")
        ports.append((name, arc["related"], index[point] - pin["capacitance"], point))
    return ports


def read_figures(text, ports):
    """Figures of the timing session by port, kind and edge; every expected one must be there once."""
    figures = {}
    for line in text.splitlines():
        if not line.startswith("figure"):
            continue
        match = FIGURE.match(line.strip())
        if match is None:
            raise CheckError(f"unparsed figure line: {line.strip()}")
        key = (match.group(1), match.group(3), match.group(4))
        if key in figures:
            raise CheckError(f"figure given twice: {line.strip()}")
        figures[key] = float(match.group(5))
    expected = [(name, kind, edge) for name, _, _, point in ports
                for kind in (("output",) if point is not None else ("setup", "hold")) for edge in ("rise", "fall")]
    missing = [" ".join(key) for key in expected if key not in figures]
    if missing:
        raise CheckError(f"no figure for {', '.join(missing)}")
    return figures


def compare(model, ports, figures):
    """Rows of model against layout figures, and the failures among them."""
    rows, found = [], []
    for name, clock, load, point in ports:
        pin = model["pins"][name]
        if point is None:
            pairs = [("setup", single_arc(pin, name, "setup_rising")), ("hold", single_arc(pin, name, "hold_rising"))]
            values = [(kind, edge, table(arc, name, f"{edge}_constraint")["values"][0])
                      for kind, arc in pairs for edge in ("rise", "fall")]
        else:
            arc = single_arc(pin, name, "rising_edge")
            values = [("output", edge, table(arc, name, f"cell_{edge}")["values"][point]) for edge in ("rise", "fall")]
        for kind, edge, value in values:
            layout = figures[(name, kind, edge)]
            rows.append((name, clock, kind, edge, load, value, layout))
            if abs(value - layout) > TOLERANCE_NS:
                found.append(f"{name} {kind} {edge} on {clock}: model {value:.4f} ns, layout {layout:.4f} ns")
    return rows, found


def session(script, environment, log, name):
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                stdout=output, stderr=subprocess.STDOUT, env={**os.environ, **environment},
                                timeout=1800)
    if result.returncode != 0:
        raise CheckError(f"the {name} session stopped with exit code {result.returncode}, see {log}")
    return log.read_text()


def layout_inputs(args, corner):
    return {"TECH_LEF": str(args.tech_lef), "LEFS": " ".join(map(str, args.lef)),
            "LIBERTY": " ".join(map(str, args.liberty[corner])), "ODB": str(args.odb),
            "SPEF": str(args.views / f"{view_name(corner)}.spef")}


def time_layout(corner, args, ports, folder):
    environment = {**layout_inputs(args, corner), "SDC": str(args.sdc),
                   "PORTS": " ".join(f"{name} {clock} {load:.6f}" for name, clock, load, _ in ports)}
    return session(TIMING_TCL, environment, folder / f"timing_{corner}.log", f"{corner} timing")


# Mode SDCs
# Each mode is timed twice at every corner, on the final database with the views' SPEF of that
# corner (views_constraints.tcl): once with the flow's SDC and once with the handed-off SDC of
# that corner.

def time_constraints(corner, mode, side, sdc, args, folder):
    environment = {**layout_inputs(args, corner), "SDC": str(sdc)}
    return session(CONSTRAINTS_TCL, environment, folder / f"sdc_{mode}_{side}_{corner}.log",
                   f"{mode} SDC ({side}) at {corner}")


def constraint_sessions(views, mode_sdcs):
    """SDC of each constraints session by corner, mode and side, and the failures: the flow's SDC of
    the mode, and the handed-off SDC of the mode at that corner, which must stand alone."""
    sdcs, found = {}, []
    for corner in CORNERS:
        for mode, flow in mode_sdcs.items():
            handed_off = views / sdc_name(mode, corner)
            foreign = foreign_commands(handed_off.read_text())
            if foreign:
                found.append(f"{handed_off.name} does not stand alone: {', '.join(foreign[:6])}")
                continue
            sdcs[(corner, mode, "flow")] = flow
            sdcs[(corner, mode, "handed-off")] = handed_off
    return sdcs, found


def read_slacks(text):
    """Worst slacks of a constraints session by kind, name and check; each must be there once."""
    slacks = {}
    for line in text.splitlines():
        if not line.startswith("slack"):
            continue
        match = SLACK.match(line.strip())
        if match is None:
            raise CheckError(f"unparsed slack line: {line.strip()}")
        key = match.group(1, 2, 3)
        if key in slacks:
            raise CheckError(f"slack given twice: {line.strip()}")
        slacks[key] = float(match.group(4))
    for kind in ("port", "clock"):
        if not any(key[0] == kind for key in slacks):
            raise CheckError(f"no slack of a {kind}")
    return slacks


def compare_slacks(flow, handed_off):
    """Rows of the worst slack by clock and by port bus, for each check, with the flow's SDC and
    with the handed-off one, and the failures: the most apart figure of each row beyond the
    tolerance."""
    found = names_differ([" ".join(key) for key in flow], [" ".join(key) for key in handed_off],
                         ("flow SDC", "handed-off SDC"))
    groups = {}
    for key in sorted(set(flow) & set(handed_off)):
        kind, name, check = key
        before, after = flow[key], handed_off[key]
        group = re.sub(r"\[\d+\]$", "", name) if kind == "port" else name
        groups.setdefault((kind, group, check), []).append(
            (0.0 if before == after else abs(before - after), name, before, after))
    rows = []
    for (kind, group, check), values in groups.items():
        rows.append((kind, group, check, len(values), min(value[2] for value in values),
                     min(value[3] for value in values), max(value[0] for value in values)))
        apart = [value for value in values if not value[0] <= SDC_TOLERANCE_NS]
        if apart:
            _, name, before, after = max(apart)
            found.append(f"{kind} {name} {check}: flow SDC {before:.4f} ns, handed-off {after:.4f} ns"
                         + (f" (the most apart of {len(apart)} {group} bits)" if len(apart) > 1 else ""))
    return sorted(rows, key=lambda row: (row[0] != "clock", row[1], row[2])), found


def compare_corners(slacks, modes):
    """compare_slacks at every corner for each mode, with the corner and mode ahead of each row; the
    most apart figure of each corner and mode, None where it has none; and the failures. A corner
    or mode without the slacks of both SDCs fails."""
    rows, apart, found = [], {}, []
    for corner in CORNERS:
        for mode in modes:
            flow, handed_off = slacks.get((corner, mode, "flow")), slacks.get((corner, mode, "handed-off"))
            missing = [side for side, values in (("flow", flow), ("handed-off", handed_off)) if values is None]
            if missing:
                apart[(corner, mode)] = None
                found.append(f"{mode} SDC at {corner}: no slacks with the {' or the '.join(missing)} SDC")
                continue
            mode_rows, failures = compare_slacks(flow, handed_off)
            rows += [(corner, mode, *row) for row in mode_rows]
            apart[(corner, mode)] = max((row[-1] for row in mode_rows), default=None)
            found += [f"{mode} SDC at {corner}: {failure}" for failure in failures]
            if not mode_rows:
                found.append(f"{mode} SDC at {corner}: no slack common to both SDCs")
    return rows, apart, found


def tool_reads(tool, script, folder, name):
    """Failures of a tool reading a view alone: any warning or error counts."""
    log = folder / f"read_{name}.log"
    (folder / f"read_{name}.tcl").write_text(script + f'puts "read {name}"\n')
    with open(log, "w") as output:
        result = subprocess.run([tool, "-no_init", "-no_splash", "-exit", str(folder / f"read_{name}.tcl")],
                                stdout=output, stderr=subprocess.STDOUT, timeout=600)
    text = log.read_text()
    if result.returncode != 0 or f"read {name}" not in text or re.search(r"warning|error", text, re.I):
        return [f"{tool} does not read {name} cleanly, see {log}"]
    return []


# Steps

def required_files(views):
    files = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", "models.txt", "power/summary.txt"]
    files += [f"{view_name(corner)}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    files += [sdc_name(mode, corner) for mode in MODES for corner in CORNERS]
    files += [f"power/{case}/{name}" for case, run_name in POWER_CASES.items()
              for name in (f"{run_name}.vcd", "report.txt")]
    return [views / name for name in files]


def check(args, folder):
    found = []
    missing = [str(path) for path in required_files(args.views) if not path.is_file() or path.stat().st_size == 0]
    missing += [str(path) for path in [args.odb, args.tech_lef, args.sdc, args.layer_map, TIMING_TCL, LOAD_TCL,
                                       CONSTRAINTS_TCL, *args.lef, *args.mode_sdc.values(),
                                       *[file for files in args.liberty.values() for file in files]]
                if not Path(path).is_file()]
    missing += [corner for corner in CORNERS if corner not in args.liberty]
    missing += [f"the {mode} SDC" for mode in MODES if mode not in args.mode_sdc]
    if missing:
        raise CheckError(f"missing {', '.join(missing)}")
    for corner in CORNERS:
        with open(args.views / f"{view_name(corner)}.spef") as spef:
            head = spef.read(4096)
        if not re.search(rf'^\*DESIGN\s+"{DESIGN}"', head, re.M):
            found.append(f"{view_name(corner)}.spef is not an extraction of {DESIGN}")

    # Pins
    lef_pins, obstructions, size = read_lef((args.views / f"{DESIGN}.lef").read_text())
    models = {corner: read_model((args.views / f"{view_name(corner)}.lib").read_text()) for corner in CORNERS}
    ports = read_ports((args.views / f"{DESIGN}.v").read_text())
    labels = read_labels(args.views / f"{DESIGN}.gds", read_layer_map(args.layer_map.read_text()))
    found += check_abstract(lef_pins, obstructions, size)
    found += check_pins(lef_pins, models, ports, labels)
    print(f"pins: {sum(pin['use'] == 'SIGNAL' for pin in lef_pins.values())} signal and "
          f"{sum(pin['use'] != 'SIGNAL' for pin in lef_pins.values())} supply pins in the LEF, "
          f"{len(ports)} netlist port bits, {len(labels)} GDS labels")

    # Handed-off SDCs stand alone
    sdcs, failures = constraint_sessions(args.views, args.mode_sdc)
    found += failures

    # Timing models against the layout, and the handed-off SDCs against the flow's
    references = {corner: reference_ports(model) for corner, model in models.items()}
    with ThreadPoolExecutor(max_workers=SESSIONS) as pool:
        sessions = {corner: pool.submit(time_layout, corner, args, references[corner], folder) for corner in CORNERS}
        constraints = {key: pool.submit(time_constraints, *key, sdc, args, folder) for key, sdc in sdcs.items()}
        readers = [pool.submit(tool_reads, "sta", f"read_liberty {args.views / name}\n", folder, name)
                   for name in [f"{view_name(corner)}.lib" for corner in CORNERS]]
        readers.append(pool.submit(tool_reads, "openroad", f"read_lef {args.tech_lef}\n"
                                   f"read_lef {args.views / f'{DESIGN}.lef'}\n", folder, f"{DESIGN}.lef"))
        logs = {corner: job.result() for corner, job in sessions.items()}
        slacks = {key: read_slacks(job.result()) for key, job in constraints.items()}
        for job in readers:
            found += job.result()
    lines = [f"{'corner':<7} {'port':<15} {'clock':<9} {'figure':<7} {'edge':<5} {'load pF':>8} "
             f"{'model ns':>9} {'layout ns':>9} {'diff ps':>8}"]
    for corner in CORNERS:
        rows, failures = compare(models[corner], references[corner],
                                 read_figures(logs[corner], references[corner]))
        found += [f"{corner}: {failure}" for failure in failures]
        lines += [f"{corner:<7} {name:<15} {clock:<9} {kind:<7} {edge:<5} {load:8.4f} {value:9.4f} {layout:9.4f} "
                  f"{1000 * (value - layout):8.1f}" for name, clock, kind, edge, load, value, layout in rows]

    rows, apart, failures = compare_corners(slacks, MODES)
    found += failures
    lines += ["", "Worst slack at each corner with the flow's SDC and the handed-off SDC of that corner",
              f"{'corner':<7} {'mode':<6} {'figure':<6} {'name':<14} {'check':<13} {'count':>5} {'flow ns':>9} "
              f"{'handed-off ns':>13} {'most apart ps':>13}"]
    lines += [f"{corner:<7} {mode:<6} {kind:<6} {name:<14} {check:<13} {count:5} {before:9.4f} {after:13.4f} "
              f"{1000 * most:13.1f}" for corner, mode, kind, name, check, count, before, after, most in rows]
    return found, lines, apart


def sdc_lines(apart):
    """One line for each corner and mode: the most apart slack of the handed-off SDC from the flow's."""
    lines = []
    for (corner, mode), most in apart.items():
        head = f"{mode} SDC at {corner}: handed-off against the flow's,"
        if most is None:
            lines.append(f"{head} no figure")
            continue
        verdict = "within" if most <= SDC_TOLERANCE_NS else "beyond"
        lines.append(f"{head} most apart {1000 * most:.1f} ps, {verdict} {1000 * SDC_TOLERANCE_NS:.0f} ps")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=Path, help="folder of the views")
    parser.add_argument("--odb", type=Path, required=True, help="final database, timed for the reference figures")
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--lef", type=Path, action="append", required=True, help="cell and macro LEF")
    parser.add_argument("--liberty", type=corner_files, action="append", required=True,
                        help="CORNER='FILES': the Liberty files of one corner")
    parser.add_argument("--sdc", type=Path, required=True, help="constraints the models were written with")
    parser.add_argument("--mode-sdc", type=mode_file, action="append", required=True,
                        help="MODE=FILE: the flow's SDC of a mode, against which its handed-off SDC is timed")
    parser.add_argument("--layer-map", type=Path, required=True, help="the platform's GDS layer map")
    args = parser.parse_args()
    args.liberty = dict(args.liberty)
    args.mode_sdc = dict(args.mode_sdc)
    for name in ("views", "odb", "tech_lef", "sdc", "layer_map"):
        setattr(args, name, getattr(args, name).resolve())
    args.lef = [path.resolve() for path in args.lef]

    started = time.monotonic()
    folder = args.views / "check"
    try:
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        found, lines, apart = check(args, folder)
    except (CheckError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        sys.exit(f"FAIL {error}")
    report = "\n".join(lines + [""] + sdc_lines(apart) + [f"FAIL {failure}" for failure in found])
    (folder / "report.txt").write_text(report + "\n")
    print(report)
    print(f"models against the layout within {1000 * TOLERANCE_NS:.0f} ps, with no derate or uncertainty on "
          f"either side; handed-off SDCs against the flow's within {1000 * SDC_TOLERANCE_NS:.0f} ps at every port "
          f"and clock, each at its own corner; {time.monotonic() - started:.0f} s")
    if found:
        sys.exit(1)
    print("PASS views agree on pins, the models on the layout's port timing, and the handed-off SDCs on the "
          "flow's slacks at every corner")


if __name__ == "__main__":
    main()
