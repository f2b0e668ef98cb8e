"""The TopMetal2 spacing check on small generated layouts that keep or break TM2.bR."""

import json
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

import tm2_spacing

CHECK = Path(__file__).with_name("tm2_spacing.py")
PYTHON = os.environ.get("PYTHON_EXE") or sys.executable
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech"


def box(x0, y0, x1, y1):
    return db.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000))


def write(path, lines, ring=None, inductor=None, layer=(134, 0)):
    """Lines on the top cell, and a ring (outer and inner box) in a placed child cell."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("block")
    metal = layout.layer(*layer)
    for line in lines:
        top.shapes(metal).insert(box(*line))
    if ring:
        child = layout.create_cell("ring")
        outer, inner = ring
        child.shapes(metal).insert(db.Region(box(*outer)) - db.Region(box(*inner)))
        top.insert(db.CellInstArray(child.cell_index(), db.Trans(db.Point(0, 0))))
    if inductor:
        top.shapes(layout.layer(27, 0)).insert(box(*inductor))
    layout.write(str(path))
    return path


def run(path):
    result = subprocess.run([PYTHON, str(CHECK), str(path)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_straps_five_um_apart_pass(tmp_path):
    code, output = run(write(tmp_path / "keep.gds", [(0, 0, 300, 6), (0, 11, 300, 17), (0, 40, 300, 42),
                                                      (0, 45, 300, 47)]))
    assert code == 0, output
    assert "PASS" in output
    assert "closest line beside a wide line: 5.000 um apart over 300.0 um" in output


def test_straps_closer_than_five_um_fail(tmp_path):
    code, output = run(write(tmp_path / "break.gds", [(0, 0, 300, 6), (0, 10.5, 300, 16.5)]))
    assert code == 1
    assert "FAIL TM2.bR 4.500 um < 5 um over 300.0 um at (0.000, 6.000) to (300.000, 10.500)" in output


def test_narrow_line_beside_a_wide_strap_fails(tmp_path):
    code, output = run(write(tmp_path / "narrow.gds", [(0, 0, 300, 6), (100, 9, 160, 11)]))
    assert code == 1
    assert "FAIL TM2.bR 3.000 um < 5 um over 60.0 um at (96.000, 6.000) to (164.000, 9.000)" in output


def test_short_run_and_lines_of_five_um_pass(tmp_path):
    lines = [(0, 0, 300, 6), (100, 9, 150, 11), (0, 30, 300, 35), (0, 38, 300, 43)]
    code, output = run(write(tmp_path / "edge.gds", lines))
    assert code == 0, output


def test_run_just_over_fifty_um_fails(tmp_path):
    code, output = run(write(tmp_path / "run.gds", [(0, 0, 300, 6), (100, 9, 150.01, 11)]))
    assert code == 1
    assert "over 50.0 um" in output


def test_strap_inside_a_ring_fails(tmp_path):
    ring = ((0, 0, 400, 400), (10, 10, 390, 390))
    code, output = run(write(tmp_path / "ring.gds", [(10, 200, 390, 202), (10, 380, 390, 386.5)], ring=ring))
    assert code == 1
    assert "FAIL 1 TM2.bR violation\n" in output
    assert "3.500 um < 5 um over 380.0 um at (10.000, 386.500) to (390.000, 390.000)" in output


def test_ring_with_straps_clear_of_it_passes(tmp_path):
    ring = ((0, 0, 400, 400), (10, 10, 390, 390))
    code, output = run(write(tmp_path / "clear.gds", [(20, 200, 380, 206), (20, 379, 380, 385)], ring=ring))
    assert code == 0, output
    assert "closest line beside a wide line: 5.000 um apart" in output


def test_inductor_area_is_left_out(tmp_path):
    code, output = run(write(tmp_path / "inductor.gds", [(0, 0, 300, 6), (0, 9, 300, 15)], inductor=(-5, -5, 305, 20)))
    assert code == 0, output


def test_layout_without_top_metal_2_fails(tmp_path):
    code, output = run(write(tmp_path / "empty.gds", [(0, 0, 300, 6)], layer=(126, 0)))
    assert code == 1
    assert "FAIL no TopMetal2" in output


def test_layer_and_rule_match_the_kit():
    layers = (KIT / "sg13g2.lyp").read_text()
    assert re.search(r"<name>TopMetal2\.drawing</name>\s*<source>134/0</source>", layers)
    assert tm2_spacing.TOP_METAL_2 == (134, 0)
    rules = json.loads((KIT / "drc/rule_decks/sg13g2_tech_default.json").read_text())
    found = {}

    def collect(node):
        if isinstance(node, dict):
            for key, value in node.items():
                if key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr"):
                    found[key] = value
                collect(value)

    collect(rules)
    assert found == {"TM2_bR": tm2_spacing.SPACING, "TM2_bR_w": tm2_spacing.WIDE, "TM2_bR_cr": tm2_spacing.RUN}
    assert "ind_drw = get_polygons(27, 0)" in (KIT / "drc/rule_decks/layers_def.drc").read_text()
