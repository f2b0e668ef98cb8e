"""The antenna report check on small reports in the stricter deck's format."""

import subprocess
import sys
from pathlib import Path

from antenna_strict import METALS, VIAS

CHECK = Path(__file__).with_name("antenna_strict.py")

DESCRIPTIONS = {
    "Ant.a": "7.1 Ant.a: Max. ratio of GatPoly over field oxide area to connected Gate area: 200.0",
    "Ant.c": "7.1 Ant.c: Max. ratio of Cont area to connected Gate area: 20.0",
    "Ant.g": "7.1 Ant.g: Minimum Size of protection diode (µm²): 0.16",
    "Ant.h": "7.1. Ant.h: dantenna in NWell not allowed.",
    "Ant.i": "7.1. Ant.i: dpantenna in PWell not allowed.",
}
for name in METALS:
    DESCRIPTIONS[f"Ant.b_{name}"] = (f"7.1 Ant.b_{name}: Max. ratio of cumulative {name} area to connected "
                                     "Gate area (without protection diode) = 200.0.")
    DESCRIPTIONS[f"Ant.e_{name}"] = (f"7.1 Ant.e_{name}: Max. ratio of cumulative {name} area to connected "
                                     "Gate area (with protection diode) = 20000.0.")
for name in VIAS:
    DESCRIPTIONS[f"Ant.d_{name}"] = (f"7.1 Ant.d_{name}: Max. ratio of cumulative {name} area to connected "
                                     "Gate area (without protection diode) = 20.0.")
    DESCRIPTIONS[f"Ant.f_{name}"] = (f"7.1 Ant.f_{name}: Max. ratio of cumulative {name} area to connected "
                                     "Gate area (with protection diode) = 500.")


def item(category, x, ratios):
    values = [f"<value>polygon: ({x},10;{x},11;{x + 0.2},11;{x + 0.2},10)</value>"]
    values += [f"<value>[#{name}] float: {value}</value>" for name, value in ratios.items()]
    return (f"<item><tags/><category>'{category}'</category><cell>ppr</cell><visited>false</visited>"
            f"<multiplicity>1</multiplicity><comment/><image/><values>{''.join(values)}</values></item>")


def report(items, skip=()):
    categories = "".join(f"<category><name>{name}</name><description>{text}</description><categories>"
                         "</categories></category>" for name, text in DESCRIPTIONS.items() if name not in skip)
    return ('<?xml version="1.0" encoding="utf-8"?>\n<report-database><description>DRC Run Report at'
            "</description><original-file/><generator>drc: script='strict.drc'</generator>"
            f"<top-cell>ppr</top-cell><tags/><categories>{categories}</categories>"
            "<cells><cell><name>ppr</name><variant/><layout-name/><references/></cell></cells>"
            f"<items>{''.join(items)}</items></report-database>\n")


def run(tmp_path, text):
    path = tmp_path / "antenna.lyrdb"
    if text is not None:
        path.write_text(text)
    result = subprocess.run([sys.executable, str(CHECK), str(path)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# Gate over from Metal2 on, 213 at the top of its stack
STANDING = [
    item("Ant.b_Metal2", 5.0, {"m1_ratio": 1.2, "sum_m1_m2": 208.4}),
    item("Ant.b_Metal3", 5.0, {"m1_ratio": 1.2, "sum_m1_m2": 208.4, "sum_m1_m3": 213.0}),
    item("Ant.b_Metal4", 5.0, {"m1_ratio": 1.2, "sum_m1_m2": 208.4, "sum_m1_m3": 213.0, "sum_m1_m4": 213.0}),
]


def test_clean_report_passes(tmp_path):
    code, output = run(tmp_path, report([]))
    assert code == 0, output
    assert "PASS no antenna violation" in output


def test_ratio_within_the_allowance_stands_and_is_listed(tmp_path):
    code, output = run(tmp_path, report(STANDING))
    assert code == 0, output
    assert "Ant.b   Metal2 to Metal4" in output
    assert "213.0     200  (5.10, 10.50)" in output
    assert "stands, up to 220 against the limit of 200 may stand" in output
    assert output.count("stands,") == 1


def test_ratio_over_the_allowance_fails(tmp_path):
    code, output = run(tmp_path, report(STANDING + [item("Ant.b_Metal1", 40.0, {"m1_ratio": 231.5})]))
    assert code == 1
    assert "231.5     200  (40.10, 10.50)" in output
    assert "FAIL, over the limit of 200" in output
    assert "FAIL 1 antenna violations over what may stand" in output


def test_via_ratio_gets_no_allowance(tmp_path):
    code, output = run(tmp_path, report([item("Ant.d_Via2", 8.0, {"sum_v1": 9.0, "sum_v1_v2": 21.0})]))
    assert code == 1
    assert "Ant.d   Via2" in output and "21.0      20" in output


def test_rule_without_ratio_fails(tmp_path):
    code, output = run(tmp_path, report([item("Ant.a", 3.0, {})]))
    assert code == 1
    assert "Ant.a" in output and "FAIL, 7.1 Ant.a" in output


def test_item_without_its_ratio_fails(tmp_path):
    code, output = run(tmp_path, report([item("Ant.b_Metal3", 5.0, {"m1_ratio": 1.2, "sum_m1_m2": 208.4})]))
    assert code == 1
    assert "has no sum_m1_m3" in output


def test_unfinished_deck_fails(tmp_path):
    code, output = run(tmp_path, report([], skip={"Ant.d_TopVia2", "Ant.f_TopVia2", "Ant.g", "Ant.h", "Ant.i"}))
    assert code == 1
    assert "category Ant.g is missing" in output


def test_missing_report_fails(tmp_path):
    code, output = run(tmp_path, None)
    assert code == 1
    assert "FAIL antenna report not read" in output


def test_truncated_report_fails(tmp_path):
    code, output = run(tmp_path, report(STANDING)[:900])
    assert code == 1
    assert "FAIL antenna report not read" in output


def test_unknown_value_fails(tmp_path):
    text = report(STANDING).replace("[#m1_ratio] float: 1.2", "[#m1_ratio] int: 1", 1)
    code, output = run(tmp_path, text)
    assert code == 1
    assert "value that is not read" in output
