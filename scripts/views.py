#!/usr/bin/env python3
"""Hand-off views of the final layout: GDS, LEF, Liberty, netlist, SPEF, SDC and power."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from netlist import COMMENT, group_body, groups

DESIGN = "ppr"
SCRIPTS = Path(__file__).resolve().parent
ABSTRACT_TCL = SCRIPTS / "views_abstract.tcl"
MODEL_TCL = SCRIPTS / "views_model.tcl"
CONSTRAINTS_TCL = SCRIPTS / "views_constraints.tcl"
LOAD_TCL = SCRIPTS / "views_load.tcl"

# Corner, the kit's name for it, and the suffix of the flow's extraction at that corner
CORNERS = {
    "slow": ("slow_1p08V_125C", "_slow.spef"),
    "typ": ("typ_1p20V_25C", ".spef"),
    "fast": ("fast_1p32V_m40C", "_fast.spef"),
}
MODES = ("func", "shift")
SESSIONS = 4
POWER_CASES = {"full": "workload", "partial": "partial", "idle": "idle"}

# The integrating design may route over the block only on TopMetal2, between the supply straps
OBSTRUCTED = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
SUPPLY_LAYER = "TopMetal2"
ANTENNA_MODEL = "OXIDE1"


class ViewError(Exception):
    pass


# SDC

SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "current_design", "current_instance",
    "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports",
    "list", "set_hierarchy_separator", "set_units",
    "create_clock", "create_generated_clock", "group_path", "set_clock_gating_check", "set_clock_groups",
    "set_clock_latency", "set_clock_sense", "set_sense", "set_clock_transition", "set_clock_uncertainty",
    "set_data_check", "set_disable_timing", "set_false_path", "set_ideal_latency", "set_ideal_network",
    "set_ideal_transition", "set_input_delay", "set_max_delay", "set_max_time_borrow", "set_min_delay",
    "set_min_pulse_width", "set_multicycle_path", "set_output_delay", "set_propagated_clock",
    "set_case_analysis", "set_drive", "set_driving_cell", "set_fanout_load", "set_input_transition", "set_load",
    "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_area", "set_max_capacitance", "set_max_fanout",
    "set_max_transition", "set_min_capacitance", "set_operating_conditions", "set_port_fanout_number",
    "set_resistance", "set_timing_derate", "set_voltage", "set_wire_load_min_block_size", "set_wire_load_mode",
    "set_wire_load_model", "set_wire_load_selection_group",
}
SDC_WORD = re.compile(r'\$?[^\s;\[\]{}"$\\]*')


def sdc_commands(text):
    """Command words of an SDC with their lines: the first word of each command, bracketed ones
    included, and each variable read. Text in braces stays as it is, as in Tcl."""
    words, braces, brackets, line, head, index = [], 0, 0, 1, True, 0
    while index < len(text):
        char = text[index]
        line += char == "\n"
        if char == "\\":
            line += text[index + 1:index + 2] == "\n"
            index += 1
        elif braces:
            braces += {"{": 1, "}": -1}.get(char, 0)
        elif char in "\n;":
            head = True
        elif char == "[":
            brackets += 1
            head = True
        elif char == "]":
            brackets -= 1
        elif char == "{":
            braces = 1
            head = False
        elif char == "#" and head:
            index = text.find("\n", index)
            if index < 0:
                break
            continue
        elif char == "$" or (head and not char.isspace()):
            word = SDC_WORD.match(text, index).group(0)
            end = text.find("\n", index)
            words.append((line, word, text[index:end if end >= 0 else len(text)]))
            head = False
            index += max(len(word), 1)
            continue
        index += 1
    if braces or brackets:
        words.append((line, "unbalanced braces or brackets", ""))
    return words


def foreign_commands(text):
    """Lines of an SDC that read a variable or call anything but an SDC command."""
    found = []
    for line, word, rest in sdc_commands(text):
        if word == "set" and re.fullmatch(r"set\s+sdc_version\s+[\d.]+\s*", rest):
            continue
        if word not in SDC_COMMANDS:
            found.append(f"line {line}: {word}")
    return found


def standalone(text, name):
    foreign = foreign_commands(text)
    if foreign:
        raise ViewError(f"{name} does not stand alone: {', '.join(foreign[:6])}")
    return text


def run(command, log, environment):
    with open(log, "w") as output:
        result = subprocess.run([str(part) for part in command], stdout=output, stderr=subprocess.STDOUT,
                                env={**os.environ, **environment}, timeout=1800)
    if result.returncode != 0:
        raise ViewError(f"{Path(str(command[0])).name} stopped with exit code {result.returncode}, see {log}")


def view_name(corner):
    return f"{DESIGN}_{CORNERS[corner][0]}"


def sdc_name(mode, corner):
    return f"{DESIGN}_{mode}_{CORNERS[corner][0]}.sdc"


# LEF

def lef_statements(text):
    """Statements of a LEF file as word lists, comments removed."""
    text = re.sub(r"#[^\n]*", "", text)
    return [statement.split() for statement in re.split(r";|\n", text) if statement.split()]


def cell_antennas(paths):
    """Direction, largest gate area and largest diffusion area of each pin of each cell."""
    pins = {}
    for path in paths:
        macro = pin = None
        for words in lef_statements(Path(path).read_text()):
            keyword = words[0]
            if keyword == "MACRO":
                macro = words[1]
            elif keyword == "PIN" and macro:
                pin = pins.setdefault((macro, words[1]), {"direction": None, "gate": 0.0, "diff": 0.0})
            elif keyword == "END" and len(words) == 2 and pin is not None and (macro, words[1]) in pins:
                pin = None
            elif keyword == "END" and len(words) == 2 and words[1] == macro:
                macro = None
            elif pin is not None and keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and keyword == "ANTENNAGATEAREA":
                pin["gate"] = max(pin["gate"], float(words[1]))
            elif pin is not None and keyword == "ANTENNADIFFAREA":
                pin["diff"] = max(pin["diff"], float(words[1]))
    return pins


def port_antennas(connections, cells):
    """Gate and diffusion area on each signal port's net, summed over the cell pins on it."""
    areas = {}
    for line in connections.splitlines():
        fields = line.split("\t")
        if fields[0] == "port" and len(fields) == 3:
            areas[fields[1]] = [0.0, 0.0]
        elif fields[0] == "pin" and len(fields) == 5 and fields[1] in areas:
            _, port, instance, master, name = fields
            pin = cells.get((master, name))
            if pin is None:
                raise ViewError(f"no LEF pin {master}/{name} for {instance} on port {port}")
            # An antenna diode's input has diffusion area and no gate
            if pin["direction"] == "INPUT" and pin["gate"] <= 0 and pin["diff"] <= 0:
                raise ViewError(f"{master}/{name} on port {port} has no gate area in its LEF")
            if pin["direction"] == "OUTPUT" and pin["diff"] <= 0:
                raise ViewError(f"{master}/{name} on port {port} has no diffusion area in its LEF")
            areas[port][0] += pin["gate"]
            areas[port][1] += pin["diff"]
        else:
            raise ViewError(f"unreadable port connection line: {line}")
    if not areas:
        raise ViewError("no signal port in the connection list")
    return areas


def layer_spacing(tech_lef, layer):
    """Spacing that a narrow wire needs on a layer, at any parallel run length."""
    text = Path(tech_lef).read_text()
    body = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.M | re.S)
    if body is None:
        raise ViewError(f"no layer {layer} in {tech_lef}")
    values = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)\s*;", body.group(1), re.M)]
    table = re.search(r"SPACINGTABLE.*?WIDTH\s+0(?:\.0+)?\s+([\d.\s]+?)\s*(?:WIDTH|;)", body.group(1), re.S)
    if table:
        values += [float(value) for value in table.group(1).split()]
    if not values:
        raise ViewError(f"no spacing for {layer} in {tech_lef}")
    return max(values)


def obstructions(size, pins, spacings, units):
    """Rectangles over each obstructed layer, left open around the pins on it, so that a wire
    can reach each pin from the edge at the layer's spacing."""
    import klayout.db as db

    width, height = (round(value * units) for value in size)
    rectangles = {}
    for layer in OBSTRUCTED:
        cut = db.Region()
        for pin in pins.values():
            for pin_layer, (left, bottom, right, top) in pin["shapes"]:
                if pin_layer == layer:
                    margin = spacings[layer]
                    cut.insert(db.Box(*(round(value * units) for value in
                                        (left - margin, bottom - margin, right + margin, top + margin))))
        region = db.Region(db.Box(0, 0, width, height)) - cut
        boxes = []
        for polygon in region.each_merged():
            for piece in polygon.decompose_trapezoids():
                if not piece.is_box():
                    raise ViewError(f"the {layer} obstruction is not rectilinear")
                box = piece.bbox()
                boxes.append(tuple(value / units for value in (box.left, box.bottom, box.right, box.top)))
        rectangles[layer] = sorted(boxes, key=lambda box: (box[1], box[0]))
    return rectangles


def read_abstract(text):
    """Units, size and pins of the abstract that OpenROAD wrote: direction, use and shapes."""
    units = re.search(r"DATABASE MICRONS (\d+)", text)
    size = re.search(rf"^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M)
    if units is None or size is None or f"MACRO {DESIGN}" not in text:
        raise ViewError(f"the abstract has no units, size or macro {DESIGN}")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        layer = None
        for words in lef_statements(match.group(2)):
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
        pins[match.group(1)] = pin
    width, height = float(size.group(1)), float(size.group(2))
    outside = [name for name, pin in pins.items() for _, (left, bottom, right, top) in pin["shapes"]
               if left < 0 or bottom < 0 or right > width or top > height]
    if outside:
        raise ViewError(f"pins outside the macro's outline: {', '.join(sorted(set(outside))[:10])}")
    return int(units.group(1)), (width, height), pins


def finish_abstract(text, antennas, spacings):
    """The abstract with antenna areas on the signal pins and the obstructions replaced."""
    units, size, pins = read_abstract(text)
    unmatched = sorted(set(name for name, pin in pins.items() if pin["use"] == "SIGNAL") ^ set(antennas))
    if unmatched:
        raise ViewError(f"ports and abstract pins differ: {', '.join(unmatched[:10])}")
    supply = [name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")]
    if not supply or any(layer != SUPPLY_LAYER for name in supply for layer, _ in pins[name]["shapes"]):
        raise ViewError(f"the supply pins are not all on {SUPPLY_LAYER}")

    def with_antenna(match):
        name, body = match.group(1), match.group(2)
        if pins[name]["use"] != "SIGNAL":
            return match.group(0)
        if not pins[name]["shapes"]:
            raise ViewError(f"pin {name} has no shape")
        layer = pins[name]["shapes"][0][0]
        gate, diff = antennas[name]
        lines = [f"    ANTENNADIFFAREA {diff:.4f} LAYER {layer} ;",
                 f"    ANTENNAMODEL {ANTENNA_MODEL} ;",
                 f"      ANTENNAGATEAREA {gate:.4f} LAYER {layer} ;"]
        head, port, tail = body.partition("    PORT\n")
        if not port:
            raise ViewError(f"pin {name} has no PORT")
        return f"  PIN {name}\n{head}" + "\n".join(lines) + f"\n{port}{tail}  END {name}\n"

    text = re.sub(r"^  PIN (\S+)\n(.*?)^  END \1\n", with_antenna, text, flags=re.M | re.S)

    rectangles = obstructions(size, pins, spacings, units)
    lines = ["  OBS"]
    for layer in OBSTRUCTED:
        lines.append(f"    LAYER {layer} ;")
        lines += [f"     RECT {left:g} {bottom:g} {right:g} {top:g} ;" for left, bottom, right, top in rectangles[layer]]
    lines.append("  END")
    text, count = re.subn(r"^  OBS\n.*?^  END\n", "\n".join(lines) + "\n", text, flags=re.M | re.S)
    if count != 1:
        raise ViewError(f"the abstract has {count} OBS sections, not one")
    return text, pins


# Liberty

def finish_model(text, pins):
    """The model with the supply pins as pg_pin groups and a voltage map."""
    voltage = re.search(r"^[ \t]*nom_voltage\s*:\s*([\d.]+)\s*;[ \t]*$", text, re.M)
    if voltage is None:
        raise ViewError("the model gives no nominal voltage")
    supplies = {name: pin["use"] for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    for name, use in supplies.items():
        match = re.search(rf'^([ \t]*)pin\("{re.escape(name)}"\)\s*\{{', text, re.M)
        if match is None:
            raise ViewError(f"the model has no pin {name}")
        body, end = group_body(text, match.end())
        if "{" in body or not re.search(r"direction\s*:\s*input\s*;", body):
            raise ViewError(f"the model's pin {name} is not a plain input")
        indent = match.group(1)
        kind = "primary_power" if use == "POWER" else "primary_ground"
        group = (f'{indent}pg_pin("{name}") {{\n{indent}  voltage_name : {name};\n'
                 f'{indent}  pg_type : {kind};\n{indent}}}')
        text = text[:match.start()] + group + text[end:]
    lines = [f"  voltage_map ({name}, {voltage.group(1) if use == 'POWER' else '0.0'});"
             for name, use in sorted(supplies.items())]
    voltage = re.search(r"^[ \t]*nom_voltage\s*:\s*([\d.]+)\s*;[ \t]*$", text, re.M)
    return text[:voltage.end()] + "\n" + "\n".join(lines) + text[voltage.end():]


def bit_ranges(names):
    """Port names with the bits of each bus joined into ranges."""
    buses, scalars = {}, []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            scalars.append(name)
    words = list(scalars)
    for bus, bits in buses.items():
        bits.sort()
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            words.append(f"{bus}[{previous}:{start}]" if previous != start else f"{bus}[{start}]")
            if bit is not None:
                start = previous = bit
    return sorted(words)


ARC_NAMES = {"setup_rising": "setup", "hold_rising": "hold", "setup_falling": "setup (falling clock)",
             "hold_falling": "hold (falling clock)", "rising_edge": "clock to output",
             "falling_edge": "clock to output (falling clock)", "combinational": "combinational",
             "min_clock_tree_path": "clock tree min", "max_clock_tree_path": "clock tree max"}


def model_arcs(text):
    """Arcs of each pin of a model as (kind, related clock) pairs, and the supply pins."""
    text = COMMENT.sub("", text)
    arcs, supplies = {}, []
    for _, _, library in groups(text):
        for kind, _, cell in groups(library):
            if kind != "cell":
                continue
            members = list(groups(cell))
            for member, name, body in members + [item for member, _, bus in members if member == "bus"
                                                 for item in groups(bus)]:
                if member == "pg_pin":
                    supplies.append(name)
                if member != "pin":
                    continue
                pin_arcs = arcs.setdefault(name, set())
                for group, _, timing in groups(body):
                    if group != "timing":
                        continue
                    kind_match = re.search(r"timing_type\s*:\s*(\w+)\s*;", timing)
                    related = re.search(r'related_pin\s*:\s*"?(\w+)"?\s*;', timing)
                    if kind_match is None or kind_match.group(1) not in ARC_NAMES:
                        raise ViewError(f"unknown timing group on pin {name}")
                    pin_arcs.add((ARC_NAMES[kind_match.group(1)], related.group(1) if related else name))
    return arcs, supplies


def arc_report(models, inputs):
    lines = [f"Timing models of {DESIGN}, written by write_timing_model (OpenROAD) from the final database in",
             "one session for each corner, with that corner's libraries and extraction only and",
             "flow/ppr_views.sdc (the functional constraints with undriven clock ports and unloaded",
             "outputs). The models hold no OCV derate and no clock uncertainty: the integrating design",
             "applies its own. Clock pins carry the insertion delay as clock tree path arcs, which",
             "count only where the integrating design propagates its clocks.", ""]
    lines.append(f"{'corner':<7} {'model':<28} {'libraries and extraction'}")
    for corner, (_, _, model) in models.items():
        sources = ", ".join(Path(path).name for path in inputs[corner])
        lines.append(f"{corner:<7} {model.name:<28} {sources}")

    groupings = {}
    for corner, (arcs, supplies, _) in models.items():
        signatures = {}
        for pin, pin_arcs in arcs.items():
            key = ", ".join(f"{kind} on {clock}" if clock != pin else kind for kind, clock in sorted(pin_arcs))
            signatures.setdefault(key or "no arc", []).append(pin)
        signatures["supply (pg_pin)"] = supplies
        counts = {}
        for pin_arcs in arcs.values():
            for kind, clock in pin_arcs:
                counts[(kind, clock)] = counts.get((kind, clock), 0) + 1
        lines += ["", f"Arcs at {corner}", f"  {'arc':<34} {'related pin':<12} pins"]
        lines += [f"  {kind:<34} {clock:<12} {count}" for (kind, clock), count in sorted(counts.items())]
        groupings[corner] = signatures

    first = next(iter(groupings.values()))
    same = all(grouping == first for grouping in groupings.values())
    for corner, grouping in groupings.items():
        lines += ["", "Pins by arcs" + (" (the same at every corner)" if same else f" at {corner}")]
        for key, pins in sorted(grouping.items()):
            lines.append(f"  {key}: {' '.join(bit_ranges(pins))}")
        if same:
            break
    return "\n".join(lines) + "\n"


def hand_off_sdcs(written, out, modes):
    """The SDC that the timer wrote for each mode and corner, under its hand-off name, if it stands alone."""
    missing = [f"{mode} at {corner}" for mode in modes for corner in CORNERS
               if not (written / f"{mode}_{corner}.sdc").is_file()]
    if missing:
        raise ViewError(f"the timer wrote no SDC for {', '.join(missing)}")
    names = []
    for mode in modes:
        for corner in CORNERS:
            name = sdc_name(mode, corner)
            (out / name).write_text(standalone((written / f"{mode}_{corner}.sdc").read_text(), name))
            names.append(name)
    return names


# Steps

def check_inputs(args, libraries, spefs):
    files = [args.results / "6_final.gds", args.results / "6_final.odb", args.results / "6_final.v",
             args.tech_lef, args.model_sdc, ABSTRACT_TCL, MODEL_TCL, CONSTRAINTS_TCL, LOAD_TCL, *args.lef,
             *spefs.values(),
             *args.sdc.values(), *[path for paths in libraries.values() for path in paths]]
    files += [args.power / "summary.txt"]
    files += [args.power / case / name for case, run_name in POWER_CASES.items()
              for name in (f"{run_name}.vcd", "openroad.log")]
    missing = [str(path) for path in files if not Path(path).is_file()]
    if missing:
        raise ViewError(f"missing {', '.join(missing)}")
    final = (args.results / "6_final.odb").stat().st_mtime
    stale = [str(args.power / case / "openroad.log") for case in POWER_CASES
             if (args.power / case / "openroad.log").stat().st_mtime < final]
    if stale:
        raise ViewError(f"power results older than the final database: {', '.join(stale)}")


def clear(folder):
    if folder.exists():
        if any(folder.iterdir()) and not (folder / "logs").is_dir():
            raise ViewError(f"{folder} holds files that are not views; it is left as it is")
        shutil.rmtree(folder)
    (folder / "logs").mkdir(parents=True)


def write_views(args):
    libraries = {corner: args.liberty[corner] for corner in CORNERS}
    spefs = {corner: args.results / f"{args.extraction}{CORNERS[corner][1]}" for corner in CORNERS}
    check_inputs(args, libraries, spefs)
    clear(args.out)
    logs = args.out / "logs"
    common = {"TECH_LEF": str(args.tech_lef), "LEFS": " ".join(map(str, args.lef)),
              "ODB": str(args.results / "6_final.odb")}

    # Timing models, mode SDCs and the raw abstract, each in a session of its own. Each mode's SDC is
    # written once per corner, with that corner's libraries and extraction alone, because
    # at_mean_arrival picks its reference registers from the clock latencies of the corner loaded.
    sessions = {"abstract": (ABSTRACT_TCL, {**common, "ABSTRACT": str(logs / "abstract.lef"),
                                            "CONNECTIONS": str(logs / "connections.tsv")})}
    for corner in CORNERS:
        sessions[corner] = (MODEL_TCL, {**common, "LIBERTY": " ".join(map(str, libraries[corner])),
                                        "SPEF": str(spefs[corner]), "SDC": str(args.model_sdc),
                                        "LIBRARY": view_name(corner), "MODEL": str(logs / f"{corner}.lib")})
    for mode, source in args.sdc.items():
        for corner in CORNERS:
            sessions[f"{mode}_{corner}"] = (CONSTRAINTS_TCL, {
                **common, "LIBERTY": " ".join(map(str, libraries[corner])), "SPEF": str(spefs[corner]),
                "SDC": str(source), "WRITTEN": str(logs / f"{mode}_{corner}.sdc")})
    with ThreadPoolExecutor(max_workers=SESSIONS) as pool:
        jobs = [pool.submit(run, ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                            logs / f"{name}.log", environment) for name, (script, environment) in sessions.items()]
        for job in jobs:
            job.result()

    # LEF
    spacings = {layer: layer_spacing(args.tech_lef, layer) for layer in OBSTRUCTED}
    antennas = port_antennas((logs / "connections.tsv").read_text(), cell_antennas(args.lef))
    abstract, pins = finish_abstract((logs / "abstract.lef").read_text(), antennas, spacings)
    (args.out / f"{DESIGN}.lef").write_text(abstract)

    # Liberty
    models = {}
    for corner in CORNERS:
        model = args.out / f"{view_name(corner)}.lib"
        model.write_text(finish_model((logs / f"{corner}.lib").read_text(), pins))
        models[corner] = (*model_arcs(model.read_text()), model)
    inputs = {corner: [*libraries[corner], spefs[corner]] for corner in CORNERS}
    (args.out / "models.txt").write_text(arc_report(models, inputs))

    # SDC
    hand_off_sdcs(logs, args.out, args.sdc)

    # Layout, netlist, parasitics and power as they stand
    copies = {args.results / "6_final.gds": f"{DESIGN}.gds", args.results / "6_final.v": f"{DESIGN}.v"}
    copies.update({spefs[corner]: f"{view_name(corner)}.spef" for corner in CORNERS})
    copies[args.power / "summary.txt"] = "power/summary.txt"
    for case, run_name in POWER_CASES.items():
        copies[args.power / case / f"{run_name}.vcd"] = f"power/{case}/{run_name}.vcd"
        copies[args.power / case / "openroad.log"] = f"power/{case}/report.txt"
    for source, name in copies.items():
        (args.out / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, args.out / name)

    contents = [f"{DESIGN}.lef  abstract written by write_abstract_lef, with antenna areas and obstructions added",
                f"{DESIGN}_*.lib  timing models at each corner, see models.txt",
                *[f"{sdc_name(mode, corner)}  {source} as write_sdc gives it on the final database at the "
                  f"{corner} corner" for mode, source in args.sdc.items() for corner in CORNERS],
                "check/  report and logs of scripts/check_views.py"]
    contents += [f"{name}  copy of {source}" for source, name in copies.items()]
    (args.out / "contents.txt").write_text("\n".join(contents) + "\n")
    return sorted(str(path.relative_to(args.out)) for path in args.out.rglob("*")
                  if path.is_file() and "logs" not in path.parts)


def corner_files(item):
    corner, _, paths = item.partition("=")
    if corner not in CORNERS or not paths.split():
        raise argparse.ArgumentTypeError(f"expected CORNER=FILES with CORNER one of {', '.join(CORNERS)}")
    return corner, [Path(path).resolve() for path in paths.split()]


def mode_file(item):
    mode, _, path = item.partition("=")
    if mode not in MODES or not path:
        raise argparse.ArgumentTypeError(f"expected MODE=FILE with MODE one of {', '.join(MODES)}")
    return mode, Path(path).resolve()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", type=Path, required=True, help="the flow's results folder")
    parser.add_argument("--out", type=Path, required=True, help="folder for the views")
    parser.add_argument("--power", type=Path, required=True, help="folder where the power script wrote its runs")
    parser.add_argument("--extraction", default="5_eco",
                        help="stem of the extraction files in the results folder, one for each corner")
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--lef", type=Path, action="append", required=True, help="cell and macro LEF")
    parser.add_argument("--liberty", type=corner_files, action="append", required=True,
                        help="CORNER='FILES': the Liberty files of one corner")
    parser.add_argument("--sdc", type=mode_file, action="append", required=True, help="MODE=FILE")
    parser.add_argument("--model-sdc", type=Path, required=True, help="constraints for the timing models")
    args = parser.parse_args()
    args.liberty = dict(args.liberty)
    args.sdc = dict(args.sdc)
    for name in ("results", "out", "power", "tech_lef", "model_sdc"):
        setattr(args, name, getattr(args, name).resolve())
    args.lef = [path.resolve() for path in args.lef]

    started = time.monotonic()
    try:
        missing = [corner for corner in CORNERS if corner not in args.liberty]
        missing += [mode for mode in MODES if mode not in args.sdc]
        if missing:
            raise ViewError(f"no Liberty or SDC given for {', '.join(missing)}")
        files = write_views(args)
    except (ViewError, OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"FAIL {error}")
    print("\n".join(files))
    print(f"views of {args.results / '6_final.odb'} in {args.out}, {time.monotonic() - started:.0f} s")


if __name__ == "__main__":
    main()
