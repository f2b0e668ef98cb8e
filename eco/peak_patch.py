#!/usr/bin/env python3
"""Finds the netlist change that makes each lane's peak threshold inclusive.

The frozen netlist computes is_peak = armed && c > p && c >= y && c > t, where c, p and t are
the slot-selected candidate, preceding and threshold words. Release 1.2 wants c >= t, which is
the old function without its term c != t. We take the fan-in cone of each lane's peak flag
register, simulate it bit-parallel from the registers that bound it, and look for a net whose
value, held at a constant, turns the register's input into the new function. The gate that
reads that net then reduces to a wire, so its loads move to its other input, and whatever no
longer drives anything is removed. Every step is checked again by simulation, with patterns
that put the candidate exactly at the threshold, and the plan fails rather than guess.
"""

import argparse
import collections
import json
import random
import re
import sys

LANES = 6
SLOTS = 3
BITS = 14
PATTERNS = 8192
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


# Netlist and Liberty

def read_netlist(path):
    text = open(path).read()
    cells = {}
    instance = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for match in instance.finditer(text):
        master, name, body = match.groups()
        cells[name] = (master, {pin: net.strip() for pin, net in connection.findall(body)})
    if not cells:
        raise SystemExit(f"{path}: no cells read")
    return cells


def read_functions(path):
    functions = {}
    cell = pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if match and cell:
            functions[cell][pin] = python_expression(match.group(1))
    return functions


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\)\s+\(", ")&(", text)
    return re.sub(r"(\w)\s+(?=[\w(~])", r"\1&", text)


def is_output(master, pin):
    return pin in OUTPUT_PINS or master.startswith("RM_") and pin.startswith("A_DOUT")


def is_register(master):
    return master.startswith("RM_") or "df" in master or "dl" in master or "lgcp" in master


class Netlist:
    def __init__(self, cells, functions):
        self.cells = cells
        self.functions = functions
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def cone(self, root):
        """Combinational cells behind a net, and the register outputs that bound them."""
        cells, leaves, stack = set(), {}, [root]
        while stack:
            net = stack.pop()
            if net not in self.driver:
                raise SystemExit(f"{net} has no driver inside the block")
            name, _ = self.driver[net]
            master, pins = self.cells[name]
            if is_register(master):
                leaves[net] = name
                continue
            if name in cells:
                continue
            cells.add(name)
            stack.extend(net for pin, net in pins.items() if not is_output(master, pin))
        return cells, leaves


class Simulation:
    """Bit-parallel values of the nets of a cone, with some nets forced."""

    def __init__(self, netlist, leaves, mask, rewired=None, forced=None, removed=()):
        self.netlist = netlist
        self.removed = set(removed)
        self.mask = mask
        self.values = dict(leaves)
        self.rewired = rewired or {}
        self.values.update(forced or {})

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return self.mask
        name, pin = self.netlist.driver[net]
        if name in self.removed:
            raise SystemExit(f"{net} is read, but its driver {name} is removed")
        master, pins = self.netlist.cells[name]
        expression = self.netlist.functions[master][pin]
        inputs = {p: self.value(self.rewired.get((name, p), n)) for p, n in pins.items()
                  if not is_output(master, p)}
        result = eval(expression, {}, inputs) & self.mask
        self.values[net] = result
        return result


# Patterns

def lane_variables(leaves, lane):
    """Register outputs of the cone by the peak finder's words and controls."""
    prefix = re.escape(f"\\lanes[{lane}].lane.")
    patterns = [
        (r"peak\.channel\[(\d)\]\.(candidate|preceding)\[(\d+)\]", lambda m: (m[2], int(m[1]), int(m[3]))),
        (r"lane_config\.slot\[(\d)\]\.threshold_word\[(\d+)\]", lambda m: ("threshold", int(m[1]), int(m[2]))),
        (r"fir_history_code\[(\d)\]", lambda m: ("history_code", int(m[1]))),
        (r"fir_code\[(\d)\]", lambda m: ("code", int(m[1]))),
        (r"fir\.fir_y\[(\d+)\]", lambda m: ("y", int(m[1]))),
        (r"fir_armed", lambda m: ("armed",)),
    ]
    variables = {}
    for net, register in leaves.items():
        for pattern, key in patterns:
            match = re.match(prefix + pattern + r"\$", register)
            if match:
                variables[key(match)] = net
                break
        else:
            raise SystemExit(f"lane {lane}: the cone reads {register}, which is not a peak finder input")
    return variables


def draw_patterns(variables, count, seed):
    """Register values, half of them with the candidate at, just below or just above the threshold."""
    generator = random.Random(seed)
    words = {}
    rows = []
    for index in range(count):
        row = {key: generator.getrandbits(1) for key in variables}
        if index % 2:
            value = generator.choice([0, 16383, generator.getrandbits(BITS)])
            offset = generator.choice([0, 0, 0, -1, 1])
            threshold = min(max(value + offset, 0), 16383)
            for slot in range(SLOTS):
                for bit in range(BITS):
                    row[("candidate", slot, bit)] = value >> bit & 1
                    row[("threshold", slot, bit)] = threshold >> bit & 1
            if generator.random() < 0.5:
                row[("armed",)] = 1
        rows.append(row)
    for key in variables:
        words[key] = sum(row[key] << index for index, row in enumerate(rows))
    return rows, words


def selected(row, kind, code):
    value = 0
    for slot in range(SLOTS):
        if row[(code, slot)]:
            value |= sum(row.get((kind, slot, bit), 0) << bit for bit in range(BITS))
    return value


def reference(rows, inclusive):
    result = 0
    for index, row in enumerate(rows):
        candidate = selected(row, "candidate", "history_code")
        preceding = selected(row, "preceding", "history_code")
        threshold = selected(row, "threshold", "code")
        y = sum(row.get(("y", bit), 0) << bit for bit in range(BITS))
        passes = candidate >= threshold if inclusive else candidate > threshold
        if row[("armed",)] and candidate > preceding and candidate >= y and passes:
            result |= 1 << index
    return result


# Patch

def held_gate(netlist, name, pin, constant):
    """Truth tables of a single-output gate over its other inputs, and its output with one pin held."""
    master, pins = netlist.cells[name]
    outputs = [p for p in pins if is_output(master, p)]
    inputs = [p for p in pins if not is_output(master, p) and p != pin]
    if len(outputs) != 1:
        return None
    expression = netlist.functions[master][outputs[0]]
    width = 1 << len(inputs)
    mask = (1 << width) - 1
    table = {p: sum(((row >> k) & 1) << row for row in range(width)) for k, p in enumerate(inputs)}
    held = eval(expression, {}, dict(table, **{pin: mask if constant else 0})) & mask
    return expression, table, mask, held


def reduce_gate(netlist, name, pin, constant):
    """The input that a gate passes unchanged once one pin is held, or None."""
    gate = held_gate(netlist, name, pin, constant)
    if gate is None:
        return None
    _, table, _, held = gate
    return next((candidate for candidate in table if table[candidate] == held), None)


def tie_to_sibling(netlist, name, pin, constant):
    """Another input of the gate whose net, joined to the held pin, gives the held function."""
    gate = held_gate(netlist, name, pin, constant)
    if gate is None:
        return None
    expression, table, mask, held = gate
    return next((sibling for sibling in table
                 if eval(expression, {}, dict(table, **{pin: table[sibling]})) & mask == held), None)


def dead_cells(netlist, removed, disconnected, kept=()):
    """Cells whose outputs drive nothing once the removed cells and disconnected pins are gone."""
    removed = set(removed)
    kept = set(kept)
    disconnected = set(disconnected)
    changed = True
    while changed:
        changed = False
        nets = [net for name in removed for pin, net in netlist.cells[name][1].items()
                if not is_output(netlist.cells[name][0], pin)]
        nets += [netlist.cells[name][1][pin] for name, pin in disconnected]
        for net in nets:
            if net not in netlist.driver:
                continue
            driver, _ = netlist.driver[net]
            if driver in removed or net in kept or is_register(netlist.cells[driver][0]):
                continue
            master, pins = netlist.cells[driver]
            live = [load for pin, out in pins.items() if is_output(master, pin)
                    for load in netlist.loads[out]
                    if load[0] not in removed and load not in disconnected]
            if not live:
                removed.add(driver)
                changed = True
    return removed


def plan_lane(netlist, lane, seed):
    flag = f"\\lanes[{lane}].lane.peak.peak_flags[0]$_DFF_PN0_"
    if flag not in netlist.cells:
        raise SystemExit(f"register {flag} is missing")
    root = netlist.cells[flag][1]["D"]
    cone, leaves = netlist.cone(root)
    variables = lane_variables(leaves, lane)
    rows, words = draw_patterns(variables, PATTERNS, seed)
    mask = (1 << PATTERNS) - 1
    values = {net: words[key] for key, net in variables.items()}
    old, new = reference(rows, inclusive=False), reference(rows, inclusive=True)
    if old == new:
        raise SystemExit(f"lane {lane}: the patterns never tell the two rules apart")
    frozen = Simulation(netlist, values, mask)
    if frozen.value(root) != old:
        raise SystemExit(f"lane {lane}: the frozen cone does not compute the release 1.1 rule")

    # Nets that, held at a constant, give the new rule, nearest the register first
    depth = {root: 0}
    order = [root]
    for net in order:
        name, _ = netlist.driver[net]
        master, pins = netlist.cells[name]
        if name not in cone:
            continue
        for pin, source in pins.items():
            if not is_output(master, pin) and source not in depth and source not in leaves:
                depth[source] = depth[net] + 1
                order.append(source)
    for net in order:
        loads = [load for load in netlist.loads[net] if load[0] in cone]
        if len(loads) != len(netlist.loads[net]) or len(loads) != 1:
            continue
        for constant in (0, mask):
            if Simulation(netlist, values, mask, forced={net: constant}).value(root) != new:
                continue
            gate, pin = loads[0]
            master, pins = netlist.cells[gate]
            passed = reduce_gate(netlist, gate, pin, constant)
            if passed is not None:
                output = next(n for p, n in pins.items() if is_output(master, p))
                rewired = {load: pins[passed] for load in netlist.loads[output]}
                removed = dead_cells(netlist, {gate}, [], kept={pins[passed]})
                edit = f"{gate} ({master}) bypassed"
            else:
                sibling = tie_to_sibling(netlist, gate, pin, constant)
                if sibling is None:
                    continue
                rewired = {(gate, pin): pins[sibling]}
                removed = dead_cells(netlist, set(), [(gate, pin)])
                edit = f"{gate}/{pin} ({master}) joined to its pin {sibling}"
            if any(load[0] not in cone for load in rewired):
                continue
            if Simulation(netlist, values, mask, rewired=rewired, removed=removed).value(root) != new:
                continue
            return {
                "lane": lane,
                "register": flag,
                "held_net": net,
                "held_value": int(constant != 0),
                "edit": edit,
                "connect": [[load[0], load[1], source] for load, source in sorted(rewired.items())],
                "remove": sorted(removed),
                "removed_masters": sorted(netlist.cells[name][0] for name in removed),
                "cone_cells": len(cone),
                "patterns": PATTERNS,
                "patterns_at_threshold": sum(1 for row in rows
                                             if selected(row, "candidate", "history_code")
                                             == selected(row, "threshold", "code")),
            }
    raise SystemExit(f"lane {lane}: no net of the cone, held at a constant, gives the new rule")


def check_plan(netlist, plan, seed):
    """The patched cone computes the new rule on fresh patterns, and nothing outside it changes."""
    root = netlist.cells[plan["register"]][1]["D"]
    cone, leaves = netlist.cone(root)
    variables = lane_variables(leaves, plan["lane"])
    rows, words = draw_patterns(variables, PATTERNS, seed)
    mask = (1 << PATTERNS) - 1
    values = {net: words[key] for key, net in variables.items()}
    rewired = {(cell, pin): net for cell, pin, net in plan["connect"]}
    removed = set(plan["remove"])
    if Simulation(netlist, values, mask, rewired=rewired, removed=removed).value(root) != reference(rows, True):
        raise SystemExit(f"lane {plan['lane']}: the patched cone misses the new rule on fresh patterns")
    for name in removed:
        master, pins = netlist.cells[name]
        if name not in cone:
            raise SystemExit(f"lane {plan['lane']}: {name} would be removed outside the cone")
        for pin, net in pins.items():
            if not is_output(master, pin):
                continue
            for load in netlist.loads[net]:
                if load[0] not in removed and load not in rewired:
                    raise SystemExit(f"lane {plan['lane']}: {name} still drives {load[0]}")


def tcl_name(name):
    return "{" + name + "}" if name.startswith("\\") or "[" in name else name


def odb_name(name):
    """An escaped netlist name is kept in the database with its brackets escaped."""
    if not name.startswith("\\"):
        return name
    return name[1:].replace("[", "\\[").replace("]", "\\]")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="the frozen layout's netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--plan", required=True, help="JSON plan to write")
    parser.add_argument("--tcl", required=True, help="edits for the database, to write")
    parser.add_argument("--seed", type=int, default=1212)
    args = parser.parse_args(argv)

    netlist = Netlist(read_netlist(args.netlist), read_functions(args.liberty))
    plans = []
    for lane in range(LANES):
        plan = plan_lane(netlist, lane, args.seed + lane)
        check_plan(netlist, plan, args.seed + 100 + lane)
        plans.append(plan)
        print(f"lane {lane}: {plan['held_net']} held at {plan['held_value']}, "
              f"{plan['edit']}, "
              f"{len(plan['connect'])} pin connected again, {len(plan['remove'])} cells removed "
              f"({', '.join(plan['removed_masters'])})")

    with open(args.plan, "w") as handle:
        json.dump(plans, handle, indent=2)
        handle.write("\n")
    with open(args.tcl, "w") as handle:
        handle.write("# generated by eco/peak_patch.py from the frozen netlist; do not edit\n")
        for plan in plans:
            handle.write(f"\n# lane {plan['lane']}\n")
            for cell, pin, net in plan["connect"]:
                handle.write(f"eco_connect {tcl_name(odb_name(cell))} {pin} {tcl_name(odb_name(net))}\n")
            for cell in plan["remove"]:
                handle.write(f"eco_remove {tcl_name(odb_name(cell))}\n")
    print(f"{sum(len(p['remove']) for p in plans)} cells removed, "
          f"{sum(len(p['connect']) for p in plans)} pins connected again")


if __name__ == "__main__":
    sys.exit(main())
