#!/usr/bin/env python3
"""Four-state reset check of ppr in Icarus Verilog, with the kit models of SRAM and clock gate."""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "reset_x_tb.sv"
FAULTS = ["none", "compute_reset", "fabric_reset"]
SRAM_MODELS = [
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
CELL_MODELS = [
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
]


def stop(text):
    print(f"reset-x: FAIL ({text})")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fault", choices=FAULTS, default="none",
                        help="leave one reset unasserted, for the check's own test")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "reset_x")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json",
                        help="design description whose sources are simulated, paths from the project's root")
    args = parser.parse_args()

    # Sources
    design = json.loads(args.design.read_text())
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    sources = [ROOT / name for name in design["files"]]
    sources += [kit / name for name in SRAM_MODELS + CELL_MODELS]
    sources.append(BENCH)
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        stop("missing " + ", ".join(missing))
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            stop(f"{tool} not found")

    out = args.out / args.fault
    out.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    # Build
    image = out / "reset_x.vvp"
    build = subprocess.run(
        ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_x_tb", "-o", str(image)]
        + [str(path) for path in sources],
        capture_output=True, text=True)
    (out / "iverilog.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        # Icarus reports the kit's specify paths and some constant selects as "sorry", which
        # are harmless here, so only the other lines are shown
        errors = [line for line in build.stderr.splitlines() if "sorry:" not in line]
        print("\n".join(errors[-40:]))
        stop(f"iverilog exit {build.returncode}, see {out / 'iverilog.log'}")

    # Run. vvp -N turns the bench's $stop into exit code 1.
    try:
        run = subprocess.run(["vvp", "-N", str(image), f"+fault={args.fault}"],
                             capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        stop("vvp did not finish within 300 s")
    (out / "vvp.log").write_text(run.stdout + run.stderr)
    seconds = time.monotonic() - start
    print(run.stdout, end="")
    if run.stderr:
        print(run.stderr, end="", file=sys.stderr)

    results = [line for line in run.stdout.splitlines() if line.startswith("reset-x: ")]
    passed = run.returncode == 0 and len(results) == 1 and results[0].startswith("reset-x: PASS")
    if not results:
        print("reset-x: FAIL (no result line from the simulation)")
    print(f"reset-x: {'passed' if passed else 'failed'} in {seconds:.1f} s, logs in {out}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
