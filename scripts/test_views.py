"""The views script sums antenna areas, opens the obstructions at the pins and marks supply pins."""

import subprocess
import sys
from pathlib import Path

import pytest

from check_views import check_abstract, read_lef, read_model
from views import (ViewError, bit_ranges, cell_antennas, finish_abstract, finish_model, foreign_commands, hand_off_sdcs,
                   layer_spacing, port_antennas, standalone)

SCRIPT = Path(__file__).with_name("views.py")

CELLS = """MACRO sg13g2_buf_1
  PIN A
    DIRECTION INPUT ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal1 ;
  END A
  PIN X
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.7086 LAYER Metal1 ;
  END X
END sg13g2_buf_1
MACRO sg13g2_buf_4
  PIN A
    DIRECTION INPUT ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.3146 LAYER Metal1 ;
  END A
END sg13g2_buf_4
MACRO sg13g2_antennanp
  PIN A
    DIRECTION INPUT ;
    ANTENNADIFFAREA 2.0154 LAYER Metal1 ;
  END A
END sg13g2_antennanp
"""

CONNECTIONS = """port\tclk\tINPUT
pin\tclk\tclkbuf_0\tsg13g2_buf_4\tA
pin\tclk\tdelaybuf_0\tsg13g2_buf_4\tA
port\ty\tOUTPUT
pin\ty\toutput1\tsg13g2_buf_1\tX
pin\ty\tsense\tsg13g2_buf_1\tA
"""

TECH = """LAYER Metal2
  TYPE ROUTING ;
  SPACINGTABLE
  PARALLELRUNLENGTH 0.00    1.00    10.00
  WIDTH 0.00        0.21    0.21    0.21
  WIDTH 0.39        0.21    0.24    0.24 ;
END Metal2
LAYER TopMetal1
  TYPE ROUTING ;
  SPACING 1.64 ;
END TopMetal1
"""

# As write_abstract_lef writes it: no antenna data, obstructions shape by shape
ABSTRACT = """VERSION 5.8 ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ppr
  FOREIGN ppr 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  5 0 5.2 1 ;
    END
  END clk
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  19 5 20 5.2 ;
    END
  END y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  0 2 20 4 ;
    END
  END VDD
  OBS
    LAYER Metal2 ;
     RECT  6 2 7 3 ;
    LAYER TopMetal2 ;
     RECT  0 0 20 10 ;
  END
END ppr

END LIBRARY
"""

SPACINGS = {"Metal1": 0.18, "Metal2": 0.21, "Metal3": 0.21, "Metal4": 0.21, "Metal5": 0.21, "TopMetal1": 1.64}

MODEL = """library (ppr_fast_1p32V_m40C) {
  nom_voltage                    : 1.32;

  cell ("ppr") {
    pin("VDD") {
      direction : input;
      capacitance : 0.0000;
    }
    pin("clk") {
      direction : input;
      capacitance : 0.0189;
    }
  }
}
"""


def test_port_areas_sum_the_cell_pins_on_the_net(tmp_path):
    (tmp_path / "cells.lef").write_text(CELLS)
    areas = port_antennas(CONNECTIONS, cell_antennas([tmp_path / "cells.lef"]))
    assert areas["clk"] == pytest.approx([0.6292, 0.0])
    assert areas["y"] == pytest.approx([0.1807, 0.7086])


def test_antenna_diode_adds_diffusion_only(tmp_path):
    (tmp_path / "cells.lef").write_text(CELLS)
    connections = CONNECTIONS + "pin\tclk\tdiode\tsg13g2_antennanp\tA\n"
    areas = port_antennas(connections, cell_antennas([tmp_path / "cells.lef"]))
    assert areas["clk"] == pytest.approx([0.6292, 2.0154])


def test_port_areas_need_every_cell_pin(tmp_path):
    (tmp_path / "cells.lef").write_text(CELLS)
    cells = cell_antennas([tmp_path / "cells.lef"])
    with pytest.raises(ViewError, match="no LEF pin sg13g2_buf_4/X"):
        port_antennas(CONNECTIONS + "pin\tclk\tspare\tsg13g2_buf_4\tX\n", cells)
    cells[("sg13g2_buf_4", "A")]["gate"] = 0.0
    with pytest.raises(ViewError, match="no gate area"):
        port_antennas(CONNECTIONS, cells)


def test_spacing_is_the_widest_for_a_narrow_neighbour(tmp_path):
    (tmp_path / "tech.lef").write_text(TECH)
    assert layer_spacing(tmp_path / "tech.lef", "Metal2") == pytest.approx(0.21)
    assert layer_spacing(tmp_path / "tech.lef", "TopMetal1") == pytest.approx(1.64)


def test_finished_abstract_has_antennas_and_open_pins():
    text, pins = finish_abstract(ABSTRACT, {"clk": [0.6292, 0.0], "y": [0.1807, 0.7086]}, SPACINGS)
    lef_pins, obstructions, size = read_lef(text)
    assert check_abstract(lef_pins, obstructions, size) == []
    assert (lef_pins["clk"]["gate"], lef_pins["clk"]["diff"]) == (0.6292, 0.0)
    assert "TopMetal2" not in obstructions

    # Each obstruction covers the outline less a notch of one spacing around the pins on its layer
    def area(boxes):
        return sum((right - left) * (top - bottom) for left, bottom, right, top in boxes)

    assert area(obstructions["Metal1"]) == pytest.approx(200)
    assert area(obstructions["Metal2"]) == pytest.approx(200 - (0.2 + 0.42) * 1.21)
    assert area(obstructions["Metal3"]) == pytest.approx(200 - 1.21 * (0.2 + 0.42))
    for left, bottom, right, top in obstructions["Metal2"]:
        assert right <= 4.79 + 1e-9 or left >= 5.41 - 1e-9 or bottom >= 1.21 - 1e-9


def test_abstract_faults_stop_the_views():
    with pytest.raises(ViewError, match="ports and abstract pins differ: y"):
        finish_abstract(ABSTRACT, {"clk": [0.6292, 0.0]}, SPACINGS)
    with pytest.raises(ViewError, match="supply pins"):
        finish_abstract(ABSTRACT.replace("LAYER TopMetal2 ;\n        RECT  0 2", "LAYER Metal5 ;\n        RECT  0 2"),
                        {"clk": [0.6292, 0.0], "y": [0.1807, 0.7086]}, SPACINGS)


def test_supply_pins_become_pg_pins():
    pins = {"VDD": {"use": "POWER"}, "clk": {"use": "SIGNAL"}}
    model = read_model(finish_model(MODEL, pins))
    assert model["supplies"] == {"VDD": "primary_power"}
    assert list(model["pins"]) == ["clk"]
    assert "voltage_map (VDD, 1.32);" in finish_model(MODEL, pins)
    with pytest.raises(ViewError, match="not a plain input"):
        finish_model(MODEL.replace("capacitance : 0.0000;", "timing() {\n      }"), pins)


def test_bits_join_into_ranges():
    names = [f"a[{bit}]" for bit in (0, 1, 2, 5)] + ["clk", "b[7]"]
    assert bit_ranges(names) == ["a[2:0]", "a[5]", "b[7]", "clk"]


# As write_sdc writes it: register names with $ and brackets in braces, lists split over lines
WRITTEN_SDC = """###############################################################################
# Created by write_sdc
###############################################################################
current_design ppr
create_clock -name clk -period 8.3166 [get_ports {clk}]
set_clock_uncertainty -setup 0.2500 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 3.3000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {lanes[3].lane.sel_peak_armed$_DFFE_PN0P_/CLK}] [get_ports {adc_data[0]}]
set_max_delay -ignore_clock_latency\\
    -from [get_ports {rst_n}] 8.3166
set_false_path -setup\\
    -from [list [get_ports {scan_in[0]}]\\
           [get_ports {scan_in[1]}]]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 [get_ports {scan_in[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_timing_derate -early 0.9500
"""


def test_written_sdc_stands_alone():
    assert foreign_commands(WRITTEN_SDC) == []
    assert foreign_commands("set sdc_version 2.1\n" + WRITTEN_SDC) == []
    assert standalone(WRITTEN_SDC, "ppr_func.sdc") == WRITTEN_SDC


def test_sdc_that_sources_a_file_stops_the_views():
    sourced = WRITTEN_SDC.replace("current_design ppr\n", "current_design ppr\nsource /opt/signoff/sdc.tcl\n")
    assert foreign_commands(sourced) == ["line 5: source"]
    with pytest.raises(ViewError, match="ppr_func.sdc does not stand alone: line 5: source"):
        standalone(sourced, "ppr_func.sdc")


def written_sdcs(folder, left_out=None):
    """The timer's SDC of each mode and corner, each naming its corner in its reference pin."""
    folder.mkdir()
    for mode in ("func", "shift"):
        for corner in ("slow", "typ", "fast"):
            if (mode, corner) != left_out:
                (folder / f"{mode}_{corner}.sdc").write_text(WRITTEN_SDC.replace("lanes[3]", f"{corner}.lanes[3]"))
    return folder


def test_each_corner_hands_off_its_own_sdc(tmp_path):
    out = tmp_path / "views"
    out.mkdir()
    names = hand_off_sdcs(written_sdcs(tmp_path / "logs"), out, ("func", "shift"))
    assert names == ["ppr_func_slow_1p08V_125C.sdc", "ppr_func_typ_1p20V_25C.sdc", "ppr_func_fast_1p32V_m40C.sdc",
                     "ppr_shift_slow_1p08V_125C.sdc", "ppr_shift_typ_1p20V_25C.sdc", "ppr_shift_fast_1p32V_m40C.sdc"]
    assert sorted(path.name for path in out.iterdir()) == sorted(names)
    assert "{typ.lanes[3].lane.sel_peak_armed" in (out / "ppr_shift_typ_1p20V_25C.sdc").read_text()
    assert "{fast.lanes[3].lane.sel_peak_armed" in (out / "ppr_func_fast_1p32V_m40C.sdc").read_text()


@pytest.mark.parametrize("left_out", [("func", "typ"), ("shift", "fast")])
def test_missing_corner_sdc_stops_the_views(tmp_path, left_out):
    out = tmp_path / "views"
    out.mkdir()
    with pytest.raises(ViewError, match=rf"^the timer wrote no SDC for {left_out[0]} at {left_out[1]}$"):
        hand_off_sdcs(written_sdcs(tmp_path / "logs", left_out), out, ("func", "shift"))
    assert list(out.iterdir()) == []


def test_corner_sdc_that_sources_a_file_stops_the_views(tmp_path):
    logs = written_sdcs(tmp_path / "logs")
    (logs / "shift_fast.sdc").write_text("source /opt/signoff/sdc.tcl\n" + WRITTEN_SDC)
    out = tmp_path / "views"
    out.mkdir()
    with pytest.raises(ViewError, match=r"ppr_shift_fast_1p32V_m40C.sdc does not stand alone: line 1: source"):
        hand_off_sdcs(logs, out, ("func", "shift"))


@pytest.mark.parametrize("line, found", [
    ("set compute [at_mean_arrival clk]", ["line 1: set", "line 1: at_mean_arrival"]),
    ("set_input_delay {*}$compute -max 3.3 [get_ports {adc_strobe}]", ["line 1: $compute"]),
    ("set_load 0.01 [all_outputs]; puts done", ["line 1: puts"]),
    ("if {1} {\n  set_propagated_clock [all_clocks]\n}", ["line 1: if"]),
    ("set_input_delay 1 -clock clk [get_ports [mean_clock_arrival clk]]", ["line 1: mean_clock_arrival"]),
    ("set_load 0.01 [get_ports {trig_data[0]}", ["line 1: unbalanced braces or brackets"]),
])
def test_tcl_beyond_sdc_is_found(line, found):
    assert foreign_commands(line) == found


@pytest.mark.parametrize("left_out", ["typ", "fast"])
def test_missing_corner_stops_the_views(tmp_path, left_out):
    liberty = [argument for corner in ("slow", "typ", "fast") if corner != left_out
               for argument in ("--liberty", f"{corner}={tmp_path / corner}.lib")]
    result = subprocess.run([sys.executable, SCRIPT, "--results", tmp_path / "results", "--out", tmp_path / "views",
                             "--power", tmp_path / "power", "--tech-lef", tmp_path / "tech.lef", "--lef",
                             tmp_path / "cells.lef", *liberty, "--sdc", f"func={tmp_path / 'func.sdc'}", "--sdc",
                             f"shift={tmp_path / 'shift.sdc'}", "--model-sdc", tmp_path / "views.sdc"],
                            capture_output=True, text=True)
    assert result.returncode != 0
    assert result.stderr.strip() == f"FAIL no Liberty or SDC given for {left_out}"
    assert not (tmp_path / "views").exists()
