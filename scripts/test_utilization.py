"""The utilization check on a small core: one SRAM, logic cells, and fill, decap and taps left out."""

import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).with_name("utilization.py")

# Ten rows of 250 sites make a core of 120 x 37.8 um (4,536 um2)
LEF = """VERSION 5.8 ;
SITE CoreSite
  CLASS CORE ;
  SIZE 0.48 BY 3.78 ;
END CoreSite
MACRO sram_block
  CLASS BLOCK ;
  SIZE 20 BY 37.8 ;
END sram_block
MACRO logic_cell
  CLASS CORE ;
  SIZE 4.8 BY 3.78 ;
END logic_cell
MACRO diode_cell
  CLASS CORE ANTENNACELL ;
  SIZE 0.96 BY 3.78 ;
END diode_cell
MACRO fill_cell
  CLASS CORE SPACER ;
  SIZE 0.96 BY 3.78 ;
END fill_cell
MACRO decap_cell
  CLASS CORE SPACER ;
  SIZE 3.84 BY 3.78 ;
END decap_cell
MACRO tap_cell
  CLASS CORE WELLTAP ;
  SIZE 0.96 BY 3.78 ;
END tap_cell
END LIBRARY
"""


def write_def(path, cells):
    """A DEF with the rows and the given (name, master) components, placed in a stack."""
    rows = "".join(f"ROW ROW_{row} CoreSite 10000 {10000 + row * 3780} {'N' if row % 2 == 0 else 'FS'} "
                   f"DO 250 BY 1 STEP 480 0 ;\n" for row in range(10))
    components = "".join(f"    - {name} {master} + PLACED ( {10000 + index} 10000 ) N ;\n"
                         for index, (name, master) in enumerate(cells))
    path.write_text(f"""VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140000 57800 ) ;
{rows}COMPONENTS {len(cells)} ;
{components}END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
""")
    return path


def design(logic):
    """The SRAM, the logic cells and two diodes, with fill, decap and taps that must not count."""
    cells = [("memory", "sram_block")]
    cells += [(f"logic_{i}", "logic_cell") for i in range(logic)]
    cells += [(f"diode_{i}", "diode_cell") for i in range(2)]
    cells += [(f"fill_{i}", "fill_cell") for i in range(300)]
    cells += [(f"decap_{i}", "decap_cell") for i in range(40)]
    cells += [(f"tap_{i}", "tap_cell") for i in range(20)]
    return cells


def run(tmp_path, cells, *options):
    (tmp_path / "cells.lef").write_text(LEF)
    write_def(tmp_path / "small.def", cells)
    result = subprocess.run([sys.executable, str(CHECK), str(tmp_path / "small.def"), "--lef",
                             str(tmp_path / "cells.lef"), *options], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_design_at_target_passes(tmp_path):
    # (756 + 97 x 18.144 + 2 x 3.6288) / 4,536 = 55.63%
    code, output = run(tmp_path, design(97))
    assert code == 0, output
    assert "core: (10.00, 10.00) to (130.00, 47.80), 120.00 x 37.80 um = 4,536 um2" in output
    assert "macros: 1 instances, 756 um2" in output
    assert "standard cells: 99 instances, 1,767 um2" in output
    assert "excluded, class CORE SPACER: 340 instances, 1,669 um2 (decap_cell, fill_cell)" in output
    assert "excluded, class CORE WELLTAP: 20 instances, 73 um2 (tap_cell)" in output
    assert "PASS utilization 55.63%" in output


def test_design_over_the_tolerance_fails(tmp_path):
    # Eleven more logic cells add 4.40 points
    code, output = run(tmp_path, design(108))
    assert code == 1
    assert "FAIL utilization 60.03% is outside 56% +- 2 points" in output


def test_tolerance_and_target_are_arguments(tmp_path):
    code, output = run(tmp_path, design(108), "--tolerance", "4.5")
    assert code == 0, output
    code, output = run(tmp_path, design(97), "--target", "60")
    assert code == 1
    assert "outside 60% +- 2 points" in output


def test_cell_without_lef_fails(tmp_path):
    code, output = run(tmp_path, design(97) + [("stray", "unknown_cell")])
    assert code == 1
    assert "FAIL no LEF for unknown_cell" in output


def test_design_without_rows_fails(tmp_path):
    (tmp_path / "cells.lef").write_text(LEF)
    path = write_def(tmp_path / "small.def", design(97))
    path.write_text("".join(line for line in path.read_text().splitlines(True) if not line.startswith("ROW")))
    result = subprocess.run([sys.executable, str(CHECK), str(path), "--lef", str(tmp_path / "cells.lef")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "has no rows" in result.stdout + result.stderr


def test_database_that_cannot_be_read_fails(tmp_path):
    (tmp_path / "cells.lef").write_text(LEF)
    result = subprocess.run([sys.executable, str(CHECK), str(tmp_path / "missing.odb"), "--lef",
                             str(tmp_path / "cells.lef"), "--work", str(tmp_path / "work")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL OpenROAD could not write the DEF" in result.stdout + result.stderr
