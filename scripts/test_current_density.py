"""The current-density check on a small supply grid: one rail, one strap, one via and a cell."""

import subprocess
import sys
from pathlib import Path

import pytest

from current_density import lookup, read_tech

CHECK = Path(__file__).with_name("current_density.py")
IHP_TECH = Path("/opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")

TECH = """VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
LAYER Metal1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  DCCURRENTDENSITY AVERAGE 1 ;
END Metal1
LAYER Via1
  TYPE CUT ;
  DCCURRENTDENSITY AVERAGE 0.4 ;
END Via1
LAYER Metal2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  DCCURRENTDENSITY AVERAGE
    WIDTH 0.5 1.0 2.0 ;
    TABLEENTRIES 3.0 1.5 1.0 ;
END Metal2
LAYER Via2
  TYPE CUT ;
  DCCURRENTDENSITY AVERAGE 0.4 ;
END Via2
LAYER Metal3
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
END Metal3
ViaRULE via1Array GENERATE
  LAYER Metal1 ;
    ENCLOSURE 0.05 0.01 ;
  LAYER Metal2 ;
    ENCLOSURE 0.05 0.005 ;
  LAYER Via1 ;
    RECT -0.095 -0.095 0.095 0.095 ;
    SPACING 0.48 BY 0.48 ;
END via1Array
END LIBRARY
"""

CELLS = """VERSION 5.8 ;
MACRO tiny_cell
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 2 BY 4 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal1 ;
        RECT 0 3.78 2 4.22 ;
        RECT 0.8 2.5 1.0 4.22 ;
    END
  END VDD
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER Metal1 ;
        RECT 1.2 1 1.4 2 ;
    END
  END A
END tiny_cell
END LIBRARY
"""

DEF = """VERSION 5.8 ;
DESIGN grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
VIAS 1 ;
    - via1_pair + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 50 50  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 1 ;
    - cell_a tiny_cell + PLACED ( 4000 0 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 4000 ) ( 20000 4000 )
      NEW Metal2 1000 + SHAPE STRIPE ( 10000 0 ) ( 10000 20000 )
      NEW Metal1 0 + SHAPE STRIPE ( 10000 4000 ) via1_pair ;
END SPECIALNETS
END DESIGN
"""

HEADER = ("Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,"
          "Current\n")

# Rail 0.44 um at 1 mA/um, via of two 0.19 um cuts at 0.4 mA/um2, strap 1 um at 1.5 mA/um from the table.
# As in the solver's output, the via's ends sit on nodes of the rail and the strap beside it.
GOOD = {
    "rail": "Metal1,1.0000,4.0000,Metal1,10.0000,4.0000,3.0e-4\n",
    "via": "Metal1,9.0000,4.0000,Metal2,10.0000,5.5000,2.6e-5\n",
    "strap": "Metal2,10.0000,4.0000,Metal2,10.0000,15.0000,1.4e-3\n",
    "finger": "Metal1,4.9000,4.0000,Metal1,4.9000,2.7000,1.5e-4\n",
}


def run(tmp_path, pieces, design=DEF):
    (tmp_path / "tech.lef").write_text(TECH)
    (tmp_path / "cells.lef").write_text(CELLS)
    (tmp_path / "grid.def").write_text(design)
    (tmp_path / "VDD.current.csv").write_text(HEADER + "".join(pieces.values()))
    result = subprocess.run(
        [sys.executable, str(CHECK), str(tmp_path / "VDD.current.csv"), "--def", str(tmp_path / "grid.def"),
         "--tech-lef", str(tmp_path / "tech.lef"), "--lef", str(tmp_path / "cells.lef")],
        capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_grid_within_limits_passes(tmp_path):
    code, output = run(tmp_path, GOOD)
    assert code == 0, output
    assert "PASS" in output
    assert "Via1" in output and "2 cuts, 0.0722 um2" in output
    assert "0.9003" in output and "0.0325  read as mA per cut" in output
    assert "0.9333" in output


def test_via_over_its_cut_area_fails_though_within_its_cuts(tmp_path):
    code, output = run(tmp_path, dict(GOOD, via="Metal1,9.0000,4.0000,Metal2,10.0000,5.5000,3.3e-5\n"))
    assert code == 1
    assert "FAIL Via1 carries 1.14 times" in output
    assert "0.0413  read as mA per cut" in output


def test_via_cut_unlike_its_rule_fails(tmp_path):
    code, output = run(tmp_path, GOOD, DEF.replace("CUTSIZE 190 190", "CUTSIZE 250 250"))
    assert code == 1
    assert "cuts of 0.250 x 0.250 um, but via rule via1Array gives Via1 cuts of 0.190 x 0.190 um" in output


def test_via_cut_below_layer_width_fails(tmp_path):
    (tmp_path / "tech.lef").write_text(TECH.replace("  DCCURRENTDENSITY AVERAGE 0.4 ;\nEND Via1",
                                                    "  WIDTH 0.25 ;\n  DCCURRENTDENSITY AVERAGE 0.4 ;\nEND Via1"))
    with pytest.raises(ValueError, match="narrower than the layer's WIDTH 0.25"):
        read_tech(tmp_path / "tech.lef")


def test_strap_over_its_table_entry_fails(tmp_path):
    code, output = run(tmp_path, dict(GOOD, strap="Metal2,10.0000,4.0000,Metal2,10.0000,15.0000,1.6e-3\n"))
    assert code == 1
    assert "FAIL Metal2 carries 1.07 times" in output


def test_rail_over_its_width_fails(tmp_path):
    code, output = run(tmp_path, dict(GOOD, rail="Metal1,1.0000,4.0000,Metal1,10.0000,4.0000,4.5e-4\n"))
    assert code == 1
    assert "FAIL Metal1 carries 1.02 times" in output


def test_cell_pin_finger_is_held_to_its_own_width(tmp_path):
    code, output = run(tmp_path, dict(GOOD, finger="Metal1,4.9000,4.0000,Metal1,4.9000,2.7000,2.5e-4\n"))
    assert code == 1
    assert "FAIL Metal1 carries 1.25 times" in output


def test_piece_off_the_grid_fails(tmp_path):
    code, output = run(tmp_path, dict(GOOD, stray="Metal1,1.0000,8.0000,Metal1,3.0000,8.0000,1.0e-6\n"))
    assert code == 1
    assert "lies on no shape" in output


def test_via_with_no_via_fails(tmp_path):
    code, output = run(tmp_path, dict(GOOD, stray="Metal1,2.0000,4.0000,Metal2,2.0000,4.0000,1.0e-6\n"))
    assert code == 1
    assert "matches no via" in output


def test_two_pieces_on_one_via_add_up(tmp_path):
    # Each piece alone is within the via's 0.0289 mA, and together they carry 1.25 times that
    code, output = run(tmp_path, dict(GOOD, twin="Metal1,10.0000,4.0000,Metal2,10.0000,4.0000,1.0e-5\n"))
    assert code == 1
    assert "FAIL Via1 carries 1.25 times" in output
    assert "2 pieces" in output


def test_layer_without_limit_fails(tmp_path):
    code, output = run(tmp_path, dict(GOOD, stray="Metal3,1.0000,4.0000,Metal3,3.0000,4.0000,1.0e-6\n"))
    assert code == 1
    assert "Metal3 has no DCCURRENTDENSITY" in output


def test_table_is_held_at_the_ends_and_linear_between():
    table = [(0.5, 3.0), (1.0, 1.5), (2.0, 1.0)]
    assert lookup(table, 0.2) == 3.0
    assert lookup(table, 1.5) == pytest.approx(1.25)
    assert lookup(table, 5.0) == 1.0
    assert lookup(2.0, 7.0) == 2.0


def test_ihp_limits_are_read_from_the_technology_lef():
    assert IHP_TECH.exists(), f"{IHP_TECH} is missing"
    layers, order, vias, rules = read_tech(IHP_TECH)
    limits = {name: layers[name]["limit"] for name in order}
    assert limits["Metal1"] == 1.0
    assert limits["Metal2"] == 2.0
    assert limits["Via1"] == 0.4
    assert limits["TopVia1"] == 1.4
    assert limits["TopMetal1"] == 15.0
    assert limits["TopVia2"] == 10.0
    assert limits["TopMetal2"] == 16.0
    assert limits["Cont"] is None
    assert order.index("Metal5") < order.index("TopVia1") < order.index("TopMetal1")
    assert (vias["Via1_XX"]["cut_layer"], vias["Via1_XX"]["cuts"]) == ("Via1", 1)
    assert (vias["Via1_DC1B"]["cut_layer"], vias["Via1_DC1B"]["cuts"]) == ("Via1", 2)


def test_ihp_cut_areas_are_read_from_the_technology_lef():
    assert IHP_TECH.exists(), f"{IHP_TECH} is missing"
    layers, order, vias, rules = read_tech(IHP_TECH)
    assert layers["Via1"]["width"] is None
    assert layers["Via2"]["width"] == 0.19
    assert layers["TopVia2"]["width"] == 0.9
    assert vias["Via1_XX"]["cut_area"] == pytest.approx(0.0361)
    assert vias["Via1_DC1B"]["cut_area"] == pytest.approx(0.0722)
    assert vias["TopVia2EWNS"]["cut_area"] == pytest.approx(0.81)
    assert rules["via4Array"]["cut_layer"] == "Via4"
    assert rules["via4Array"]["cut_size"] == pytest.approx((0.19, 0.19))
    assert rules["viagen56"]["cut_size"] == pytest.approx((0.42, 0.42))
    assert rules["viagen67"]["cut_size"] == pytest.approx((0.9, 0.9))


def test_piece_on_a_via_array_metal_passes(tmp_path):
    # Four cuts reach past the 1 um strap, and the solver puts a Metal2 piece between cuts there
    design = DEF.replace("+ ROWCOL 1 2", "+ ROWCOL 1 4")
    pieces = dict(GOOD, array="Metal2,9.3000,4.0000,Metal2,9.4500,4.0000,1.0e-5\n")
    code, output = run(tmp_path, pieces, design)
    assert code == 0, output


def test_piece_beside_a_via_array_fails(tmp_path):
    design = DEF.replace("+ ROWCOL 1 2", "+ ROWCOL 1 4")
    pieces = dict(GOOD, array="Metal2,9.0000,4.0000,Metal2,9.1500,4.0000,1.0e-5\n")
    code, output = run(tmp_path, pieces, design)
    assert code == 1
    assert "lies on no shape" in output
