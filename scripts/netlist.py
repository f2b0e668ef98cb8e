"""Flat gate-level netlists as OpenROAD writes them, read with their cells' Liberty views."""

import re
import subprocess
from pathlib import Path

GROUP = re.compile(r'(\w+)\s*\(\s*"?([^)"]*?)"?\s*\)\s*\{')
BRACE = re.compile(r"[{}]")
COMMENT = re.compile(r"/\*.*?\*/", re.S)
INSTANCE = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)\s*$", re.S)


def group_body(text, start):
    depth = 1
    for brace in BRACE.finditer(text, start):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return text[start:brace.start()], brace.end()
    raise ValueError("unbalanced Liberty group")


def groups(text):
    """Kind, name and body of each group at the top level of a Liberty body."""
    position = 0
    while match := GROUP.search(text, position):
        body, position = group_body(text, match.end())
        yield match.group(1), match.group(2), body


def attributes(body):
    """Simple attributes of a group, outside its nested groups."""
    top, position = [], 0
    while match := GROUP.search(body, position):
        top.append(body[position:match.start()])
        position = group_body(body, match.end())[1]
    top.append(body[position:])
    return dict(re.findall(r'\b(\w+)\s*:\s*"?([^";]*?)"?\s*;', "".join(top)))


def read_liberty(paths):
    """Cells by name, with pin directions, output functions, the clock pin of a flip-flop and
    the clock input of an integrated clock gate."""
    cells = {}
    for path in paths:
        text = COMMENT.sub("", Path(path).read_text())
        for _, _, library in groups(text):
            for kind, name, body in groups(library):
                if kind != "cell":
                    continue
                cell = {"directions": {}, "functions": {}, "clock": None, "gate_clock": None}
                for member, member_name, member_body in groups(body):
                    values = attributes(member_body)
                    if member in ("pin", "bus"):
                        cell["directions"][member_name] = values.get("direction")
                        cell["functions"][member_name] = values.get("function")
                        if values.get("clock_gate_clock_pin") == "true":
                            cell["gate_clock"] = member_name
                    elif member == "ff":
                        cell["clock"] = values.get("clocked_on")
                cells[name] = cell
    return cells


def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [name for part in expression[1:-1].split(",") for name in net_names(part)]
    return [expression.lstrip("\\").strip()] if expression else []


class Netlist:
    """Instances, ports and the driver and loads of every net of a flat module."""

    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.buses = {}
        self.ports = {}
        self.drivers = {}
        self.loads = {}
        aliases = {}
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        self.name = re.search(r"\bmodule\s+([\w$]+)", text).group(1)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            if declaration := DECLARATION.match(statement):
                kind, msb, lsb, name = declaration.groups()
                if kind != "wire":
                    self.buses[name] = (kind, None if msb is None else int(msb), None if lsb is None else int(lsb))
                    bits = [name] if msb is None else [f"{name}[{bit}]" for bit in range(int(lsb), int(msb) + 1)]
                    self.ports.update((bit, kind) for bit in bits)
            elif statement.strip().startswith("assign"):
                target, source = statement.strip()[len("assign"):].split("=")
                aliases[net_names(target)[0]] = net_names(source)[0]
            elif instance := INSTANCE.match(statement):
                master, name, connections = instance.groups()
                pins = {pin: net_names(nets) for pin, nets in CONNECTION.findall(connections)}
                self.instances[name.lstrip("\\").strip()] = (master, pins)

        unknown = {master for master, _ in self.instances.values()} - set(cells)
        if unknown:
            raise SystemExit(f"FAIL no Liberty view of {', '.join(sorted(unknown))}")

        def resolve(net):
            while net in aliases:
                net = aliases[net]
            return net

        self.port_nets = {port: resolve(port) for port in self.ports}
        for port, direction in self.ports.items():
            end = ("port", port)
            if direction == "input":
                self.drivers[self.port_nets[port]] = end
            else:
                self.loads.setdefault(self.port_nets[port], []).append(end)
        for name, (master, pins) in self.instances.items():
            directions = cells[master]["directions"] if master in cells else {}
            for pin, nets in pins.items():
                pins[pin] = [resolve(net) for net in nets]
                for net in pins[pin]:
                    if directions.get(pin) == "output":
                        self.drivers[net] = (name, pin)
                    elif directions.get(pin) == "input":
                        self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.cells.get(self.instances[name][0], {})

    def net(self, name, pin):
        nets = self.instances[name][1].get(pin)
        return nets[0] if nets else None

    def is_flop(self, name):
        return self.master(name).get("clock") is not None

    def passes(self, name):
        """Input and output pin of a buffer or inverter, or None for any other cell."""
        cell = self.master(name)
        inputs = [pin for pin, direction in cell.get("directions", {}).items() if direction == "input"]
        outputs = [pin for pin, direction in cell.get("directions", {}).items() if direction == "output"]
        if len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"[\s()]", "", cell["functions"][outputs[0]] or "")
            if function in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'"):
                return inputs[0], outputs[0]
        return None

    def clock_source(self, name):
        """Root of a flip-flop's clock and the clock gates on the way, back through the
        tree's buffers and inverters. The root is a port name, or the instance at which the
        walk stopped."""
        net = self.net(name, self.master(name)["clock"])
        gates = []
        while True:
            driver = self.drivers.get(net)
            if driver is None:
                return f"undriven net {net}", gates
            source, pin = driver
            if source == "port":
                return pin, gates
            cell = self.master(source)
            if cell.get("gate_clock"):
                gates.append(source)
                net = self.net(source, cell["gate_clock"])
            elif self.passes(source):
                net = self.net(source, self.passes(source)[0])
            else:
                return source, gates


def write_netlist(design, folder):
    """Netlist of a database written by OpenROAD into the folder, or a netlist as given."""
    if Path(design).suffix != ".odb":
        return Path(design)
    netlist = Path(folder) / "netlist.v"
    script = Path(folder) / "write_netlist.tcl"
    script.write_text(f"read_db {Path(design).resolve()}\nwrite_verilog {netlist.resolve()}\n")
    log = Path(folder) / "write_netlist.log"
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not netlist.exists():
        raise SystemExit(f"FAIL openroad wrote no netlist, see {log}")
    return netlist
