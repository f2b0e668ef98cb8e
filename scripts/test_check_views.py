"""The views check passes a small consistent set of views and fails each bad copy of one."""

import subprocess
import sys
from pathlib import Path

import pytest

import check_views
from check_views import (CheckError, check_abstract, check_pins, compare, compare_corners, compare_slacks,
                         constraint_sessions, read_figures, read_labels, read_layer_map, read_lef, read_model, read_ports,
                         read_slacks, reference_ports, required_files, sdc_lines)

SCRIPT = Path(__file__).with_name("check_views.py")

LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ppr
  FOREIGN ppr 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN adc_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.0000 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2 0 2.2 1 ;
    END
  END adc_data[0]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.0000 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.6292 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  5 0 5.2 1 ;
    END
  END clk
  PIN trig_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.0000 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  19 5 20 5.2 ;
    END
  END trig_data[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  0 2 20 4 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  0 6 20 8 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT 0 0 20 10 ;
    LAYER Metal2 ;
     RECT 0 1.21 20 10 ;
    LAYER Metal3 ;
     RECT 0 0 18.79 10 ;
    LAYER Metal4 ;
     RECT 0 0 20 10 ;
    LAYER Metal5 ;
     RECT 0 0 20 10 ;
    LAYER TopMetal1 ;
     RECT 0 0 20 10 ;
  END
END ppr

END LIBRARY
"""

MODEL = """library (ppr_slow_1p08V_125C) {
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  nom_voltage : 1.08;
  voltage_map (VDD, 1.08);
  voltage_map (VSS, 0.0);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00100,  0.02340,  0.03900");
  }
  type ("adc_data") {
    base_type : array;
    bit_width : 1;
  }
  cell ("ppr") {
    area : 200.0
    is_macro_cell : true;
    pg_pin("VDD") {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin("VSS") {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0189;
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("0.96118");
        }
        cell_fall(scalar) {
          values("0.81897");
        }
      }
    }
    bus("adc_data") {
      bus_type : adc_data;
      direction : input;
      capacitance : 0.0000;
    pin("adc_data[0]") {
      direction : input;
      capacitance : 0.0043;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("1.68762");
        }
        fall_constraint(scalar) {
          values("1.64029");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-1.60995");
        }
        fall_constraint(scalar) {
          values("-1.53128");
        }
      }
    }
    }
    bus("trig_data") {
      bus_type : trig_data;
      direction : output;
      capacitance : 0.0000;
    pin("trig_data[0]") {
      direction : output;
      capacitance : 0.0053;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.02340,  0.03900");
          values("3.82130,3.92370,3.99190");
        }
        rise_transition(template_1) {
          index_1("0.00100,  0.02340,  0.03900");
          values("0.02654,0.16054,0.25730");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.02340,  0.03900");
          values("3.82050,3.91140,3.96950");
        }
        fall_transition(template_1) {
          index_1("0.00100,  0.02340,  0.03900");
          values("0.02468,0.13117,0.20822");
        }
      }
    }
    }
  }

}
"""

NETLIST = """module ppr (adc_data,
    clk,
    trig_data);
 input [0:0] adc_data;
 input clk;
 output [0:0] trig_data;

 sg13g2_buf_1 output1 (.A(clk),
    .X(trig_data[0]));
endmodule
"""

LAYER_MAP = """# layer map
Metal2           NET,SPNET,PIN,LEFPIN,VIA     10                 0
Metal2           PIN,LEFPIN                   10                 2
NAME             Metal2/PIN                   10                 25
Metal3           PIN,LEFPIN                   30                 2
NAME             Metal3/PIN                   30                 25
TopMetal2        PIN,LEFPIN                   134                2
NAME             TopMetal2/PIN                134                25
"""

# Pin labels as the flow writes them: name, GDS layer and position in um
LABELS = [("adc_data[0]", 10, 2.1, 0.5), ("clk", 10, 5.1, 0.5), ("trig_data[0]", 30, 19.5, 5.1),
          ("VDD", 134, 10.0, 3.0), ("VSS", 134, 10.0, 7.0)]

# What the timing session prints for these ports: the model's own figures, with a little
# rounding on the outputs
FIGURES = """[INFO ODB-0227] LEF file read
figure adc_data[0] clk setup rise -1.60995
figure adc_data[0] clk hold rise 1.68762
figure adc_data[0] clk setup fall -1.53128
figure adc_data[0] clk hold fall 1.64029
figure trig_data[0] clk output rise 3.92410 load 0.018100
figure trig_data[0] clk output fall 3.91170 load 0.018100
"""

# What a constraints session prints with the flow's functional SDC, a few ports and checks of it
SLACKS = """[INFO ODB-0227] LEF file read
[WARNING STA-1010] No common period was found between clocks clk and hclk.
slack port adc_data[0] setup 3.180012
slack port adc_data[0] hold 0.503911
slack port adc_data[1] setup 3.201554
slack port adc_data[1] hold 0.512300
slack port scan_in[0] setup INF
slack port scan_in[0] hold 0.614656
slack port trig_data[0] setup 3.114457
slack port trig_data[0] hold 0.363461
slack clock clk setup 0.312475
slack clock clk hold 0.120604
slack clock clk output_setup 3.114457
slack clock hclk recovery 8.674606
slack clock unclocked setup 8.134931
"""


def slack_faults(handed_off, flow=SLACKS):
    return compare_slacks(read_slacks(flow), read_slacks(handed_off))[1]


def write_gds(path, labels):
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ppr")
    for name, layer, x, y in labels:
        top.shapes(layout.layer(layer, 25)).insert(db.Text(name, round(x * 1000), round(y * 1000)))
    layout.write(str(path))
    return path


@pytest.fixture(autouse=True)
def named_ports(monkeypatch):
    monkeypatch.setattr(check_views, "INPUTS", ("adc_data[0]",))
    monkeypatch.setattr(check_views, "OUTPUTS", ("trig_data[0]",))


def pin_faults(tmp_path, lef=LEF, model=MODEL, netlist=NETLIST, labels=LABELS):
    pins, *_ = read_lef(lef)
    gds = write_gds(tmp_path / "ppr.gds", labels)
    return check_pins(pins, {"slow": read_model(model)}, read_ports(netlist),
                      read_labels(gds, read_layer_map(LAYER_MAP)))


def timing_faults(model=MODEL, figures=FIGURES):
    parsed = read_model(model)
    ports = reference_ports(parsed)
    return compare(parsed, ports, read_figures(figures, ports))[1]


def test_consistent_views_pass(tmp_path):
    assert pin_faults(tmp_path) == []
    assert check_abstract(*read_lef(LEF)) == []
    assert timing_faults() == []


def test_output_load_is_the_table_point_above_the_pin_capacitance():
    ports = reference_ports(read_model(MODEL))
    assert ports[0] == ("adc_data[0]", "clk", 0.0, None)
    name, clock, load, point = ports[1]
    assert (name, clock, point) == ("trig_data[0]", "clk", 1)
    assert load == pytest.approx(0.0234 - 0.0053)


def test_renamed_pin_fails(tmp_path):
    faults = pin_faults(tmp_path, model=MODEL.replace('pin("adc_data[0]")', 'pin("adc_data[1]")'))
    assert any("LEF only: adc_data[0]" in fault for fault in faults)
    assert any("slow Liberty only: adc_data[1]" in fault for fault in faults)


def test_direction_mismatch_fails(tmp_path):
    faults = pin_faults(tmp_path, netlist=NETLIST.replace(" input clk;", " output clk;"))
    assert faults == ["clk is input in the LEF, output in the netlist"]


def test_missing_supply_pin_fails(tmp_path):
    model = MODEL.replace('pg_pin("VSS")', 'pin("VSS")').replace("pg_type : primary_ground;", "direction : input;")
    faults = pin_faults(tmp_path, model=model)
    assert any("supply pins" in fault for fault in faults)
    assert any("slow Liberty only: VSS" in fault for fault in faults)


def test_gds_label_off_its_pin_fails(tmp_path):
    moved = [("clk", 10, 7.0, 0.5) if name == "clk" else (name, layer, x, y) for name, layer, x, y in LABELS]
    assert pin_faults(tmp_path, labels=moved) == ["GDS label clk on Metal2 at (7, 0.5) lies on no LEF shape of the pin"]
    wrong_layer = [("clk", 30, 5.1, 0.5) if name == "clk" else label for label in LABELS for name in [label[0]]]
    assert len(pin_faults(tmp_path, labels=wrong_layer)) == 1
    unlabelled = [label for label in LABELS if label[0] != "trig_data[0]"]
    assert pin_faults(tmp_path, labels=unlabelled) == ["LEF only: trig_data[0]"]


def test_shifted_arc_fails():
    shifted = MODEL.replace('values("-1.60995")', 'values("-1.60395")')
    assert timing_faults(model=shifted) == [
        "adc_data[0] setup rise on clk: model -1.6039 ns, layout -1.6099 ns"]
    within = MODEL.replace('values("-1.60995")', 'values("-1.60595")')
    assert timing_faults(model=within) == []
    slower = MODEL.replace("3.82050,3.91140", "3.82050,3.92140")
    assert timing_faults(model=slower) == ["trig_data[0] output fall on clk: model 3.9214 ns, layout 3.9117 ns"]


def test_abstract_faults():
    assert check_abstract(*read_lef(LEF.replace("    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;\n", ""))) == [
        "LEF pin trig_data[0] has no ANTENNAGATEAREA or no ANTENNADIFFAREA"]
    assert check_abstract(*read_lef(LEF.replace("ANTENNAGATEAREA 0.1807", "ANTENNAGATEAREA 0"))) == [
        "LEF input adc_data[0] has no gate area"]
    supply_low = LEF.replace("      LAYER TopMetal2 ;\n        RECT  0 2 20 4 ;",
                             "      LAYER Metal5 ;\n        RECT  0 2 20 4 ;")
    assert check_abstract(*read_lef(supply_low)) == ["LEF supply pin VDD is not on TopMetal2 alone"]
    open_top = LEF.replace("    LAYER TopMetal1 ;\n     RECT 0 0 20 10 ;\n", "")
    assert len(check_abstract(*read_lef(open_top))) == 1
    inside = LEF.replace("RECT  19 5 20 5.2 ;", "RECT  18 5 19 5.2 ;")
    assert check_abstract(*read_lef(inside)) == ["LEF pin trig_data[0] does not reach the macro's edge"]


@pytest.mark.parametrize("model, message", [
    (MODEL.replace("timing_type : hold_rising;", "timing_type : skew_rising;"), "unparsed timing type"),
    (MODEL.replace('values("1.68762");', 'values("1.68x62");'), "unparsed numbers"),
    (MODEL.replace('values("3.82130,3.92370,3.99190");', 'values("3.82130,3.92370");'), "values for its index"),
    (MODEL.replace("    pg_pin(\"VDD\") {", "    leakage_power() {\n    }\n    pg_pin(\"VDD\") {"), "unparsed group"),
])
def test_unparsed_model_fails(model, message):
    with pytest.raises(CheckError, match=message):
        read_model(model)


def test_unparsed_abstract_fails():
    with pytest.raises(CheckError, match="unparsed LEF statement"):
        read_lef(LEF.replace("    USE GROUND ;\n", "    USE GROUND ;\n    NETEXPR \"gnd VSS\" ;\n"))
    with pytest.raises(CheckError, match="no END"):
        read_lef(LEF.replace("END ppr\n\nEND LIBRARY\n", ""))


def test_missing_or_unparsed_figures_fail():
    ports = reference_ports(read_model(MODEL))
    with pytest.raises(CheckError, match="no figure for trig_data\\[0\\] output fall"):
        read_figures("\n".join(FIGURES.splitlines()[:-1]), ports)
    with pytest.raises(CheckError, match="unparsed figure line"):
        read_figures(FIGURES.replace("setup rise -1.60995", "setup rise nan"), ports)
    with pytest.raises(CheckError, match="given twice"):
        read_figures(FIGURES + "figure adc_data[0] clk hold fall 1.64029\n", ports)


def test_handed_off_sdc_with_the_same_slacks_passes():
    rows, faults = compare_slacks(read_slacks(SLACKS), read_slacks(SLACKS))
    assert faults == []
    assert ("port", "adc_data", "setup", 2, 3.180012, 3.180012, 0.0) in rows
    assert ("port", "scan_in", "setup", 1, float("inf"), float("inf"), 0.0) in rows
    assert rows[0][:3] == ("clock", "clk", "hold")
    within = SLACKS.replace("adc_data[1] setup 3.201554", "adc_data[1] setup 3.202354")
    assert slack_faults(within) == []
    beyond = SLACKS.replace("adc_data[1] setup 3.201554", "adc_data[1] setup 3.203054")
    assert len(slack_faults(beyond)) == 1


def test_changed_port_delay_fails():
    # adc_data[1] with a max input delay of 3.35 ns instead of 3.3
    later = SLACKS.replace("adc_data[1] setup 3.201554", "adc_data[1] setup 3.151554")
    assert slack_faults(later) == ["port adc_data[1] setup: flow SDC 3.2016 ns, handed-off 3.1516 ns"]
    # scan_in[0] with its false path lost
    timed = SLACKS.replace("scan_in[0] setup INF", "scan_in[0] setup 28.150600")
    assert slack_faults(timed) == ["port scan_in[0] setup: flow SDC inf ns, handed-off 28.1506 ns"]


def test_changed_clock_uncertainty_fails():
    # Setup uncertainty of clk at 0.26 ns instead of 0.25, which every setup check on clk sees
    tighter = SLACKS
    for figure in ("adc_data[0] setup 3.180012", "adc_data[1] setup 3.201554", "clk setup 0.312475"):
        name, check, value = figure.split()
        tighter = tighter.replace(figure, f"{name} {check} {float(value) - 0.01:.6f}")
    clock, port = slack_faults(tighter)
    assert clock == "clock clk setup: flow SDC 0.3125 ns, handed-off 0.3025 ns"
    assert port.startswith("port adc_data[") and port.endswith("(the most apart of 2 adc_data bits)")


def test_missing_or_unparsed_slacks_fail():
    assert slack_faults(SLACKS.replace("slack clock unclocked setup 8.134931\n", "")) == [
        "flow SDC only: clock unclocked setup"]
    with pytest.raises(CheckError, match="unparsed slack line"):
        read_slacks(SLACKS.replace("hold 0.503911", "hold nan"))
    with pytest.raises(CheckError, match="given twice"):
        read_slacks(SLACKS + "slack port adc_data[0] hold 0.503911\n")
    with pytest.raises(CheckError, match="no slack of a clock"):
        read_slacks("\n".join(line for line in SLACKS.splitlines() if "slack clock" not in line))


def corner_slacks(changed=None, dropped=None):
    """Slacks of both SDCs in both modes at every corner, the same everywhere except the handed-off
    SDC of one corner and mode given as changed text, and the dropped session left out."""
    slacks = {}
    for corner in ("slow", "typ", "fast"):
        for mode in ("func", "shift"):
            for side in ("flow", "handed-off"):
                text = changed[1] if changed and changed[0] == (corner, mode) and side == "handed-off" else SLACKS
                slacks[(corner, mode, side)] = read_slacks(text)
    if dropped:
        del slacks[dropped]
    return slacks


def test_handed_off_sdcs_agreeing_at_every_corner_pass():
    rows, apart, faults = compare_corners(corner_slacks(), ("func", "shift"))
    assert faults == []
    assert list(apart) == [(corner, mode) for corner in ("slow", "typ", "fast") for mode in ("func", "shift")]
    assert set(apart.values()) == {0.0}
    assert {row[:2] for row in rows} == set(apart)
    assert sdc_lines(apart)[2] == "func SDC at typ: handed-off against the flow's, most apart 0.0 ps, within 1 ps"
    # 0.8 ps apart at fast is within the bound
    within = SLACKS.replace("trig_data[0] setup 3.114457", "trig_data[0] setup 3.115257")
    assert compare_corners(corner_slacks(changed=(("fast", "shift"), within)), ("func", "shift"))[2] == []


@pytest.mark.parametrize("corner", ["typ", "fast"])
def test_handed_off_sdc_beyond_the_bound_at_typ_or_fast_fails(corner):
    # A reference register on clk 3.8 ps from the one the flow's SDC picks at that corner
    later = SLACKS.replace("trig_data[0] setup 3.114457", "trig_data[0] setup 3.118257")
    later = later.replace("clk output_setup 3.114457", "clk output_setup 3.118257")
    _, apart, faults = compare_corners(corner_slacks(changed=((corner, "func"), later)), ("func", "shift"))
    assert faults == [f"func SDC at {corner}: clock clk output_setup: flow SDC 3.1145 ns, handed-off 3.1183 ns",
                      f"func SDC at {corner}: port trig_data[0] setup: flow SDC 3.1145 ns, handed-off 3.1183 ns"]
    assert apart[(corner, "func")] == pytest.approx(0.0038)
    assert [key for key, most in apart.items() if most != 0.0] == [(corner, "func")]
    assert f"func SDC at {corner}: handed-off against the flow's, most apart 3.8 ps, beyond 1 ps" in sdc_lines(apart)


@pytest.mark.parametrize("session, fault", [
    (("typ", "shift", "handed-off"), "shift SDC at typ: no slacks with the handed-off SDC"),
    (("fast", "func", "flow"), "func SDC at fast: no slacks with the flow SDC"),
])
def test_missing_corner_fails(session, fault):
    rows, apart, faults = compare_corners(corner_slacks(dropped=session), ("func", "shift"))
    assert faults == [fault]
    assert apart[session[:2]] is None
    assert not any(row[:2] == session[:2] for row in rows)
    assert f"{session[1]} SDC at {session[0]}: handed-off against the flow's, no figure" in sdc_lines(apart)
    # A mode left out of every corner fails at each of them
    faults = compare_corners({key: value for key, value in corner_slacks().items() if key[1] != "shift"},
                             ("func", "shift"))[2]
    assert faults == [f"shift SDC at {corner}: no slacks with the flow or the handed-off SDC"
                      for corner in ("slow", "typ", "fast")]


def test_missing_view_fails(tmp_path):
    views = tmp_path / "views"
    views.mkdir()
    (views / "ppr.lef").write_text(LEF)
    result = subprocess.run([sys.executable, SCRIPT, views, "--odb", tmp_path / "6_final.odb", "--tech-lef",
                             tmp_path / "tech.lef", "--lef", tmp_path / "cells.lef", "--liberty",
                             f"slow={tmp_path / 'slow.lib'}", "--sdc", tmp_path / "views.sdc", "--mode-sdc",
                             f"func={tmp_path / 'func.sdc'}", "--layer-map", tmp_path / "map"],
                            capture_output=True, text=True)
    assert result.returncode != 0
    assert "FAIL missing" in result.stderr
    assert "ppr.gds" in result.stderr and "ppr_slow_1p08V_125C.lib" in result.stderr
    assert "ppr_func_slow_1p08V_125C.sdc" in result.stderr and "ppr_shift_fast_1p32V_m40C.sdc" in result.stderr
    assert str(tmp_path / "func.sdc") in result.stderr and "the shift SDC" in result.stderr
    # Liberty given for the slow corner alone
    assert "ppr_typ_1p20V_25C.spef" in result.stderr and "ppr_fast_1p32V_m40C.lib" in result.stderr
    assert ", typ, fast, the shift SDC" in result.stderr


def check_command(tmp_path, views):
    inputs = {name: tmp_path / name for name in ("6_final.odb", "tech.lef", "cells.lef", "views.sdc", "func.sdc",
                                                 "shift.sdc", "map", "slow.lib", "typ.lib", "fast.lib")}
    for file in inputs.values():
        file.write_text("x\n")
    return [sys.executable, SCRIPT, views, "--odb", inputs["6_final.odb"], "--tech-lef", inputs["tech.lef"], "--lef",
            inputs["cells.lef"], *[argument for corner in ("slow", "typ", "fast")
                                   for argument in ("--liberty", f"{corner}={inputs[corner + '.lib']}")],
            "--sdc", inputs["views.sdc"], "--mode-sdc", f"func={inputs['func.sdc']}", "--mode-sdc",
            f"shift={inputs['shift.sdc']}", "--layer-map", inputs["map"]]


@pytest.mark.parametrize("left_out", ["ppr_func_typ_1p20V_25C.sdc", "ppr_shift_fast_1p32V_m40C.sdc"])
def test_missing_corner_sdc_fails(tmp_path, left_out):
    views = tmp_path / "views"
    for file in required_files(views):
        file.parent.mkdir(parents=True, exist_ok=True)
        if file.name != left_out:
            file.write_text("x\n")
    result = subprocess.run(check_command(tmp_path, views), capture_output=True, text=True)
    assert result.returncode != 0
    assert result.stderr.strip() == f"FAIL missing {views / left_out}"


HANDED_OFF_SDC = """current_design ppr
create_clock -name clk -period 8.3166 [get_ports {clk}]
set_input_delay 3.3000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {pedestal_word[2]$_DFF_PN0_/CLK}] [get_ports {adc_data[0]}]
"""


def test_each_corner_is_timed_with_its_own_handed_off_sdc(tmp_path):
    for mode in ("func", "shift"):
        for corner in ("slow", "typ", "fast"):
            (tmp_path / f"ppr_{mode}_{check_views.CORNERS[corner][0]}.sdc").write_text(HANDED_OFF_SDC)
    flow = {"func": tmp_path / "func.sdc", "shift": tmp_path / "shift.sdc"}
    sdcs, faults = constraint_sessions(tmp_path, flow)
    assert faults == []
    assert len(sdcs) == 12
    assert sdcs[("typ", "func", "flow")] == flow["func"]
    assert sdcs[("typ", "func", "handed-off")] == tmp_path / "ppr_func_typ_1p20V_25C.sdc"
    assert sdcs[("fast", "shift", "handed-off")] == tmp_path / "ppr_shift_fast_1p32V_m40C.sdc"
    # A corner's SDC that calls the sign-off procedure is not timed, so its corner has no slacks
    (tmp_path / "ppr_shift_fast_1p32V_m40C.sdc").write_text(HANDED_OFF_SDC + "set compute [at_mean_arrival clk]\n")
    sdcs, faults = constraint_sessions(tmp_path, flow)
    assert faults == ["ppr_shift_fast_1p32V_m40C.sdc does not stand alone: line 4: set, line 4: at_mean_arrival"]
    assert [key for key in sdcs if key[:2] == ("fast", "shift")] == []
    slacks = {key: read_slacks(SLACKS) for key in sdcs}
    assert compare_corners(slacks, ("func", "shift"))[2] == [
        "shift SDC at fast: no slacks with the flow or the handed-off SDC"]
