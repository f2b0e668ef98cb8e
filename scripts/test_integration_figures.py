"""The integration figures on a small block: two straps per rail, a few pins and two corners."""

import json

import pytest

import integration_figures
from integration_figures import FigureError, end_fed_drop

SITES = """VERSION 5.8 ;
SITE CoreSite
  CLASS CORE ;
  SIZE 0.48 BY 3.78 ;
END CoreSite
END LIBRARY
"""

TECH = """VERSION 5.8 ;
LAYER TopMetal1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  RESISTANCE RPERSQ 0.021 ;
END TopMetal1
LAYER TopVia2
  TYPE CUT ;
END TopVia2
LAYER TopMetal2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  RESISTANCE RPERSQ 0.02 ;
END TopMetal2
END LIBRARY
"""

# Die of 100 x 60 um, two rows of 100 sites from (10, 10)
PINS = {
    "clk": ("INPUT", "Metal2", (50000, 500), (-100, -500, 100, 500)),
    "data_in[0]": ("INPUT", "Metal2", (20000, 500), (-100, -500, 100, 500)),
    "data_in[1]": ("INPUT", "Metal2", (30000, 500), (-100, -500, 100, 500)),
    "data_out[0]": ("OUTPUT", "Metal3", (99500, 40000), (-500, -100, 500, 100)),
}


def strap_ports(y_centre):
    """Three rectangles of a 4 um strap across the die, as the flow writes them."""
    return [(-1000, -2000, 1000, 2000), (-99000, -2000, -97000, 2000), (-99000, -2000, 1000, 2000)], \
        (99000, y_centre)


def write_def(path, pins=PINS, supply_centres=None):
    supply_centres = supply_centres or {"VDD": (20000, 40000), "VSS": (30000, 50000)}
    rows = "".join(f"ROW ROW_{row} CoreSite 10000 {10000 + 3780 * row} N DO 100 BY 1 STEP 480 0 ;\n" for row in range(2))
    statements = []
    for net, centres in supply_centres.items():
        use = "POWER" if net == "VDD" else "GROUND"
        ports = []
        for centre in centres:
            boxes, (x, y) = strap_ports(centre)
            rects = "".join(f"        + LAYER TopMetal2 ( {b[0]} {b[1]} ) ( {b[2]} {b[3]} )\n" for b in boxes)
            ports.append(f"      + PORT\n{rects}        + FIXED ( {x} {y} ) N\n")
        statements.append(f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {use}\n" + "".join(ports) + " ;\n")
    for name, (direction, layer, (x, y), box) in pins.items():
        statements.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n      + PORT\n"
                          f"        + LAYER {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )\n"
                          f"        + FIXED ( {x} {y} ) N ;\n")
    path.write_text(f"""VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
{rows}PINS {len(statements)} ;
{''.join(statements)}END PINS
SPECIALNETS 2 ;
END SPECIALNETS
END DESIGN
""")


HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current\n"


def write_currents(path, vias, header=HEADER):
    """Vias as (x, strap centre y, amperes), with a TopMetal1 segment that does not count."""
    lines = [f"TopMetal1,{x:.4f},{y - 2:.4f},TopMetal2,{x:.4f},{y:.4f},{current:.3e}" for x, y, current in vias]
    lines.append("TopMetal1,10.0000,5.0000,TopMetal1,10.0000,55.0000,9.000e-01")
    path.write_text(header + "\n".join(lines) + "\n")


def ir_log(net, supply, drop):
    return f"""########## IR report #################
Net              : {net}
Corner           : default
Supply voltage   : {supply:.2e} V
Worstcase IR drop: {drop:.2e} V
######################################
"""


def write_sdc(path, reference, clock_period=10.0):
    path.write_text(f"""create_clock -name clk -period {clock_period:.6f} [get_ports {{clk}}]
set_input_delay 0.000000 -clock [get_clocks {{clk}}] -min -add_delay -reference_pin [get_pins {{{reference}}}] [get_ports {{data_in[0]}}]
set_input_delay 3.000000 -clock [get_clocks {{clk}}] -max -add_delay -reference_pin [get_pins {{{reference}}}] [get_ports {{data_in[0]}}]
set_input_delay 0.000000 -clock [get_clocks {{clk}}] -min -add_delay -reference_pin [get_pins {{{reference}}}] [get_ports {{data_in[1]}}]
set_input_delay 3.000000 -clock [get_clocks {{clk}}] -max -add_delay -reference_pin [get_pins {{{reference}}}] [get_ports {{data_in[1]}}]
set_output_delay 0.000000 -clock [get_clocks {{clk}}] -min -add_delay -reference_pin [get_pins {{{reference}}}] [get_ports {{data_out[0]}}]
set_output_delay 4.000000 -clock [get_clocks {{clk}}] -max -add_delay -reference_pin [get_pins {{{reference}}}] [get_ports {{data_out[0]}}]
""")


@pytest.fixture
def block(tmp_path):
    """Inputs of a small block that gives known figures, as a dict of paths and the argument list."""
    write_def(tmp_path / "final.def")
    (tmp_path / "sites.lef").write_text(SITES)
    (tmp_path / "tech.lef").write_text(TECH)
    (tmp_path / "limits.toml").write_text("""[limits]
ir_drop_pct = 2.0

[[corner]]
name = "slow"
role = "slow"

[[corner]]
name = "fast"
role = "fast"
""")
    signoff = tmp_path / "signoff"
    (signoff / "ir").mkdir(parents=True)
    write_currents(signoff / "ir" / "VDD.current.csv", [(50.0, 20.0, 2e-3), (25.0, 40.0, 1e-3), (75.0, 40.0, 1e-3)])
    write_currents(signoff / "ir" / "VSS.current.csv", [(50.0, 30.0, 2e-3), (50.0, 50.0, 2e-3)])
    (signoff / "ir" / "VDD.log").write_text(ir_log("VDD", 1.2, 6.0e-3))
    (signoff / "ir" / "VSS.log").write_text(ir_log("VSS", 0.0, 3.0e-3))
    arrivals = {"clock_arrival_clk_func_slow_ns": 2.0, "clock_arrival_clk_func_fast_ns": 1.0}
    (signoff / "report.json").write_text(json.dumps({"figures": arrivals}))
    for corner in ("slow", "fast"):
        (signoff / "timing" / "func" / corner).mkdir(parents=True)
        write_sdc(signoff / "timing" / "func" / corner / "effective.sdc", "middle_reg/CLK")
    arguments = ["--def", str(tmp_path / "final.def"), "--signoff", str(signoff), "--limits", str(tmp_path / "limits.toml"),
                 "--tech-lef", str(tmp_path / "tech.lef"), "--lef", str(tmp_path / "sites.lef")]
    return {"folder": tmp_path, "signoff": signoff, "arguments": arguments}


def run(block, capsys):
    status = integration_figures.main(block["arguments"])
    return status, capsys.readouterr().out


def test_known_block(block, capsys):
    status, output = run(block, capsys)
    assert status == 0, output
    assert "die: (0.00, 0.00) to (100.00, 60.00), 100.00 x 60.00 um" in output
    assert "core: (10.00, 10.00) to (58.00, 17.56), 48.00 x 7.56 um" in output
    assert "south edge: 3 pins" in output and "east edge: 1 pins" in output
    assert "data_in        input     south  Metal2  0.2 x 1        2       20.00 to     30.00" in output
    assert "VDD: 2 horizontal straps on TopMetal2, 4 um wide, pitch 20 um, centres 20.00 to 40.00 um" in output
    assert "VDD total 4.00 mA" in output and "most loaded strap 2.00 mA" in output

    # 2 mA in the middle of a 100 um strap of 0.005 ohm/um: 2e-3 * 0.005 * 50 * 50 / 100
    assert "     20.00     1       2.000                      0.25" in output

    # 6 mV of 1.2 V is 0.5%, a quarter of the 2% budget, and 1.5% (18 mV) is left
    assert "IR drop VDD: 6.00 mV, 0.500% of 1.2 V" in output
    assert "the block uses 0.500% (VDD), 25.0% of the budget; 1.500% (18.0 mV at 1.2 V) is left" in output

    # Inputs change from the arrival to 3 ns later, outputs settle 4 ns before the next edge
    assert "data_in        input      2 clk      0.000   3.000       2.00 to   5.00       1.00 to   4.00" in output
    assert "data_out       output     1 clk      0.000   4.000       2.00 to   8.00       1.00 to   7.00" in output


def test_end_fed_drop_at_quarter_points():
    strap = {"start": 0.0, "end": 100.0, "width": 4.0}
    # Two equal loads at 25 and 75 um: each end carries one, so the drop between them is flat
    assert end_fed_drop(strap, [(25.0, 1e-3), (75.0, 1e-3)], 0.02) == pytest.approx(1e-3 * 0.005 * 25)


def test_via_off_every_strap_fails(block, capsys):
    write_currents(block["signoff"] / "ir" / "VSS.current.csv", [(50.0, 30.0, 2e-3), (50.0, 50.0, 2e-3),
                                                                  (50.0, 45.0, 1e-3)])
    status, output = run(block, capsys)
    assert status == 1 and "FAIL" in output and "lies on 0 straps" in output


def test_strap_without_current_fails(block, capsys):
    write_currents(block["signoff"] / "ir" / "VSS.current.csv", [(50.0, 30.0, 2e-3)])
    status, output = run(block, capsys)
    assert status == 1 and "no current enters the straps at 50.00 um" in output


def test_current_file_with_other_columns_fails(block, capsys):
    write_currents(block["signoff"] / "ir" / "VDD.current.csv", [(50.0, 20.0, 2e-3)], header="Layer,X,Y,Current\n")
    status, output = run(block, capsys)
    assert status == 1 and "has the columns" in output


def test_ir_log_without_drop_fails(block, capsys):
    (block["signoff"] / "ir" / "VSS.log").write_text("########## IR report #################\nSupply voltage   : 0.00e+00 V\n")
    status, output = run(block, capsys)
    assert status == 1 and "gives no worstcase ir drop" in output


def test_missing_clock_arrival_fails(block, capsys):
    (block["signoff"] / "report.json").write_text(json.dumps({"figures": {"clock_arrival_clk_func_slow_ns": 2.0}}))
    status, output = run(block, capsys)
    assert status == 1 and "no clock_arrival_clk_func_fast_ns" in output


def test_pin_off_the_edge_fails(block, capsys):
    pins = dict(PINS, stray=("INPUT", "Metal2", (50000, 30000), (-100, -500, 100, 500)))
    write_def(block["folder"] / "final.def", pins=pins)
    status, output = run(block, capsys)
    assert status == 1 and "pin stray does not touch the die edge" in output


def test_uneven_straps_fail(block, capsys):
    write_def(block["folder"] / "final.def", supply_centres={"VDD": (20000, 40000, 45000), "VSS": (30000, 50000)})
    status, output = run(block, capsys)
    assert status == 1 and "uneven pitches" in output


def test_two_reference_registers_fail(block, capsys):
    path = block["signoff"] / "timing" / "func" / "fast" / "effective.sdc"
    path.write_text(path.read_text().replace("[get_pins {middle_reg/CLK}] [get_ports {data_out[0]}]",
                                             "[get_pins {other_reg/CLK}] [get_ports {data_out[0]}]"))
    status, output = run(block, capsys)
    assert status == 1 and "2 reference registers" in output


def test_missing_sign_off_output_fails(block, capsys):
    (block["signoff"] / "report.json").unlink()
    status, output = run(block, capsys)
    assert status == 1 and "FAIL" in output


def test_figure_error_names_unreadable_numbers():
    with pytest.raises(FigureError, match="unreadable current"):
        integration_figures.number("many", "current")
