"""The clock-gate coverage passes ten flops with nine gated and fails with eight."""

import subprocess
import sys
from pathlib import Path

from test_scan_shift import LIBERTY, write_verilog

CHECK = Path(__file__).with_name("gate_coverage.py")


def design(gated):
    """Ten flops in one chain. The gated ones hang behind a clock gate and two inverters of the
    tree, the rest on a buffer of clk."""
    instances = {
        "clk_buffer": ("sg13g2_buf_4", {"A": "clk", "X": "clk_root"}),
        "gate_tie": ("sg13g2_tielo", {"L_LO": "gate_off"}),
        "lane_gate.gate_cell": ("sg13g2_slgcp_1", {"GATE": "gate_off", "SCE": "scan_en", "CLK": "clk_root",
                                                   "GCLK": "lane_clk"}),
        "tree_inverter_0": ("sg13g2_inv_4", {"A": "lane_clk", "Y": "lane_clk_n"}),
        "tree_inverter_1": ("sg13g2_inv_4", {"A": "lane_clk_n", "Y": "lane_leaf"}),
    }
    previous = "scan_in[0]"
    for index in range(10):
        instances[f"history[{index}]$_DFF_PN0_"] = ("sg13g2_sdfrbpq_1", {
            "CLK": "lane_leaf" if index < gated else "clk_root", "D": previous, "Q": f"q_{index}",
            "RESET_B": "rst_n", "SCD": previous, "SCE": "scan_en"})
        previous = f"q_{index}"
    instances["scan_out_buffer_0"] = ("sg13g2_buf_2", {"A": previous, "X": "scan_out_0"})
    return instances


def run(tmp_path, instances):
    write_verilog(tmp_path / "netlist.v", instances, chains=1)
    result = subprocess.run([sys.executable, str(CHECK), str(tmp_path / "netlist.v"), "--liberty", str(LIBERTY),
                             "--work", str(tmp_path / "work")], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_nine_of_ten_gated_passes(tmp_path):
    code, output = run(tmp_path, design(gated=9))
    assert code == 0, output
    assert "flip-flops: 10" in output
    assert "behind sg13g2_slgcp_1: 9 (90.00%)" in output
    assert "ungated from clk: 1" in output


def test_eight_of_ten_gated_fails(tmp_path):
    code, output = run(tmp_path, design(gated=8))
    assert code == 1
    assert "behind sg13g2_slgcp_1: 8 (80.00%)" in output
    assert "FAIL 80.00% of flip-flops are gated, at least 90% required" in output


def test_gate_outside_the_clock_path_fails(tmp_path):
    instances = design(gated=10)
    for name, (cell, pins) in instances.items():
        if pins.get("CLK") == "lane_leaf":
            instances[name] = (cell, dict(pins, CLK="clk_root"))
    code, output = run(tmp_path, instances)
    assert code == 1
    assert "behind sg13g2_slgcp_1: 0 (0.00%)" in output
