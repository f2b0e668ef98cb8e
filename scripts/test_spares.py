"""The spare-cell check on a small design with two clusters on one scan chain, and on broken copies."""

import json
import subprocess
import sys
from pathlib import Path

import pytest

CHECK = Path(__file__).with_name("spares.py")

CELLS = {
    "sg13g2_sdfrbpq_1": ("CORE", 12.5, {"D": "INPUT", "SCD": "INPUT", "SCE": "INPUT", "CLK": "INPUT",
                                        "RESET_B": "INPUT", "Q": "OUTPUT"}),
    "sg13g2_nand2_1": ("CORE", 2.5, {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}),
    "sg13g2_inv_1": ("CORE", 1.5, {"A": "INPUT", "Y": "OUTPUT"}),
    "sg13g2_buf_2": ("CORE", 3.0, {"A": "INPUT", "X": "OUTPUT"}),
    "sg13g2_dlygate4sd3_1": ("CORE", 4.0, {"A": "INPUT", "X": "OUTPUT"}),
    "sg13g2_slgcp_1": ("CORE", 8.0, {"GATE": "INPUT", "SCE": "INPUT", "CLK": "INPUT", "GCLK": "OUTPUT"}),
    "sg13g2_tielo": ("CORE", 2.0, {"L_LO": "OUTPUT"}),
    "sg13g2_tiehi": ("CORE", 2.0, {"L_HI": "OUTPUT"}),
    "sg13g2_antennanp": ("CORE ANTENNACELL", 1.0, {"A": "INPUT"}),
    "sg13g2_fill_1": ("CORE SPACER", 1.0, {}),
}

# Bus pins at the macro's south edge, as the SRAM has them
SRAM_PINS = {"A_BM[0]": (10.0, 0.0), "A_BM[1]": (20.0, 0.0), "A_DLY": (90.0, 0.0)}


def lef():
    text = "VERSION 5.8 ;\n"
    for name, (kind, width, pins) in CELLS.items():
        text += f"MACRO {name}\n  CLASS {kind} ;\n  SIZE {width} BY 3.78 ;\n"
        for pin, direction in pins.items():
            text += f"  PIN {pin}\n    DIRECTION {direction} ;\n  END {pin}\n"
        text += f"END {name}\n"
    text += "MACRO sram_block\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 100 BY 100 ;\n"
    for pin, (x, y) in SRAM_PINS.items():
        shape = f"        RECT {x} {y} {x + 0.26} {y + 0.26} ;\n"
        text += (f"  PIN {pin}\n    DIRECTION INPUT ;\n    PORT\n      LAYER Metal2 ;\n{shape}"
                 f"      LAYER Metal3 ;\n{shape}    END\n  END {pin}\n")
    text += "  OBS\n    LAYER Metal1 ;\n      RECT 0 0 100 100 ;\n  END\nEND sram_block\n"
    return text + "END LIBRARY\n"


PLAN = {
    "distance_um": 200.0,
    "metric": "manhattan",
    "tie_fanout": 3,
    "kit": {"sg13g2_sdfrbpq_1": 1, "sg13g2_nand2_1": 1, "sg13g2_inv_1": 1, "sg13g2_dlygate4sd3_1": 1},
    "clusters": [{"name": "lane0_3", "region": "front end of lane 0", "x": 50.0, "y": 50.0, "clock": "clk"},
                 {"name": "bridge", "region": "AHB slave and bridge", "x": 400.0, "y": 640.0, "clock": "ahb_hclk"}],
}


def design(clusters=("lane0_3", "bridge")):
    """Instances by name as [master, x, y, {pin: net}] and an optional orientation. The spare
    flops head the chain from scan_in[0], ahead of the design's own flop. Each takes its clock
    behind a tree buffer, the bridge's on ahb_hclk. The SRAM is flipped, so its bus pins face
    north, where a shared tie-high holds two of them."""
    cells = {
        "scan_en_buffer": ["sg13g2_buf_2", 5, 5, {"A": "scan_en", "X": "scan_en_buffered"}],
        "scan_in_buffer_0": ["sg13g2_buf_2", 5, 20, {"A": "scan_in[0]", "X": "scan_in_buffered_0"}],
        "clkbuf_0": ["sg13g2_buf_2", 150, 5, {"A": "clk", "X": "clk_root"}],
        "hclkbuf_0": ["sg13g2_buf_2", 300, 600, {"A": "ahb_hclk", "X": "hclk_root"}],
        "shared_tielo_0": ["sg13g2_tielo", 160, 100, {"L_LO": "shared_tielo_net_0"}],
        "shared_tiehi_0": ["sg13g2_tiehi", 505, 640, {"L_HI": "shared_tiehi_net_0"}],
        "logic_0": ["sg13g2_nand2_1", 100, 80, {"A": "shared_tielo_net_0", "B": "q_flop", "Y": "logic_out"}],
        "logic_1": ["sg13g2_inv_1", 150, 120, {"A": "logic_out", "Y": "d_flop"}],
        "flop": ["sg13g2_sdfrbpq_1", 150, 40, {"D": "d_flop", "RESET_B": "rst_n", "CLK": "clk_root",
                                               "SCE": "scan_en_buffered", "Q": "q_flop"}],
        "scan_out_buffer_0": ["sg13g2_buf_2", 5, 30, {"A": "q_flop", "X": "scan_out_0"}],
        "diode_0": ["sg13g2_antennanp", 900, 900, {"A": "logic_out"}],
        "diode_1": ["sg13g2_antennanp", 900, 900, {"A": "shared_tiehi_net_0"}],
        "memory": ["sram_block", 500, 500, {"A_BM[0]": "shared_tiehi_net_0", "A_BM[1]": "shared_tiehi_net_0"}, "FS"],
    }
    cells.update({f"fill_{i}": ["sg13g2_fill_1", 700 + i, 700, {}] for i in range(10)})
    chain = "scan_in_buffered_0"
    for number, cluster in enumerate(clusters):
        x, y = PLAN["clusters"][number]["x"], PLAN["clusters"][number]["y"]
        q = f"scan_link_{number}"
        cells.update({
            f"spare_{cluster}_00": ["sg13g2_sdfrbpq_1", x - 10, y, {
                "D": f"spare_{cluster}_lo_0", "RESET_B": f"spare_{cluster}_hi_0",
                "CLK": "hclk_root" if cluster == "bridge" else "clk_root", "SCE": "scan_en_buffered",
                "SCD": chain, "Q": q}],
            f"spare_{cluster}_01": ["sg13g2_nand2_1", x + 2.5, y, {"A": f"spare_{cluster}_lo_0",
                                                                    "B": f"spare_{cluster}_lo_0"}],
            f"spare_{cluster}_02": ["sg13g2_inv_1", x + 5, y, {"A": f"spare_{cluster}_lo_1"}],
            f"spare_{cluster}_03": ["sg13g2_dlygate4sd3_1", x + 6.5, y, {"A": f"spare_{cluster}_lo_1"}],
            f"spare_{cluster}_tielo_0": ["sg13g2_tielo", x - 10, y + 3.78, {"L_LO": f"spare_{cluster}_lo_0"}],
            f"spare_{cluster}_tielo_1": ["sg13g2_tielo", x - 8, y + 3.78, {"L_LO": f"spare_{cluster}_lo_1"}],
            f"spare_{cluster}_tiehi_0": ["sg13g2_tiehi", x - 6, y + 3.78, {"L_HI": f"spare_{cluster}_hi_0"}],
        })
        chain = q
    cells["flop"][3]["SCD"] = chain
    return cells


def write_def(path, cells):
    ports = ["clk", "ahb_hclk", "rst_n", "scan_en", "scan_in[0]", "scan_out[0]"]
    nets = {port: [("PIN", port)] for port in ports}
    nets["scan_out_0"] = nets.pop("scan_out[0]")
    for name, (master, x, y, pins, *orient) in cells.items():
        for pin, net in pins.items():
            nets.setdefault(net, []).append((name, pin))
    components = "".join(f"    - {name} {master} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) "
                         f"{orient[0] if orient else 'N'} ;\n"
                         for name, (master, x, y, pins, *orient) in cells.items())
    pins = "".join(f"    - {port} + NET {'scan_out_0' if port == 'scan_out[0]' else port} + DIRECTION INPUT ;\n"
                   for port in ports)
    net_lines = "".join(f"    - {net} {' '.join(f'( {inst} {pin} )' for inst, pin in terminals)} + USE SIGNAL ;\n"
                        for net, terminals in nets.items())
    path.write_text(f"""VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
COMPONENTS {len(cells)} ;
{components}END COMPONENTS
PINS {len(ports)} ;
{pins}END PINS
NETS {len(nets)} ;
{net_lines}END NETS
END DESIGN
""")
    return path


def run(tmp_path, cells, plan=PLAN):
    (tmp_path / "cells.lef").write_text(lef())
    (tmp_path / "plan.json").write_text(json.dumps(plan))
    write_def(tmp_path / "small.def", cells)
    result = subprocess.run([sys.executable, str(CHECK), "--def", str(tmp_path / "small.def"),
                             "--plan", str(tmp_path / "plan.json"), "--lef", str(tmp_path / "cells.lef")],
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    assert output.strip().splitlines()[-1].startswith("spares: "), output
    return result.returncode, output


def test_good_design_passes(tmp_path):
    code, output = run(tmp_path, design())
    assert code == 0, output
    assert "cluster  sdfrbpq_1 nand2_1 inv_1 dlygate4sd3_1 ties  clock     region" in output
    assert "lane0_3          1       1     1             1    3  clk       front end of lane 0" in output
    assert "bridge           1       1     1             1    3  ahb_hclk  AHB slave and bridge" in output
    assert "total            2       2     2             2    6" in output
    # Kits 2 x 20.5 x 3.78 and ties 6 x 2 x 3.78 over 5 x 3 + 3 x 2.5 + 3 x 1.5 + 2 x 4 + 3 x 12.5
    # + 8 x 2 + 2 x 1 wide, no fill and no SRAM
    assert ("spare area: 8 kit cells 155.0 um2 + 6 tie cells 45.4 um2 = 200.3 um2, 58.56% of 342 um2 "
            "of standard cells, spares and their ties included") in output
    # Flipped, the SRAM's A_BM[1] lies at (520.13, 599.87), 56.2 um from the tie-high's centre
    assert ("shared tie cells: 2 (1 tie-high, 1 tie-low), largest fanout 2 at shared_tiehi_0 (diodes not counted), "
            "farthest pin 79.8 um from shared_tielo_0 to logic_0/A") in output
    assert "full clusters: 2 of 2" in output
    assert "worst distance (Manhattan): 170.5 um, from logic_1 to lane0_3; 0 of 10 logic cells beyond 200 um" in output
    assert "FAIL" not in output
    assert output.strip().endswith(
        "spares: PASS, 2 of 2 clusters full, 14 spare cells, worst distance 170.5 um, 2 shared tie cells")


def test_distance_is_manhattan(tmp_path):
    # 120 um east and 120 um north of lane0_3's centre: 170 um straight, 240 um along the axes
    cells = design()
    cells["logic_1"][1:3] = [169.5, 170.0]
    code, output = run(tmp_path, cells)
    assert code == 1
    assert "worst distance (Manhattan): 240.0 um, from logic_1 to lane0_3" in output
    assert "FAIL 1 logic cells beyond 200 um of a full cluster: logic_1" in output


def test_other_metric_cannot_run(tmp_path):
    code, output = run(tmp_path, design(), dict(PLAN, metric="euclidean"))
    assert code == 1
    assert "measures distance as 'euclidean', and the check knows only 'manhattan'" in output
    assert output.strip().endswith("spares: FAIL, the check could not run")


def test_cluster_without_clock_cannot_run(tmp_path):
    clusters = [dict(PLAN["clusters"][0]), {key: value for key, value in PLAN["clusters"][1].items() if key != "clock"}]
    code, output = run(tmp_path, design(), dict(PLAN, clusters=clusters))
    assert code == 1
    assert "cannot read the spare plan" in output and "'clock'" in output


def test_missing_cluster_fails(tmp_path):
    code, output = run(tmp_path, design(clusters=("lane0_3",)))
    assert code == 1
    assert "FAIL 1 clusters missing or not holding exactly the kit: bridge missing" in output
    assert "spares: FAIL" in output


def test_kit_comes_from_the_plan(tmp_path):
    plan = dict(PLAN, kit=dict(PLAN["kit"], **{"sg13g2_buf_2": 1}))
    code, output = run(tmp_path, design(), plan)
    assert code == 1
    assert "FAIL 2 clusters missing or not holding exactly the kit: lane0_3 (sg13g2_buf_2 0 of 1), " \
           "bridge (sg13g2_buf_2 0 of 1)" in output


def test_cluster_off_the_kit_fails(tmp_path):
    cells = design()
    cells["spare_lane0_3_04"] = ["sg13g2_inv_1", 61, 50, {"A": "spare_lane0_3_lo_1"}]
    code, output = run(tmp_path, cells)
    assert code == 1
    assert "FAIL 1 clusters missing or not holding exactly the kit: lane0_3 (sg13g2_inv_1 2 of 1)" in output


def test_spare_outside_the_plan_fails(tmp_path):
    cells = design()
    cells["spare_lane9_00"] = ["sg13g2_inv_1", 60, 60, {"A": "spare_lane0_3_lo_1"}]
    code, output = run(tmp_path, cells)
    assert code == 1
    assert "FAIL 1 spare cells not in the plan: spare_lane9_00" in output


@pytest.mark.parametrize("cell, pin, net", [
    ("spare_lane0_3_01", "B", "logic_out"),
    ("spare_lane0_3_02", "A", None),
    ("spare_lane0_3_02", "A", "spare_bridge_lo_1"),
    ("spare_lane0_3_03", "A", "shared_tielo_net_0"),
    ("spare_lane0_3_00", "D", "spare_lane0_3_hi_0"),
    ("spare_lane0_3_00", "RESET_B", "rst_n"),
    ("spare_lane0_3_00", "CLK", "hclk_root"),
    ("spare_bridge_00", "CLK", "clk_root"),
    ("spare_bridge_00", "CLK", "logic_out"),
    ("spare_bridge_00", "SCE", "logic_out"),
    ("spare_bridge_00", "SCD", "spare_bridge_lo_1"),
])
def test_spare_input_off_its_net_fails(tmp_path, cell, pin, net):
    cells = design()
    if net is None:
        del cells[cell][3][pin]
    else:
        cells[cell][3][pin] = net
    code, output = run(tmp_path, cells)
    assert code == 1
    assert f"FAIL 1 spare inputs off their tie or control net: {cell}/{pin}" in output


def test_clock_through_delay_cells_passes(tmp_path):
    cells = design()
    cells["clock_delay_0"] = ["sg13g2_dlygate4sd3_1", 160, 5, {"A": "clk_root", "X": "clk_delayed"}]
    cells["clock_delay_1"] = ["sg13g2_dlygate4sd3_1", 170, 5, {"A": "clk_delayed", "X": "clk_spare"}]
    cells["spare_lane0_3_00"][3]["CLK"] = "clk_spare"
    code, output = run(tmp_path, cells)
    assert code == 0, output
    assert "spares: PASS" in output


def test_clock_gate_on_the_path_fails(tmp_path):
    cells = design()
    cells["clock_gate_0"] = ["sg13g2_slgcp_1", 160, 5, {"CLK": "clk_root", "GATE": "logic_out",
                                                        "SCE": "scan_en_buffered", "GCLK": "clk_gated"}]
    cells["clock_delay_0"] = ["sg13g2_dlygate4sd3_1", 170, 5, {"A": "clk_gated", "X": "clk_spare"}]
    cells["spare_lane0_3_00"][3]["CLK"] = "clk_spare"
    code, output = run(tmp_path, cells)
    assert code == 1
    assert "FAIL 1 spare flops clocked through a clock gate: spare_lane0_3_00 behind clock_gate_0 (sg13g2_slgcp_1)" \
           in output
    assert "spare inputs off their tie or control net" not in output


def test_spare_in_use_fails(tmp_path):
    cells = design()
    cells["spare_lane0_3_01"][3]["Y"] = "spare_out"
    cells["logic_0"][3]["A"] = "spare_out"
    code, output = run(tmp_path, cells)
    assert code == 1
    assert "FAIL 1 spare outputs with a load: spare_lane0_3_01 drives logic_0/A" in output


def test_delay_spare_in_use_fails(tmp_path):
    cells = design()
    cells["spare_bridge_03"][3]["X"] = "spare_out"
    cells["logic_1"][3]["A"] = "spare_out"
    code, output = run(tmp_path, cells)
    assert code == 1
    assert "FAIL 1 spare outputs with a load: spare_bridge_03 drives logic_1/A" in output


def test_spare_flop_beyond_the_chain_fails(tmp_path):
    cells = design()
    cells["logic_1"][3]["A"] = "scan_link_0"
    code, output = run(tmp_path, cells)
    assert code == 1
    assert "FAIL 1 spare outputs with a load: spare_lane0_3_00 drives logic_1/A" in output


def test_spare_flop_at_the_chain_end_passes(tmp_path):
    # The design's flop first, then both spares, the bridge's into the scan_out buffer
    cells = design()
    cells["flop"][3]["SCD"] = "scan_in_buffered_0"
    cells["spare_lane0_3_00"][3]["SCD"] = "q_flop"
    cells["scan_out_buffer_0"][3]["A"] = "scan_link_1"
    code, output = run(tmp_path, cells)
    assert code == 0, output


def test_tie_over_the_fanout_fails(tmp_path):
    cells = design()
    cells["spare_lane0_3_02"][3]["A"] = "spare_lane0_3_lo_0"
    code, output = run(tmp_path, cells)
    assert code == 1
    assert "FAIL 1 spare tie cells over the fanout or serving other cells: " \
           "spare_lane0_3_tielo_0 serves 4 pins, over 3" in output


def test_tie_serving_the_design_fails(tmp_path):
    cells = design()
    cells["logic_0"][3]["A"] = "spare_bridge_lo_1"
    code, output = run(tmp_path, cells)
    assert code == 1
    assert "spare_bridge_tielo_1 serves logic_0/A" in output


def test_shared_tie_over_the_fanout_fails(tmp_path):
    cells = design()
    cells["memory"][3]["A_DLY"] = "shared_tiehi_net_0"
    cells["logic_2"] = ["sg13g2_inv_1", 540, 620, {"A": "shared_tiehi_net_0"}]
    cells["logic_3"] = ["sg13g2_inv_1", 545, 620, {"A": "shared_tiehi_net_0"}]
    code, output = run(tmp_path, cells)
    assert code == 1
    assert "FAIL 1 shared tie cells over the fanout: shared_tiehi_0 drives 5 pins, over 3" in output
    assert "largest fanout 5 at shared_tiehi_0" in output


@pytest.mark.parametrize("pins, code", [(8, 0), (9, 1)])
def test_shared_tie_diodes_are_not_fanout(tmp_path, pins, code):
    cells = design()
    for number in range(pins):
        cells[f"held_{number}"] = ["sg13g2_inv_1", 150 + 2 * number, 110, {"A": "shared_tielo_net_0"}]
    for number in range(8):
        cells[f"tie_diode_{number}"] = ["sg13g2_antennanp", 150 + 2 * number, 114, {"A": "shared_tielo_net_0"}]
    del cells["logic_0"][3]["A"]
    found, output = run(tmp_path, cells, dict(PLAN, tie_fanout=8))
    assert found == code, output
    if code:
        assert "FAIL 1 shared tie cells over the fanout: shared_tielo_0 drives 9 pins, over 8" in output
    else:
        assert "largest fanout 8 at shared_tielo_0 (diodes not counted)" in output


def test_shared_tie_pin_too_far_fails(tmp_path):
    cells = design()
    cells["logic_0"][1:3] = [60, 60]
    code, output = run(tmp_path, cells)
    assert code == 1
    assert "FAIL 1 tied pins beyond 100 um of their shared tie cell: shared_tielo_0 to logic_0/A 139.8 um" in output
    assert "farthest pin 139.8 um from shared_tielo_0 to logic_0/A" in output


def test_far_macro_pin_fails(tmp_path):
    # A_DLY, flipped, at (590.13, 599.87): 84.1 + 42.0 um from the tie
    cells = design()
    cells["memory"][3]["A_DLY"] = "shared_tiehi_net_0"
    code, output = run(tmp_path, cells)
    assert code == 1
    assert "FAIL 1 tied pins beyond 100 um of their shared tie cell: shared_tiehi_0 to memory/A_DLY 126.1 um" in output


def test_macro_pin_follows_the_orientation(tmp_path):
    # Unflipped, the bus pins lie at the SRAM's far edge, 100 um south
    cells = design()
    cells["memory"][4] = "N"
    code, output = run(tmp_path, cells)
    assert code == 1
    assert "FAIL 2 tied pins beyond 100 um of their shared tie cell: shared_tiehi_0 to memory/A_BM[0] 145.9 um, " \
           "shared_tiehi_0 to memory/A_BM[1] 155.9 um" in output


@pytest.mark.parametrize("name", ["tie_own_0", "shared_tiehi_1"])
def test_unshared_tie_fails(tmp_path, name):
    cells = design()
    cells[name] = ["sg13g2_tielo", 102, 84, {"L_LO": "own_low"}]
    cells["logic_0"][3]["A"] = "own_low"
    code, output = run(tmp_path, cells)
    assert code == 1
    assert f"FAIL 1 tie cells neither shared nor spare: {name} (sg13g2_tielo)" in output


def test_far_logic_cell_fails(tmp_path):
    cells = design()
    cells["logic_1"][1:3] = [400, 300]
    code, output = run(tmp_path, cells)
    assert code == 1
    assert "1 of 10 logic cells beyond 200 um" in output
    assert "FAIL 1 logic cells beyond 200 um of a full cluster: logic_1" in output


def test_cluster_in_use_is_not_full(tmp_path):
    cells = design()
    cells["spare_bridge_02"][3]["Y"] = "spare_out"
    cells["logic_1"][3]["A"] = "spare_out"
    code, output = run(tmp_path, cells)
    assert code == 1
    assert "FAIL 1 spare outputs with a load: spare_bridge_02 drives logic_1/A" in output
    assert "full clusters: 1 of 2" in output
    assert "worst distance (Manhattan): 1045.8 um, from shared_tiehi_0 to lane0_3" in output
    assert "FAIL 2 logic cells beyond 200 um of a full cluster: hclkbuf_0, shared_tiehi_0" in output


def test_design_without_spares_fails(tmp_path):
    code, output = run(tmp_path, design(clusters=()))
    assert code == 1
    assert "FAIL no spare cells in" in output


def test_empty_plan_fails(tmp_path):
    code, output = run(tmp_path, design(), dict(PLAN, clusters=[]))
    assert code == 1
    assert "has no clusters or an empty kit" in output


def test_unparsed_design_fails(tmp_path):
    (tmp_path / "cells.lef").write_text(lef())
    (tmp_path / "plan.json").write_text(json.dumps(PLAN))
    path = write_def(tmp_path / "small.def", design())
    path.write_text(path.read_text().replace("+ PLACED ( 100000 80000 ) N", "+ UNPLACED"))
    result = subprocess.run([sys.executable, str(CHECK), "--def", str(path), "--plan", str(tmp_path / "plan.json"),
                             "--lef", str(tmp_path / "cells.lef")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "components read, the rest unplaced or unparsed" in result.stdout
    assert result.stdout.strip().endswith("spares: FAIL, the check could not run")


def test_missing_database_fails(tmp_path):
    (tmp_path / "cells.lef").write_text(lef())
    (tmp_path / "plan.json").write_text(json.dumps(PLAN))
    result = subprocess.run([sys.executable, str(CHECK), str(tmp_path / "missing.odb"), "--plan",
                             str(tmp_path / "plan.json"), "--lef", str(tmp_path / "cells.lef")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL no database at" in result.stdout
