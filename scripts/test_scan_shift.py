"""The scan check passes eight short chains drawn as the flow stitches them, and fails each
broken copy."""

import os
import re
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).with_name("scan_shift.py")
LIBERTY = (Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
           / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
LENGTHS = [3, 4, 5, 3, 4, 5, 3, 4]
CYCLES = 2 * max(LENGTHS) + 64
INPUTS = ["clk", "ahb_hclk", "rst_n", "ahb_hresetn", "scan_en", "test_mode"]
SYNCHRONIZER = "bridge.request_sync.first_stage$_DFF_PN1_"


def flop_name(chain, index):
    return SYNCHRONIZER if (chain, index) == (7, 1) else f"chain_{chain}.bit[{index}]$_DFF_PN0_"


def design():
    """Instances by name, each a cell and its connections. Every flop toggles through an
    inverter when not in shift, and the compute flops alternate between the free and the
    gated clock."""
    instances = {
        "scan_en_buffer": ("sg13g2_buf_2", {"A": "scan_en", "X": "scan_en_buffered"}),
        "gate_tie": ("sg13g2_tielo", {"L_LO": "gate_off"}),
        "clk_buffer": ("sg13g2_buf_4", {"A": "clk", "X": "clk_root"}),
        "lane_gate.gate_cell": ("sg13g2_slgcp_1", {"GATE": "gate_off", "SCE": "scan_en_buffered", "CLK": "clk_root",
                                                   "GCLK": "lane_clk"}),
        "ahb_inverter_0": ("sg13g2_inv_2", {"A": "ahb_hclk", "Y": "ahb_hclk_n"}),
        "ahb_inverter_1": ("sg13g2_inv_2", {"A": "ahb_hclk_n", "Y": "ahb_root"}),
        "ahb_gate.gate_cell": ("sg13g2_slgcp_1", {"GATE": "gate_off", "SCE": "scan_en_buffered", "CLK": "ahb_root",
                                                  "GCLK": "ahb_clk"}),
    }
    for chain, length in enumerate(LENGTHS):
        instances[f"scan_in_buffer_{chain}"] = ("sg13g2_buf_2", {"A": f"scan_in[{chain}]",
                                                                  "X": f"scan_in_buffered_{chain}"})
        previous = f"scan_in_buffered_{chain}"
        for index in range(length):
            clock = "ahb_clk" if chain == 7 else ("lane_clk" if (chain + index) % 2 else "clk_root")
            q = f"q_{chain}_{index}"
            instances[flop_name(chain, index)] = ("sg13g2_sdfrbpq_1", {
                "CLK": clock, "D": f"d_{chain}_{index}", "Q": q, "RESET_B": "rst_n", "SCD": previous,
                "SCE": "scan_en_buffered"})
            instances[f"toggle_{chain}_{index}"] = ("sg13g2_inv_1", {"A": q, "Y": f"d_{chain}_{index}"})
            previous = q
        instances[f"scan_out_buffer_{chain}"] = ("sg13g2_buf_2", {"A": previous, "X": f"scan_out_{chain}"})
    return instances


def write_verilog(path, instances, chains=8):
    """A flat module in the form that OpenROAD's write_verilog gives."""
    def name(text):
        return text if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", text) else f"\\{text} "

    ports = INPUTS + ["scan_in", "scan_out"]
    lines = [f"module ppr ({', '.join(ports)});"]
    lines += [f" input {port};" for port in INPUTS]
    lines += [f" input [{chains - 1}:0] scan_in;", f" output [{chains - 1}:0] scan_out;"]
    nets = {net for _, pins in instances.values() for net in pins.values()}
    lines += [f" wire {name(net)};" for net in sorted(nets) if not re.match(r"(scan_in\[|scan_out\[)", net)
              and net not in INPUTS]
    for instance, (cell, pins) in instances.items():
        connections = ",\n    ".join(f".{pin}({name(net)})" for pin, net in pins.items())
        lines.append(f" {cell} {name(instance)} ({connections});")
    lines += [f" assign scan_out[{chain}] = scan_out_{chain};" for chain in range(chains)]
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def run(tmp_path, instances, chains=8):
    write_verilog(tmp_path / "netlist.v", instances, chains)
    result = subprocess.run([sys.executable, str(CHECK), str(tmp_path / "netlist.v"), "--liberty", str(LIBERTY),
                             "--work", str(tmp_path / "work")], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_planned_chains_shift(tmp_path):
    code, output = run(tmp_path, design())
    assert code == 0, output
    for chain, length in enumerate(LENGTHS):
        assert f"chain {chain}: {length} flops on {'ahb_hclk' if chain == 7 else 'clk'}," in output
        assert f"chain {chain}: {CYCLES + 1 - length} bits returned in order after {length} edges" in output
    assert "PASS 8 chains shift at 40 ns" in output


def test_gate_held_off_in_shift_fails(tmp_path):
    instances = design()
    cell, pins = instances["lane_gate.gate_cell"]
    instances["lane_gate.gate_cell"] = (cell, dict(pins, SCE="gate_off"))
    code, output = run(tmp_path, instances)
    assert code == 1
    assert "FAIL chain 0:" in output and "bits out of place" in output
    assert f"chain 7: {CYCLES - 3} bits returned in order after 4 edges" in output


def test_cut_chain_fails(tmp_path):
    instances = design()
    cell, pins = instances[flop_name(2, 2)]
    instances[flop_name(2, 2)] = (cell, dict(pins, SCD="gate_off"))
    code, output = run(tmp_path, instances)
    assert code == 1
    assert f"FAIL chain 2 is cut after {flop_name(2, 1)}" in output
    assert f"FAIL 3 scan flops on no chain, such as {flop_name(2, 2)}" in output
    assert "the shift was not simulated" in output


def test_swapped_scan_inputs_fail(tmp_path):
    instances = design()
    first, second = flop_name(1, 1), flop_name(2, 1)
    (cell, pins_first), (_, pins_second) = instances[first], instances[second]
    instances[first] = (cell, dict(pins_first, SCD=pins_second["SCD"]))
    instances[second] = (cell, dict(pins_second, SCD=pins_first["SCD"]))
    code, output = run(tmp_path, instances)
    assert code == 1
    assert "FAIL chain 1 ends on scan_out[2]" in output
    assert "FAIL chain 2 ends on scan_out[1]" in output


def test_wrong_clock_fails(tmp_path):
    instances = design()
    cell, pins = instances[flop_name(7, 3)]
    instances[flop_name(7, 3)] = (cell, dict(pins, CLK="lane_clk"))
    code, output = run(tmp_path, instances)
    assert code == 1
    assert "FAIL chain 7 has 1 flops clocked from clk, ahb_hclk expected" in output


def test_chain_ending_on_synchronizer_fails(tmp_path):
    instances = design()
    instances = {(SYNCHRONIZER if key == flop_name(7, 3) else flop_name(7, 3) if key == SYNCHRONIZER else key): value
                 for key, value in instances.items()}
    code, output = run(tmp_path, instances)
    assert code == 1
    assert f"FAIL chain 7 ends on the synchronizer stage {SYNCHRONIZER}" in output


def test_missing_chain_fails(tmp_path):
    instances = {key: value for key, value in design().items()
                 if not key.endswith("_7") and not key.startswith(("chain_7", "toggle_7")) and key != SYNCHRONIZER}
    code, output = run(tmp_path, instances, chains=7)
    assert code == 1
    assert "FAIL 7 scan_in ports, 8 expected" in output
    assert "FAIL chain 7 has no scan_in port" in output
