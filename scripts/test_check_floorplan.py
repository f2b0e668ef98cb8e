"""The floorplan check passes a small layout drawn to the plan and fails each broken copy."""

import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).with_name("check_floorplan.py")
DIE = (1871.04, 1247.36)
CORE = (33.12, 22.68, 1837.92, 1224.72)
SRAM = (416.64, 191.34)
COLUMNS = (40.0, 626.64, 1213.28)
BAND = 200.0

LEF = """VERSION 5.8 ;
MACRO RM_IHPSG13_1P_512x32_c2_bm_bist
  CLASS BLOCK ;
  SIZE 416.64 BY 191.34 ;
END RM_IHPSG13_1P_512x32_c2_bm_bist
MACRO sg13g2_sdfrbpq_1
  CLASS CORE ;
  SIZE 16.8 BY 3.78 ;
  PIN D DIRECTION INPUT ; END D
  PIN SCD DIRECTION INPUT ; END SCD
  PIN SCE DIRECTION INPUT ; END SCE
  PIN CLK DIRECTION INPUT ; END CLK
  PIN Q DIRECTION OUTPUT ; END Q
END sg13g2_sdfrbpq_1
MACRO sg13g2_sdfrbpq_2
  CLASS CORE ;
  SIZE 18.24 BY 3.78 ;
  PIN D DIRECTION INPUT ; END D
  PIN SCD DIRECTION INPUT ; END SCD
  PIN SCE DIRECTION INPUT ; END SCE
  PIN CLK DIRECTION INPUT ; END CLK
  PIN Q DIRECTION OUTPUT ; END Q
END sg13g2_sdfrbpq_2
MACRO sg13g2_dfrbpq_1
  CLASS CORE ;
  SIZE 12.48 BY 3.78 ;
  PIN D DIRECTION INPUT ; END D
  PIN CLK DIRECTION INPUT ; END CLK
  PIN Q DIRECTION OUTPUT ; END Q
END sg13g2_dfrbpq_1
MACRO sg13g2_buf_2
  CLASS CORE ;
  SIZE 2.88 BY 3.78 ;
  PIN A DIRECTION INPUT ; END A
  PIN X DIRECTION OUTPUT ; END X
END sg13g2_buf_2
MACRO logic_block
  CLASS CORE ;
  SIZE 400 BY 450 ;
END logic_block
END LIBRARY
"""

SETTINGS = {
    "DIE_AREA": f"0 0 {DIE[0]} {DIE[1]}",
    "CORE_AREA": " ".join(str(v) for v in CORE),
    "MACRO_PLACE_HALO": "10 10",
    "MIN_ROUTING_LAYER": "Metal2",
    "MAX_ROUTING_LAYER": "Metal5",
}


def layout():
    """Components, pins and nets of a layout that meets every target."""
    components = {}
    north_y = CORE[3] - SRAM[1]
    south_y = north_y - BAND - SRAM[1]
    for lane in range(6):
        x = CORE[0] + COLUMNS[lane // 2]
        placed = (x, north_y, "N") if lane % 2 else (x, south_y, "FS")
        components[f"lanes\\[{lane}\\].lane.lane_table.sram.memory"] = ("RM_IHPSG13_1P_512x32_c2_bm_bist",) + placed
    for index in range(4):
        components[f"logic_{index}"] = ("logic_block", 50.0 + 450 * index, 40.0, "N")

    pins = {}
    slice_width = (CORE[2] - CORE[0]) / 6
    for channel in range(18):
        for b in range(12):
            index = (channel % 3) * 12 + b
            x = CORE[0] + channel // 3 * slice_width + (index + 0.5) * slice_width / 36
            pins[f"adc_data[{channel * 12 + b}]"] = ("Metal2", round(x, 2), 0.5)
    centre = DIE[0] / 2
    pins["clk"] = ("Metal2", centre - 1.44, 0.5)
    pins["adc_strobe"] = ("Metal2", centre + 1.44, 0.5)
    group = (CORE[3] - CORE[1]) / 18
    for channel in range(18):
        for b in range(14):
            y = CORE[1] + channel * group + (b + 0.5) * group / 14
            pins[f"trig_data[{channel * 14 + b}]"] = ("Metal3", DIE[0] - 0.5, round(y, 2))
    pins["trig_strobe"] = ("Metal3", DIE[0] - 0.5, DIE[1] / 2)
    fabric = ["ahb_hclk", "ahb_hresetn", "ahb_hsel", "ahb_hwrite", "ahb_hready", "ahb_htrans", "ahb_hresp",
              "ahb_hreadyout"] + [f"ahb_hrdata[{b}]" for b in range(32)]
    gap_west = CORE[0] + COLUMNS[1] + SRAM[0] + 10
    for index, name in enumerate(fabric):
        pins[name] = ("Metal2", gap_west + 2 * index, DIE[1] - 0.5)
    west = [f"scan_{kind}[{chain}]" for chain in range(8) for kind in ("in", "out")] + ["rst_n", "test_mode", "scan_en"]
    for index, name in enumerate(west):
        pins[name] = ("Metal3", 0.5, 40.0 + 40 * index)

    # One flop on each chain, with a port buffer at each end
    nets = {}
    for chain in range(8):
        flop = f"chain_{chain}_flop"
        components[flop] = ("sg13g2_sdfrbpq_1", 60.0 + 30 * chain, 520.0, "N")
        components[f"scan_in_buffer_{chain}"] = ("sg13g2_buf_2", 40.0, 520.0 + 5 * chain, "N")
        components[f"scan_out_buffer_{chain}"] = ("sg13g2_buf_2", 50.0, 520.0 + 5 * chain, "N")
        nets[f"scan_in[{chain}]"] = [("PIN", f"scan_in[{chain}]"), (f"scan_in_buffer_{chain}", "A")]
        nets[f"scan_in_buffered_{chain}"] = [(f"scan_in_buffer_{chain}", "X"), (flop, "SCD")]
        nets[f"q_{chain}"] = [(flop, "Q"), (f"scan_out_buffer_{chain}", "A")]
        nets[f"scan_out[{chain}]"] = [(f"scan_out_buffer_{chain}", "X"), ("PIN", f"scan_out[{chain}]")]
    return components, pins, nets


def supply_straps(pitch):
    """TopMetal2 straps, 6 um wide, VDD and VSS alternating at the given pitch."""
    straps = {"VDD": [], "VSS": []}
    y = 13.6
    while y < DIE[1]:
        straps["VDD" if len(straps["VDD"]) == len(straps["VSS"]) else "VSS"].append(y)
        y += pitch
    return straps


def write_def(path, components, pins, nets, straps=None):
    lines = ["VERSION 5.8 ;", "DESIGN ppr ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {round(DIE[0] * 1000)} {round(DIE[1] * 1000)} ) ;",
             f"COMPONENTS {len(components)} ;"]
    for name, (master, x, y, orient) in components.items():
        lines.append(f"    - {name} {master} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) {orient} ;")
    lines += ["END COMPONENTS", f"PINS {len(pins)} ;"]
    for name, (layer, x, y) in pins.items():
        lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n      + PORT\n"
                     f"        + LAYER {layer} ( -100 -500 ) ( 100 500 )\n"
                     f"        + FIXED ( {round(x * 1000)} {round(y * 1000)} ) N ;")
    lines += ["END PINS"]
    straps = straps or supply_straps(37.8)
    lines.append(f"SPECIALNETS {len(straps)} ;")
    for net, heights in straps.items():
        shapes = [f"TopMetal2 6000 + SHAPE STRIPE ( 0 {round(y * 1000)} ) ( {round(DIE[0] * 1000)} {round(y * 1000)} )"
                  for y in heights]
        lines.append(f"    - {net} ( PIN {net} ) + USE {'POWER' if net == 'VDD' else 'GROUND'}\n      + ROUTED "
                     + "\n      NEW ".join(shapes) + " ;")
    lines += ["END SPECIALNETS", f"NETS {len(nets)} ;"]
    for name, terminals in nets.items():
        lines.append(f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in terminals) + " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def run(tmp_path, components, pins, nets, settings=SETTINGS, straps=None):
    (tmp_path / "cells.lef").write_text(LEF)
    write_def(tmp_path / "placed.def", components, pins, nets, straps)
    (tmp_path / "settings.txt").write_text("".join(f"{key}: {value}\n" for key, value in settings.items()))
    result = subprocess.run([sys.executable, str(CHECK), "--def", str(tmp_path / "placed.def"),
                             "--settings", str(tmp_path / "settings.txt"), "--lef", str(tmp_path / "cells.lef")],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_plan_layout_passes(tmp_path):
    code, output = run(tmp_path, *layout())
    assert code == 0, output
    assert "0 failures" in output


def test_wrong_routing_layer_fails(tmp_path):
    settings = dict(SETTINGS, MAX_ROUTING_LAYER="TopMetal1")
    code, output = run(tmp_path, *layout(), settings=settings)
    assert code == 1
    assert "FAIL MAX_ROUTING_LAYER is TopMetal1, Metal5 expected" in output


def test_moved_pin_fails(tmp_path):
    components, pins, nets = layout()
    pins["trig_data[0]"] = ("Metal2", 1200.0, DIE[1] - 0.5)
    code, output = run(tmp_path, components, pins, nets)
    assert code == 1
    assert "FAIL pin trig_data[0] is on the north edge, east expected" in output


def test_unmirrored_sram_fails(tmp_path):
    components, pins, nets = layout()
    name = "lanes\\[2\\].lane.lane_table.sram.memory"
    components[name] = components[name][:3] + ("N",)
    code, output = run(tmp_path, components, pins, nets)
    assert code == 1
    assert "FAIL lane 2 SRAM is N, MX (FS) expected in the south row" in output


def test_chain_ending_on_synchronizer_fails(tmp_path):
    components, pins, nets = layout()
    nets["scan_in_buffered_1"] = [("scan_in_buffer_1", "X"), ("chain_1_flop", "SCD")]
    nets["q_1"] = [("chain_1_flop", "Q"), ("bridge.compute_reset_sync.first_stage", "SCD")]
    nets["q_1b"] = [("bridge.compute_reset_sync.first_stage", "Q"), ("scan_out_buffer_1", "A")]
    components["bridge.compute_reset_sync.first_stage"] = ("sg13g2_sdfrbpq_1", 300.0, 520.0, "N")
    code, output = run(tmp_path, components, pins, nets)
    assert code == 1
    assert "FAIL chain 1 ends on the synchronizer stage bridge.compute_reset_sync.first_stage" in output


def test_crowded_top_metal_fails(tmp_path):
    code, output = run(tmp_path, *layout(), straps={"VDD": [100.0], "VSS": [108.0]})
    assert code == 1
    assert "FAIL TopMetal2 lines of VDD and VSS stand 2.00 um apart over 1871.0 um" in output


def test_upsized_scan_flop_passes(tmp_path):
    components, pins, nets = layout()
    components["chain_3_flop"] = ("sg13g2_sdfrbpq_2",) + components["chain_3_flop"][1:]
    code, output = run(tmp_path, components, pins, nets)
    assert code == 0, output


def test_plain_flop_fails(tmp_path):
    components, pins, nets = layout()
    components["stray_flop"] = ("sg13g2_dfrbpq_1", 700.0, 520.0, "N")
    code, output = run(tmp_path, components, pins, nets)
    assert code == 1
    assert "FAIL 1 flops are not scan flops, stray_flop first" in output


def test_full_placement_fails(tmp_path):
    components, pins, nets = layout()
    components["logic_4"] = ("logic_block", 950.0, 40.0, "N")
    code, output = run(tmp_path, components, pins, nets)
    assert code == 1
    assert "at placement is outside 48 to 56%" in output
