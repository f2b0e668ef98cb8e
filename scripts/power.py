#!/usr/bin/env python3
"""Standard-cell power of the routed design in the full-load, partial-load and idle bench runs."""

import argparse
import math
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from netlist import Netlist, read_liberty
from scan_shift import MODELS

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "ppr_tb.sv"
CASES = ROOT / "tests" / "cases"
SDC = ROOT / "flow" / "ppr_func.sdc"
POWER_TCL = Path(__file__).with_name("power.tcl")
SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"

RUNS = {"full": "workload", "partial": "partial", "idle": "idle"}
LIMITS = {"partial": 0.45, "idle": 0.15}
# The project's own goals for release 1.1, tighter than the specification's limits: full load
# below release 1.0's 38.09 mW, and the shares of full load
GOALS = {"full": 38.09, "partial": 0.44, "idle": 0.14}
MINIMUM_ANNOTATED = 0.95
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C"}
JUDGED_CORNER = "slow"
SEED = 1
SCOPE = ["power_bench", "bench", "dut"]
RENAMED = "renamed_"
PLACEMENT = "placement"
PORT_BIT = "port_bit_"

# Verilator ignores the scope of $dumpvars and never stops at $dumpoff, so the dump starts at
# the window's start and the file is cut at its end afterwards
WRAPPER = """`timescale 1ns/1ps
module power_bench;
  ppr_tb bench ();

  realtime from_ns;
  string file;
  initial
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_vcd=%s", file)) begin
      $dumpfile(file);
      #(from_ns);
      $dumpvars(1, bench.dut);
    end
endmodule
"""

# Only the nets of the netlist are traced. Verilator 5.046 stops with an internal error in
# V3Localize when it traces the gated clock nets, unless the clock gate's latch is kept as a
# variable of its own.
TRACING = """`verilator_config
tracing_off -scope "power_bench.*"
tracing_on -scope "power_bench.bench.dut" -levels 1
public_flat_rd -module "sg13g2_slgcp_1" -var "enable"
"""

ANNOTATION_ROW = re.compile(r"^(\w+)\s+(\d+)\s*$")
POWER_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")
POWER_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
TIME_UNITS_PS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}


class PowerError(Exception):
    pass


def run(command, log, **options):
    name = Path(str(command[0])).name
    with open(log, "w") as output:
        try:
            result = subprocess.run([str(part) for part in command], stdout=output, stderr=subprocess.STDOUT,
                                    **options)
        except subprocess.TimeoutExpired:
            raise PowerError(f"{name} ran out of time, see {log}")
    if result.returncode != 0:
        raise PowerError(f"{name} stopped with exit code {result.returncode}, see {log}")


# Bench output

def bench_window(text):
    """Power window of a passing bench run, in ns."""
    if "BENCH FAIL" in text or "BENCH PASS" not in text:
        raise PowerError("the bench did not pass")
    figures = dict(re.findall(r"^FIGURE (power_from_ns|power_to_ns) (\S+)\s*$", text, re.M))
    missing = {"power_from_ns", "power_to_ns"} - set(figures)
    if missing:
        raise PowerError(f"the bench printed no {' or '.join(sorted(missing))}")
    try:
        start, end = float(figures["power_from_ns"]), float(figures["power_to_ns"])
    except ValueError:
        raise PowerError(f"unreadable window {figures['power_from_ns']} to {figures['power_to_ns']} ns")
    if not 0 < start < end:
        raise PowerError(f"empty power window from {start} to {end} ns")
    return start, end


def unheld_ports(bench_text, ports):
    """Netlist ports that the bench's design instance leaves unconnected."""
    instance = re.search(r"^\s*ppr\s+dut\s*\((.*?)\);", bench_text, re.S | re.M)
    if instance is None:
        raise PowerError("no instance dut of ppr in the bench")
    connected = set(re.findall(r"\.(\w+)\s*\(", instance.group(1)))
    return sorted(set(ports) - connected)


# Simulation netlist

def simulation_netlist(text, buses):
    """Netlist text in which every escaped name is plain and every bit of a bus port has a
    scalar wire, with the original net of each new name. Verilator counts the dots of an
    escaped name as levels of hierarchy, so it would trace none of those nets, and read_vcd
    needs a scalar for each pin."""
    if re.search(rf"\b({RENAMED}|{PORT_BIT})\d", text):
        raise PowerError(f"the netlist already uses names beginning {RENAMED} or {PORT_BIT}")
    originals = {}
    renamed = {}

    def rename(match):
        name = match.group(1)
        if name not in renamed:
            renamed[name] = f"{RENAMED}{len(renamed)}"
            originals[renamed[name]] = name
        return renamed[name] + " "

    text = re.sub(r"\\(\S+)\s", rename, text)
    bits = [f"{port}[{bit}]" for port, (_, msb, lsb) in buses.items() if msb is not None
            for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
    wires = []
    for index, bit in enumerate(bits):
        originals[f"{PORT_BIT}{index}"] = bit
        wires += [f" wire {PORT_BIT}{index};", f" assign {PORT_BIT}{index} = {bit};"]
    end = text.rindex("endmodule")
    return text[:end] + "\n".join(wires) + "\n" + text[end:], originals


# Activity file

def read_header(handle):
    lines = []
    for line in handle:
        lines.append(line)
        if "$enddefinitions" in line:
            return lines
    raise PowerError("the dump has no $enddefinitions")


def timescale(header):
    """Declaration of the dump's time unit, and the unit in ps."""
    match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", " ".join(header))
    if match is None:
        raise PowerError("the dump gives no timescale")
    return match.group(0), int(match.group(1)) * TIME_UNITS_PS[match.group(2)]


def design_variables(header, originals, ports):
    """Codes of the design's scalar nets by original name, and the declarations of its ports
    as they stand."""
    codes, declarations, path = {}, [], []
    for line in header:
        words = line.split()
        if words[:1] == ["$scope"]:
            path.append(words[2])
        elif words[:1] == ["$upscope"]:
            path.pop()
        elif words[:1] == ["$var"] and path == SCOPE:
            if words[2] == "1" and len(words) == 6:
                codes[originals.get(words[4], words[4])] = words[3]
            if words[4] in ports:
                declarations.append(line.strip())
    return codes, declarations


def pin_scopes(netlist, codes):
    """Header lines with one scope for each instance and one variable for each pin, on the
    code of the pin's net, since read_vcd takes activity from pins only."""
    lines = []
    for name, (_, pins) in netlist.instances.items():
        variables = []
        for pin, nets in pins.items():
            bits = [pin] if len(nets) == 1 else [f"{pin}[{len(nets) - 1 - index}]" for index in range(len(nets))]
            variables += [f"$var wire 1 {codes[net]} {bit} $end" for bit, net in zip(bits, nets) if net in codes]
        if variables:
            lines += [f"$scope module {name} $end", *variables, "$upscope $end"]
    return lines


def write_window(dump, output, netlist, originals, start_ns, end_ns):
    """Activity of the window in a dump that starts at the window, with pin variables."""
    with open(dump) as source, open(output, "w") as target:
        header = read_header(source)
        declaration, unit = timescale(header)
        codes, ports = design_variables(header, originals, netlist.buses)
        if not codes:
            raise PowerError(f"{dump} holds no net of the design")
        target.write("\n".join([
            declaration,
            *[f"$scope module {scope} $end" for scope in SCOPE],
            *ports, *pin_scopes(netlist, codes),
            *["$upscope $end"] * len(SCOPE),
            "$enddefinitions $end", ""]))

        start, end = round(start_ns * 1000 / unit), round(end_ns * 1000 / unit)
        first = last = None
        for line in source:
            if line.startswith("#"):
                moment = int(line[1:])
                if first is None:
                    first = moment
                    if abs(first - start) > 1:
                        raise PowerError(f"{dump} starts at {first}, the window at {start}")
                if moment > end:
                    break
                last = moment
            target.write(line)
        if last is None or moment < end:
            raise PowerError(f"{dump} ends before the window does")
        if last < end:
            target.write(f"#{end}\n")


# OpenROAD reports

def annotated_share(text):
    """Pins annotated from the dump, and all pins, from report_activity_annotation."""
    if "\nannotation\n" not in "\n" + text:
        raise PowerError("no activity annotation report")
    counts = {}
    for line in text.split("annotation\n", 1)[1].splitlines():
        match = ANNOTATION_ROW.match(line)
        if match is None:
            break
        counts[match.group(1)] = int(match.group(2))
    if "vcd" not in counts:
        raise PowerError("the annotation report gives no count of pins from the dump")
    return counts["vcd"], sum(counts.values())


def power_groups(text, corner):
    """Power of each group in W, from one corner's report_power."""
    marker = f"power {corner}\n"
    if marker not in text:
        raise PowerError(f"no power report at the {corner} corner")
    groups = {}
    for line in text.split(marker, 1)[1].splitlines():
        if line.startswith("power "):
            break
        if match := POWER_ROW.match(line):
            try:
                groups[match.group(1)] = float(match.group(5))
            except ValueError:
                groups[match.group(1)] = math.nan
            if not math.isfinite(groups[match.group(1)]):
                raise PowerError(f"unreadable power report line: {line.strip()}")
    missing = [group for group in POWER_GROUPS if group not in groups]
    if missing:
        raise PowerError(f"the {corner} power report has no {', '.join(missing)} line")
    return groups


def standard_cell_power(text, corner):
    """Power of the standard cells in mW, from one corner's report_power: the total without the
    macro and pad groups."""
    groups = power_groups(text, corner)
    cells = groups["Total"] - groups["Macro"] - groups["Pad"]
    parts = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
    if cells <= 0 or abs(parts - cells) > 1e-4 * groups["Total"]:
        raise PowerError(f"the {corner} power report does not add up ({parts:.6e} W against {cells:.6e} W)")
    return 1000.0 * cells


def clock_network_power(text, corner):
    """Power of the clock network's cells (buffers, delay cells and clock gates) in mW."""
    return 1000.0 * power_groups(text, corner)["Clock"]


# Targets

def judge(power):
    """Ratio of each reduced load to full load at the judged corner, with its limit and verdict."""
    missing = [case for case in RUNS if case not in power]
    if missing:
        raise PowerError(f"no {JUDGED_CORNER} corner power for {', '.join(missing)}")
    full = power["full"]
    if not full > 0:
        raise PowerError(f"full-load power is {full} mW")
    return {case: (power[case] / full, limit, power[case] / full <= limit) for case, limit in LIMITS.items()}


def goal_misses(power, ratios):
    """The release goals that the slow-corner figures miss."""
    misses = []
    if not power["full"] < GOALS["full"]:
        misses.append(f"full load is {power['full']:.2f} mW, goal below {GOALS['full']:.2f} mW")
    misses += [f"{case} load is {100 * share:.1f}% of full load, goal at most {100 * GOALS[case]:.1f}%"
               for case, (share, _, _) in ratios.items() if share > GOALS[case]]
    return misses


def faults(annotated, ratios):
    found = [f"{case} dump annotates {100 * share:.2f}% of pins, at least {100 * MINIMUM_ANNOTATED:.0f}% required"
             for case, share in annotated.items() if share < MINIMUM_ANNOTATED]
    found += [f"{case} load is {100 * share:.1f}% of full load, at most {100 * limit:.0f}% allowed"
              for case, (share, limit, passed) in ratios.items() if not passed]
    return found


def table(power, annotated, ratios, corners):
    lines = [f"{'case':<8} {'run':<9} {'annotated':>9}" + "".join(f" {corner + ' mW':>9}" for corner in corners)
             + f" {'of full':>8} {'limit':>6}  result"]
    for case, bench_run in RUNS.items():
        share, limit, passed = ratios.get(case, (None, None, None))
        verdict = f" {100 * share:7.1f}% {100 * limit:5.0f}%  {'PASS' if passed else 'FAIL'}" if limit else ""
        lines.append(f"{case:<8} {bench_run:<9} {100 * annotated[case]:8.2f}%"
                     + "".join(f" {power[corner][case]:9.3f}" for corner in corners) + verdict)
    return "\n".join(lines)


# Steps

def check_inputs(args, libraries):
    files = [args.odb, args.netlist, *[spef for spef in args.spef.values() if spef != PLACEMENT], SDC, args.bench, POWER_TCL, args.platform / "lef/sg13g2_tech.lef",
             args.platform / "lef/sg13g2_stdcell.lef", args.sram_views / f"lef/{SRAM}.lef"]
    files += [args.cases / f"{bench_run}.{kind}.hex" for bench_run in RUNS.values() for kind in ("stim", "exp")]
    files += [library for corner in libraries.values() for library in corner]
    missing = [str(path) for path in files if not Path(path).is_file()]
    if missing:
        raise PowerError(f"missing {', '.join(missing)}")


def build_simulation(netlist_path, netlist, libraries, folder, bench):
    folder.mkdir(parents=True, exist_ok=True)
    unheld = unheld_ports(bench.read_text(), netlist.buses)
    if unheld:
        raise PowerError(f"the bench leaves netlist ports unconnected: {', '.join(unheld)}")
    text, originals = simulation_netlist(Path(netlist_path).read_text(), netlist.buses)
    (folder / "netlist.v").write_text(text)
    (folder / "models.v").write_text(MODELS)
    (folder / "power_bench.sv").write_text(WRAPPER)
    (folder / "tracing.vlt").write_text(TRACING)

    modelled = [line.split()[1] for line in MODELS.splitlines() if line.startswith("module")]
    reads = " ".join(f"read_liberty -ignore_miss_func {Path(path).resolve()};" for path in libraries)
    run(["yosys", "-q", "-p", f"{reads} delete {' '.join(modelled)}; write_verilog -noattr cells.v"],
        folder / "yosys.log", cwd=folder, env={**os.environ, "TMPDIR": "/tmp"})
    run(["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-j", "4", "--top-module", "power_bench",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-ZERODLY", "--x-initial", "unique",
         "-Mdir", "obj", "tracing.vlt", "power_bench.sv", bench, "netlist.v", "cells.v", "models.v"],
        folder / "verilator.log", cwd=folder)
    return folder / "obj" / "Vpower_bench", originals


def passing_run(command, log, bench_run):
    """Window of a bench run that has to pass."""
    run(command, log, cwd=ROOT, timeout=3600)
    try:
        return bench_window(log.read_text())
    except PowerError as error:
        raise PowerError(f"{bench_run} run: {error}, see {log}")


def simulate(program, bench_run, folder, netlist, originals):
    """Run the bench twice, first for its window and then to dump that window, and return the
    window and the activity file."""
    folder.mkdir(parents=True, exist_ok=True)

    # The netlist's flops start random, which the bench allows because it judges nothing
    # before the reset has acted
    command = [program, f"+test={bench_run}", "+verilator+rand+reset+2", f"+verilator+seed+{SEED}"]
    window = passing_run(command, folder / "window.log", bench_run)

    dump = folder / "simulation.vcd"
    dump.unlink(missing_ok=True)
    dumped = passing_run(command + [f"+power_from_ns={window[0]}", f"+power_vcd={dump}"], folder / "dump.log",
                         bench_run)
    if dumped != window:
        raise PowerError(f"{bench_run} run: the dumping run gave the window {dumped}, the first run {window}")

    activity = folder / f"{bench_run}.vcd"
    write_window(dump, activity, netlist, originals, *window)
    dump.unlink()
    return window, activity


def analyse(args, case, activity, libraries, folder):
    environment = {**os.environ, "PLATFORM_DIR": str(args.platform), "ODB": str(args.odb),
                   "SRAM_LEF": str(args.sram_views / f"lef/{SRAM}.lef"), "SDC": str(SDC), "VCD": str(activity),
                   "VCD_SCOPE": "/".join(SCOPE), "CORNERS": " ".join(libraries)}
    environment.update({f"LIBERTY_{corner}": " ".join(map(str, files)) for corner, files in libraries.items()})
    environment.update({f"SPEF_{corner}": str(args.spef[corner]) for corner in libraries})
    log = folder / "openroad.log"
    run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", POWER_TCL], log, env=environment,
        timeout=3600)
    text = log.read_text()
    try:
        annotated, pins = annotated_share(text)
        power = {corner: standard_cell_power(text, corner) for corner in libraries}
        clock = {corner: clock_network_power(text, corner) for corner in libraries}
    except PowerError as error:
        raise PowerError(f"{case} case: {error}, see {log}")
    return annotated / pins, power, clock


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", type=Path, required=True, help="routed database")
    parser.add_argument("--netlist", type=Path, required=True, help="netlist of the routed database")
    parser.add_argument("--spef", action="append", required=True,
                        help="parasitics of the routed database, as CORNER=FILE for each corner or one FILE for all; "
                             "'placement' estimates them from the placement")
    parser.add_argument("--work", type=Path, required=True, help="folder for simulations, activity and reports")
    parser.add_argument("--corner", action="append", choices=sorted(CORNERS),
                        help="corner to report, given once for each (default: slow and typ)")
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    pdk_root = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--platform", type=Path, default=flow_home / "platforms/ihp-sg13g2")
    parser.add_argument("--sram-views", type=Path, default=pdk_root / "ihp-sg13g2/libs.ref/sg13g2_sram")
    parser.add_argument("--bench", type=Path, default=BENCH, help="testbench, run from the project's root")
    parser.add_argument("--cases", type=Path, default=CASES, help="folder of the bench's cases")
    args = parser.parse_args()
    for name in ("odb", "netlist", "work", "platform", "sram_views", "bench", "cases"):
        setattr(args, name, getattr(args, name).resolve())

    started = time.monotonic()
    corners = list(dict.fromkeys(args.corner or ["slow", "typ"]))
    given = dict(item.split("=", 1) if "=" in item else ("", item) for item in args.spef)
    # "placement" stands for parasitics estimated from the placement, for a quick figure before
    # routing
    args.spef = {corner: given.get(corner, given.get("", "")) for corner in corners}
    args.spef = {corner: spef if spef == PLACEMENT else Path(spef).resolve() for corner, spef in args.spef.items()}
    missing = [corner for corner in corners if corner not in given and "" not in given]
    if missing:
        sys.exit(f"FAIL no parasitics given for the {', '.join(missing)} corner")
    try:
        if JUDGED_CORNER not in corners:
            raise PowerError(f"the ratios are judged at the {JUDGED_CORNER} corner, which was not asked for")
        libraries = {corner: [args.platform / f"lib/sg13g2_stdcell_{CORNERS[corner]}.lib",
                              args.sram_views / f"lib/{SRAM}_{CORNERS[corner]}.lib"] for corner in corners}
        check_inputs(args, libraries)

        # Gate-level activity
        netlist = Netlist(args.netlist, read_liberty(libraries[JUDGED_CORNER]))
        program, originals = build_simulation(args.netlist, netlist, libraries[JUDGED_CORNER][:1],
                                              args.work / "simulation", args.bench)
        activities = {}
        for case, bench_run in RUNS.items():
            window, activities[case] = simulate(program, bench_run, args.work / case, netlist, originals)
            print(f"{case}: {bench_run} run passed, window {window[0]:.1f} to {window[1]:.1f} ns")

        # Power on the routed database
        with ThreadPoolExecutor(max_workers=len(RUNS)) as pool:
            jobs = {case: pool.submit(analyse, args, case, activities[case], libraries, args.work / case)
                    for case in RUNS}
            results = {case: job.result() for case, job in jobs.items()}
        annotated = {case: share for case, (share, _, _) in results.items()}
        power = {corner: {case: figures[corner] for case, (_, figures, _) in results.items()} for corner in corners}
        clock = {corner: {case: figures[corner] for case, (_, _, figures) in results.items()} for corner in corners}

        ratios = judge(power[JUDGED_CORNER])
        summary = table(power, annotated, ratios, corners)
        summary += "\n" + "\n".join(f"clock network, {case}: " + ", ".join(
            f"{clock[corner][case]:.3f} mW {corner}" for corner in corners) for case in RUNS)
    except PowerError as error:
        sys.exit(f"FAIL {error}")

    print(summary)
    (args.work / "summary.txt").write_text(summary + "\n")
    print(f"standard cells only, SRAM macros left out; ratios judged at the {JUDGED_CORNER} corner; "
          f"{time.monotonic() - started:.0f} s")
    misses = faults(annotated, ratios)
    goals = goal_misses(power[JUDGED_CORNER], ratios)
    if misses or goals:
        print("\n".join(f"FAIL {fault}" for fault in misses + goals))
        sys.exit(1)
    print("PASS partial and idle power within the specification's shares of full load")
    print(f"PASS release goals: full load below {GOALS['full']:.2f} mW, partial at most "
          f"{100 * GOALS['partial']:.1f}% and idle at most {100 * GOALS['idle']:.1f}% of it")


if __name__ == "__main__":
    main()
