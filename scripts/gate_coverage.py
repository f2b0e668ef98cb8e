#!/usr/bin/env python3
"""Share of flip-flops clocked through a clock gate, against the specification's 90%."""

import argparse
import sys
from collections import Counter
from pathlib import Path

from netlist import Netlist, read_liberty, write_netlist

GATE_CELL = "sg13g2_slgcp_1"
TARGET = 90.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="database (.odb) or netlist")
    parser.add_argument("--liberty", action="append", required=True, help="cell views, given once for each file")
    parser.add_argument("--work", required=True, help="folder for the netlist")
    args = parser.parse_args()

    folder = Path(args.work)
    folder.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(write_netlist(args.design, folder), read_liberty(args.liberty))

    flops = [name for name in netlist.instances if netlist.is_flop(name)]
    if not flops:
        sys.exit("FAIL the netlist holds no flip-flop")

    ungated = Counter()
    for flop in flops:
        root, gates = netlist.clock_source(flop)
        if not any(netlist.instances[gate][0] == GATE_CELL for gate in gates):
            ungated[root] += 1
    gated = len(flops) - sum(ungated.values())
    share = 100.0 * gated / len(flops)

    print(f"flip-flops: {len(flops)}")
    print(f"behind {GATE_CELL}: {gated} ({share:.2f}%)")
    for root, count in ungated.most_common():
        print(f"ungated from {root}: {count}")
    if share < TARGET:
        sys.exit(f"FAIL {share:.2f}% of flip-flops are gated, at least {TARGET:.0f}% required")
    print(f"PASS {share:.2f}% of flip-flops are gated, at least {TARGET:.0f}% required")


if __name__ == "__main__":
    main()
