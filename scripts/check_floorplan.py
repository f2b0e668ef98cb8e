#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys

SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SCAN_CELL = re.compile(r"sg13g2_sdfrbpq_\d+$")
UTILIZATION = 56.0
# The outline holds the routed design at 56%. The tree, hold repair and antenna diodes come
# after placement and added 5.8 points in run 5, so the placed design lies below the target.
PLACED_GROWTH = 8.0
CHAINS = 8
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
WIDE_TOP_METAL = 5.0
WIDE_SPACING = 5.0
WIDE_RUN = 50.0


def pin_side(name):
    if name.startswith("adc_") or name == "clk":
        return "south"
    if name.startswith("trig_"):
        return "east"
    if name.startswith("ahb_"):
        return "north"
    if name.startswith("scan_") or name in ("rst_n", "test_mode"):
        return "west"
    return None


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def read_lef(paths):
    masters = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1\b", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)), "pins": pins}
    return masters


def read_settings(path):
    settings = {}
    with open(path) as lines:
        for line in lines:
            match = re.match(r"^(\w+): ?(.*)$", line.rstrip("\n"))
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "wire_layers": set(), "top_metal": []}
    with open(path) as def_file:
        text = def_file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\w+)", statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = {
                "master": master, "x": float(x) / units, "y": float(y) / units, "orient": orient}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", statement)
        if not match or "+ SPECIAL" in statement:
            continue
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", statement)
        design["pins"][match.group(1)] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None}

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    for statement in section.group(1).split(";\n") if section else []:
        net = re.search(r"-\s+(\S+)", statement)
        pattern = r"(?:ROUTED|NEW) TopMetal2 (\d+) \+ SHAPE \w+ \( (\S+) (\S+) \) \( (\S+) (\S+) \)"
        for width, x1, y1, x2, y2 in re.findall(pattern, statement):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            line = [float(v) / units for v in (width, x1, y1, x2, y2)]
            design["top_metal"].append((net.group(1), *line))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for statement in section.split(";\n"):
        match = re.search(r"-\s+(\S+)", statement)
        if not match:
            continue
        head = statement.split("+", 1)[0]
        terminals = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        design["nets"][match.group(1)] = terminals
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
    return design


def check(design, masters, settings):
    failures = []
    x0, y0, x1, y1 = design["die"]
    die_width, die_height = x1 - x0, y1 - y0
    core = [float(v) for v in settings["CORE_AREA"].split()]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    components = design["components"]

    # Outline
    if abs(die_width / die_height - 1.5) > 0.01:
        failures.append(f"die is {die_width:.2f} x {die_height:.2f} um, not 3:2")
    die_setting = [float(v) for v in settings["DIE_AREA"].split()]
    if any(abs(a - b) > 0.005 for a, b in zip(die_setting, design["die"])):
        failures.append(f"die {design['die']} differs from DIE_AREA {die_setting}")

    # Utilization: standard cells and SRAMs over the core
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    if unknown:
        failures.append(f"no LEF for {', '.join(unknown[:5])}")
    area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"]
               for c in components.values() if c["master"] in masters)
    utilization = 100.0 * area / (core_width * core_height)
    if not UTILIZATION - PLACED_GROWTH <= utilization <= UTILIZATION:
        failures.append(f"utilization {utilization:.1f}% at placement is outside "
                        f"{UTILIZATION - PLACED_GROWTH:.0f} to {UTILIZATION:.0f}%")

    # SRAMs: orientation by row, north row flush with the core top, three columns
    halo_x, halo_y = [float(v) for v in settings["MACRO_PLACE_HALO"].split()]
    if halo_x <= 0 or halo_y <= 0:
        failures.append(f"MACRO_PLACE_HALO {settings['MACRO_PLACE_HALO']} gives no keep-out")
    srams = {}
    for name, component in components.items():
        if component["master"] != SRAM:
            continue
        lane = re.search(r"lanes\[(\d+)\]", name)
        if not lane:
            failures.append(f"SRAM {name} belongs to no lane")
            continue
        width, height = masters[SRAM]["width"], masters[SRAM]["height"]
        srams[int(lane.group(1))] = dict(component, name=name, x1=component["x"] + width, y1=component["y"] + height)
    if sorted(srams) != list(range(6)):
        failures.append(f"SRAMs of lanes {sorted(srams)} found, lanes 0 to 5 expected")
    for lane, sram in srams.items():
        if lane % 2:
            if sram["orient"] != "N":
                failures.append(f"lane {lane} SRAM is {sram['orient']}, R0 (N) expected in the north row")
            if abs(sram["y1"] - core[3]) > 0.005:
                failures.append(f"lane {lane} SRAM top {sram['y1']:.2f} is not flush with the core top {core[3]:.2f}")
        elif sram["orient"] != "FS":
            failures.append(f"lane {lane} SRAM is {sram['orient']}, MX (FS) expected in the south row")
        partner = srams.get(lane ^ 1)
        if partner and abs(partner["x"] - sram["x"]) > 0.005:
            failures.append(f"lanes {lane} and {lane ^ 1} SRAMs are not in one column")
    columns = [srams[lane]["x"] for lane in (0, 2, 4) if lane in srams]
    if columns != sorted(columns):
        failures.append("SRAM columns are not in lane order from west to east")

    # Keep-outs: no cell and no other SRAM inside an SRAM's halo
    for lane, sram in srams.items():
        left, right = sram["x"] - halo_x, sram["x1"] + halo_x
        bottom, top = sram["y"] - halo_y, sram["y1"] + halo_y
        for name, component in components.items():
            master = masters.get(component["master"])
            if name == sram["name"] or not master:
                continue
            if (component["x"] < right and component["x"] + master["width"] > left
                    and component["y"] < top and component["y"] + master["height"] > bottom):
                failures.append(f"{name} lies in the keep-out of lane {lane}'s SRAM")

    # Pins by side, in channel order
    pins = design["pins"]
    sides = {}
    for name, pin in pins.items():
        if pin["x"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        on = [side for side, hit in (("west", abs(pin["x"] - x0) < 2), ("east", abs(pin["x"] - x1) < 2),
                                     ("south", abs(pin["y"] - y0) < 2), ("north", abs(pin["y"] - y1) < 2)) if hit]
        sides[name] = on[0] if on else None
        expected = pin_side(name)
        if expected and sides[name] != expected:
            failures.append(f"pin {name} is on the {sides[name]} edge, {expected} expected")
        if pin["layer"] not in SIGNAL_LAYERS:
            failures.append(f"pin {name} is on {pin['layer']}, outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")

    def channel_order(bus, width, axis):
        spans = []
        for channel in range(18):
            places = [pins[f"{bus}[{channel * width + b}]"][axis] for b in range(width)
                      if f"{bus}[{channel * width + b}]" in pins]
            if len(places) != width:
                failures.append(f"{bus} channel {channel} has {len(places)} of {width} pins")
                return
            spans.append((min(places), max(places)))
        for channel in range(17):
            if spans[channel][1] >= spans[channel + 1][0]:
                failures.append(f"{bus} channel {channel} does not precede channel {channel + 1}")

    channel_order("adc_data", 12, "x")
    channel_order("trig_data", 14, "y")
    centre = (x0 + x1) / 2
    for name in ("clk", "adc_strobe"):
        if name in pins and abs(pins[name]["x"] - centre) > 0.02 * die_width:
            failures.append(f"pin {name} at x = {pins[name]['x']:.1f} is not at the centre of the south edge")
    if 2 in srams and 4 in srams:
        for name, pin in pins.items():
            if name.startswith("ahb_") and not srams[2]["x1"] <= pin["x"] <= srams[4]["x"]:
                failures.append(f"pin {name} is outside the gap between SRAM columns 1 and 2")

    # Routing layers
    for key, expected in (("MIN_ROUTING_LAYER", SIGNAL_LAYERS[0]), ("MAX_ROUTING_LAYER", SIGNAL_LAYERS[-1])):
        if settings.get(key) != expected:
            failures.append(f"{key} is {settings.get(key)}, {expected} expected")
    stray = sorted(design["wire_layers"] - set(SIGNAL_LAYERS) - {"Metal1"})
    if stray:
        failures.append(f"signal wires on {', '.join(stray)}")

    failures += check_top_metal(design["top_metal"])
    failures += check_scan(design, masters)
    return failures, utilization


def check_top_metal(lines):
    """TopMetal2 lines over 5 um wide keep 5 um to any line beside them for over 50 um."""
    failures = []
    boxes = []
    for net, width, x1, y1, x2, y2 in lines:
        half = width / 2
        boxes.append((net, width, min(x1, x2) - (half if y1 != y2 else 0), min(y1, y2) - (half if x1 != x2 else 0),
                      max(x1, x2) + (half if y1 != y2 else 0), max(y1, y2) + (half if x1 != x2 else 0)))
    for i, (net_a, width_a, *a) in enumerate(boxes):
        for net_b, width_b, *b in boxes[i + 1:]:
            if max(width_a, width_b) <= WIDE_TOP_METAL:
                continue
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            if gap_x < 0 and gap_y < 0:
                if net_a != net_b:
                    failures.append(f"TopMetal2 lines of {net_a} and {net_b} overlap")
                continue
            run = -gap_x if gap_y >= 0 else -gap_y
            gap = gap_y if gap_y >= 0 else gap_x
            if gap < WIDE_SPACING and run > WIDE_RUN:
                failures.append(f"TopMetal2 lines of {net_a} and {net_b} stand {gap:.2f} um apart over {run:.1f} um")
    return failures


def check_scan(design, masters):
    """Trace each chain from scan_in through buffers and flops to scan_out."""
    failures = []
    components = design["components"]
    driven = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst == "PIN" or masters.get(components.get(inst, {}).get("master"), {}).get("pins", {}).get(pin) == "INPUT":
                driven.setdefault(net, []).append((inst, pin))
    outputs = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst != "PIN" and masters.get(components.get(inst, {}).get("master"), {}).get("pins", {}).get(pin) == "OUTPUT":
                outputs[(inst, pin)] = net

    def next_stage(net):
        """Scan inputs and scan_out ports reached from a net through buffers."""
        found, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in driven.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif pin == "SCD":
                    found.append((inst, pin))
                elif re.match(r"sg13g2_(buf|dlygate)", components[inst]["master"]) and pin == "A":
                    pending.append(outputs.get((inst, "X")))
        return found

    flops = {name for name, c in components.items() if SCAN_CELL.match(c["master"])}
    plain = sorted(name for name, c in components.items() if re.match(r"sg13g2_(dfr|sdf|dl[lh])", c["master"])
                   and not SCAN_CELL.match(c["master"]))
    if plain:
        failures.append(f"{len(plain)} flops are not scan flops, {plain[0]} first")
    stitched = set()
    ends = 0
    for chain in range(CHAINS):
        net = next((n for n, t in design["nets"].items() if ("PIN", f"scan_in[{chain}]") in t), None)
        order = []
        while net is not None:
            stages = next_stage(net)
            if len(stages) != 1:
                failures.append(f"chain {chain} forks or stops after {len(order)} flops")
                break
            inst, pin = stages[0]
            if inst == "PIN":
                if pin != f"scan_out[{chain}]":
                    failures.append(f"chain {chain} ends at {pin}")
                ends += 1
                break
            if inst in stitched or inst in order:
                failures.append(f"chain {chain} meets {inst} a second time")
                break
            order.append(inst)
            net = outputs.get((inst, "Q"))
        stitched.update(order)
        if order and "first_stage" in order[-1]:
            failures.append(f"chain {chain} ends on the synchronizer stage {order[-1]}")
    if ends != CHAINS:
        failures.append(f"{ends} scan chains stitched, {CHAINS} expected")
    if flops - stitched:
        failures.append(f"{len(flops - stitched)} scan flops are on no chain")
    if stitched - flops:
        failures.append(f"{len(stitched - flops)} cells on the chains are not scan flops")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, help="flow settings, one 'NAME: value' a line")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    settings = read_settings(args.settings)
    missing = [key for key in ("DIE_AREA", "CORE_AREA", "MACRO_PLACE_HALO") if not settings.get(key)]
    if missing:
        print(f"FAIL settings lack {', '.join(missing)}")
        return 1
    design = read_def(args.def_path)
    failures, utilization = check(design, masters, settings)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"utilization {utilization:.1f}%, {len(design['components'])} cells, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
