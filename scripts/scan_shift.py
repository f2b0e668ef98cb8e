#!/usr/bin/env python3
"""Scan chains of a netlist, traced from scan_in to scan_out and flushed in a Verilator run."""

import argparse
import random
import subprocess
import sys
from collections import Counter
from pathlib import Path

from netlist import Netlist, read_liberty, write_netlist

CHAIN_CLOCKS = ["clk"] * 7 + ["ahb_hclk"]

# Both resets stay released, since test_mode takes the compute reset straight from rst_n
HELD_HIGH = ("scan_en", "test_mode", "rst_n", "ahb_hresetn")
PERIOD = 40
SCAN_DATA = "SCD"
SCAN_OUTPUT = "Q"

# The clock gate's latch is a statetable and the SRAM has no function in Liberty, so Yosys
# leaves both out. The SRAM's BIST port is tied off in the design and is not modelled.
MODELS = """module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  logic enable;
  always_latch
    if (!CLK)
      enable <= GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [8:0] A_ADDR, input [31:0] A_DIN,
  input A_DLY, output logic [31:0] A_DOUT, input [31:0] A_BM, input A_BIST_CLK, input A_BIST_EN,
  input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [8:0] A_BIST_ADDR,
  input [31:0] A_BIST_DIN, input [31:0] A_BIST_BM
);
  logic [31:0] memory [0:511];
  always @(posedge A_CLK)
    if (A_MEN) begin
      if (A_WEN)
        memory[A_ADDR] <= memory[A_ADDR] & ~A_BM | A_DIN & A_BM;
      if (A_REN)
        A_DOUT <= memory[A_ADDR];
    end
endmodule
"""

# Each scan_in bit changes a quarter period after a rising edge, and scan_out is recorded
# there too, so the record of edge n holds what the chain's last flop took at that edge.
BENCH = """module scan_bench;
{declarations}
  logic [{top_bit}:0] pattern [0:{cycles}];
  integer record;

  {design} dut (.*);

  always #{half} begin
{toggles}
  end

  initial begin
    $readmemh("pattern.hex", pattern);
    record = $fopen("scan_out.txt", "w");
    scan_in = pattern[0];
    for (int cycle = 1; cycle <= {cycles}; cycle++) begin
      @(posedge {clock});
      #{quarter};
      $fdisplay(record, "%b", scan_out);
      scan_in = pattern[cycle];
    end
    $fclose(record);
    $finish;
  end
endmodule
"""


def scan_ends(netlist, net):
    """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
    ends, nets = [], [net]
    while nets:
        for load, pin in netlist.loads.get(nets.pop(), []):
            through = netlist.passes(load) if load != "port" else None
            if load == "port":
                if pin.startswith("scan_out["):
                    ends.append(pin)
            elif pin == SCAN_DATA and netlist.is_flop(load):
                ends.append(load)
            elif through and through[0] == pin:
                nets.append(netlist.net(load, through[1]))
    return ends


def trace(netlist, chain):
    """Flops of a chain in shift order, and the fault that stopped the walk, if any."""
    flops = []
    net = netlist.port_nets.get(f"scan_in[{chain}]")
    if net is None:
        return flops, "has no scan_in port"
    while True:
        ends = scan_ends(netlist, net)
        if len(ends) != 1:
            place = flops[-1] if flops else "scan_in"
            return flops, f"is cut after {place}" if not ends else f"forks after {place} to {', '.join(ends)}"
        if ends[0] in netlist.ports:
            if ends[0] != f"scan_out[{chain}]":
                return flops, f"ends on {ends[0]}"
            return flops, None if flops else "holds no flop"
        if ends[0] in flops:
            return flops, f"loops back to {ends[0]}"
        flops.append(ends[0])
        net = netlist.net(ends[0], SCAN_OUTPUT)


def check_structure(netlist):
    chains, faults = {}, []
    for port in ("scan_in", "scan_out"):
        count = sum(1 for bit in netlist.ports if bit.startswith(f"{port}["))
        if count != len(CHAIN_CLOCKS):
            faults.append(f"{count} {port} ports, {len(CHAIN_CLOCKS)} expected")

    chained = set()
    for chain, clock in enumerate(CHAIN_CLOCKS):
        flops, fault = trace(netlist, chain)
        chained.update(flops)
        if fault:
            faults.append(f"chain {chain} {fault}")
            continue
        chains[chain] = flops
        roots = Counter(netlist.clock_source(flop)[0] for flop in flops)
        print(f"chain {chain}: {len(flops)} flops on {', '.join(roots)}, from {flops[0]} to {flops[-1]}")
        for root, count in roots.items():
            if root != clock:
                faults.append(f"chain {chain} has {count} flops clocked from {root}, {clock} expected")
        if "first_stage" in flops[-1]:
            faults.append(f"chain {chain} ends on the synchronizer stage {flops[-1]}")

    loose = [name for name in netlist.instances
             if netlist.is_flop(name) and SCAN_DATA in netlist.master(name)["directions"] and name not in chained]
    if loose:
        faults.append(f"{len(loose)} scan flops on no chain, such as {loose[0]}")
    return chains, faults


def bench(netlist, cycles):
    declarations = []
    for name, (kind, msb, lsb) in netlist.buses.items():
        width = "" if msb is None else f"[{msb}:{lsb}] "
        if kind == "input":
            declarations.append(f"  logic {width}{name} = {1 if name in HELD_HIGH else 0};")
        else:
            declarations.append(f"  wire {width}{name};")
    toggles = "\n".join(f"    {clock} = !{clock};" for clock in sorted(set(CHAIN_CLOCKS)))
    return BENCH.format(declarations="\n".join(declarations), top_bit=len(CHAIN_CLOCKS) - 1, cycles=cycles,
                        design=netlist.name, half=PERIOD // 2, toggles=toggles, clock=CHAIN_CLOCKS[0],
                        quarter=PERIOD // 4)


def run(command, log, folder):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=folder)
    if result.returncode != 0:
        sys.exit(f"FAIL {command[0]} stopped, see {log}")


def simulate(netlist_path, netlist, liberty, folder, cycles):
    """Shift a random pattern of the given length into every chain, and return both the
    pattern and the recorded scan_out words, bit 0 first."""
    generator = random.Random(1)
    pattern = [[generator.randrange(2) for _ in CHAIN_CLOCKS] for _ in range(cycles + 1)]
    inputs = [int("".join(map(str, reversed(bits))), 2) for bits in pattern]
    (folder / "pattern.hex").write_text("".join(f"{word:x}\n" for word in inputs))
    (folder / "models.v").write_text(MODELS)
    (folder / "bench.sv").write_text(bench(netlist, cycles))

    # Views that hold only modelled cells, the SRAM's among them, are not given to Yosys
    modelled = [line.split()[1] for line in MODELS.splitlines() if line.startswith("module")]
    views = [Path(path).resolve() for path in liberty if set(read_liberty([path])) - set(modelled)]
    reads = " ".join(f"read_liberty -ignore_miss_func {path};" for path in views)
    run(["yosys", "-q", "-p", f"{reads} delete {' '.join(modelled)}; write_verilog -noattr cells.v"],
        folder / "yosys.log", folder)
    run(["verilator", "--binary", "--timing", "-j", "3", "--top-module", "scan_bench", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "-Wno-MULTIDRIVEN", "--x-initial", "unique", "-Mdir", "obj", "bench.sv",
         str(Path(netlist_path).resolve()), "cells.v", "models.v"], folder / "verilator.log", folder)
    (folder / "scan_out.txt").unlink(missing_ok=True)
    run(["obj/Vscan_bench", "+verilator+rand+reset+2"], folder / "simulation.log", folder)

    words = (folder / "scan_out.txt").read_text().split()
    return pattern, [[int(bit) for bit in reversed(word)] for word in words]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="database (.odb) or netlist")
    parser.add_argument("--liberty", action="append", required=True, help="cell views, given once for each file")
    parser.add_argument("--work", required=True, help="folder for the netlist and the simulation")
    args = parser.parse_args()

    folder = Path(args.work)
    folder.mkdir(parents=True, exist_ok=True)
    netlist_path = write_netlist(args.design, folder)
    netlist = Netlist(netlist_path, read_liberty(args.liberty))

    chains, faults = check_structure(netlist)
    if faults:
        print("\n".join(f"FAIL {fault}" for fault in faults))
        sys.exit("FAIL scan chains are not as planned; the shift was not simulated")

    # The pattern runs two chain lengths and some, so that every chain returns at least a
    # full chain's worth of bits, and short chains enough bits to show a stuck flop.
    cycles = 2 * max(len(flops) for flops in chains.values()) + 64
    pattern, received = simulate(netlist_path, netlist, args.liberty, folder, cycles)
    if len(received) != cycles:
        sys.exit(f"FAIL simulation recorded {len(received)} of {cycles} cycles")

    failures = 0
    for chain, flops in chains.items():
        length = len(flops)
        wrong = [edge for edge in range(length, cycles + 1)
                 if received[edge - 1][chain] != pattern[edge - length][chain]]
        compared = cycles + 1 - length
        if wrong:
            failures += 1
            print(f"FAIL chain {chain}: {len(wrong)} of {compared} bits out of place, first at edge {wrong[0]}")
        else:
            print(f"chain {chain}: {compared} bits returned in order after {length} edges")
    if failures:
        sys.exit(f"FAIL {failures} chains do not shift")
    print(f"PASS {len(chains)} chains shift at {PERIOD} ns")


if __name__ == "__main__":
    main()
