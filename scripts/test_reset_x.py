"""The four-state reset check passes with both resets and fails when either is left out."""

import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).with_name("reset_x.py")


def run(fault, out):
    result = subprocess.run([sys.executable, str(CHECK), "--fault", fault, "--out", str(out)],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout


def test_passes_with_both_resets(tmp_path):
    code, output = run("none", tmp_path)
    assert code == 0, output
    assert "reset-x: PASS (fault none," in output
    assert " unknown" not in output


def test_fails_without_compute_reset(tmp_path):
    code, output = run("compute_reset", tmp_path)
    assert code != 0, output
    assert "reset-x: FAIL (fault compute_reset," in output
    assert "trig_data unknown in" in output


def test_fails_without_fabric_reset(tmp_path):
    code, output = run("fabric_reset", tmp_path)
    assert code != 0, output
    assert "reset-x: FAIL (fault fabric_reset," in output
    assert "ahb_hreadyout unknown in" in output
    assert "ahb_hresp unknown in" in output
