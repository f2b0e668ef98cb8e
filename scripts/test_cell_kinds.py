"""The cell breakdown counts every kind in a small listing and fails on what it cannot place."""

import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).with_name("cell_kinds.py")

LISTING = [
    ("sg13g2_sdfrbpq_1", "lanes\\[0\\].lane.taken\\[0\\]$_DFF_PN0_"),
    ("sg13g2_dfrbpq_1", "regs.status\\[1\\]$_DFF_PN0_"),
    ("sg13g2_slgcp_1", "lanes\\[0\\].lane.lane_gate.gate_cell"),
    ("sg13g2_nand2_1", "_1234_"),
    ("sg13g2_a21oi_1", "_1235_"),
    ("sg13g2_inv_1", "_1236_"),
    ("sg13g2_tiehi", "lanes\\[0\\].lane.fir.fir_y\\[3\\]$_SDFF_PPN__1"),
    ("sg13g2_tielo", "lanes\\[0\\].lane.lane_table.sram.memory_7"),
    ("sg13g2_buf_1", "place123"),
    ("sg13g2_buf_2", "fanout45"),
    ("sg13g2_buf_8", "load_slew10369"),
    ("sg13g2_buf_2", "scan_in_buffer_0"),
    ("sg13g2_buf_16", "clkbuf_leaf_12_clk"),
    ("sg13g2_buf_4", "delaybuf_3_clk"),
    ("sg13g2_inv_2", "clkload17"),
    ("sg13g2_buf_16", "clock_split_1_0"),
    ("sg13g2_dlygate4sd3_1", "clock_enable_delay_4712470"),
    ("sg13g2_buf_4", "clock_gate_driver_3"),
    ("sg13g2_dlygate4sd3_1", "hold88"),
    ("sg13g2_dlygate4sd3_1", "reset_hold_delay"),
    ("sg13g2_antennanp", "sram_antenna_4"),
    ("RM_IHPSG13_1P_512x32_c2_bm_bist", "lanes\\[0\\].lane.lane_table.sram.memory"),
    ("sg13g2_sdfrbpq_1", "spare_lane0_0_00"),
    ("sg13g2_mux2_1", "spare_band3_12"),
    ("sg13g2_tielo", "spare_band3_tielo_0"),
    ("sg13g2_tiehi", "shared_tiehi_12"),
    ("sg13g2_fill_2", "FILLER_0_12"),
    ("sg13g2_decap_8", "FILLER_0_14"),
]


def run(tmp_path, lines):
    listing = tmp_path / "instances.txt"
    listing.write_text("".join(f"{line}\n" for line in lines))
    result = subprocess.run([sys.executable, str(CHECK), str(listing)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def counts(output):
    table = {}
    for line in output.splitlines()[1:]:
        kind, number = line.rsplit(None, 1)
        table[kind.strip()] = int(number.replace(",", ""))
    return table


def test_every_kind_counted(tmp_path):
    code, output = run(tmp_path, [f"{master} {name}" for master, name in LISTING])
    assert code == 0, output
    assert counts(output) == {
        "flip-flops": 2, "clock gates": 1, "logic": 3, "tie cells": 3, "port and repair buffers": 3,
        "scan and test-control buffers": 1, "clock-tree buffers and loads": 6, "hold buffers": 2, "antenna diodes": 1,
        "standard cells": 22, "spare cells": 2, "spare tie cells": 1, "SRAM macros": 1, "fill and decap": 2, "taps": 0}


def test_unknown_master_fails(tmp_path):
    code, output = run(tmp_path, ["sg13g2_nand2_1 _1_", "sg13g2_dlhq_1 latch_0"])
    assert code == 1
    assert "FAIL unknown master sg13g2_dlhq_1" in output


def test_buffer_without_prefix_fails(tmp_path):
    code, output = run(tmp_path, ["sg13g2_buf_4 _77_"])
    assert code == 1
    assert "FAIL buffer _77_" in output


def test_broken_listing_fails(tmp_path):
    code, output = run(tmp_path, ["sg13g2_nand2_1"])
    assert code == 1
    assert "expected a master and an instance name" in output
    code, output = run(tmp_path, [])
    assert code == 1
    assert "lists no instance" in output


def test_database_that_cannot_be_read_fails(tmp_path):
    broken = tmp_path / "broken.odb"
    broken.write_text("not a database")
    result = subprocess.run([sys.executable, str(CHECK), str(broken)], capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL OpenROAD could not list" in result.stdout
