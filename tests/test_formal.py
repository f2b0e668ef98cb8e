"""The reset miter of formal/ fails where a lost reset shows on the lane outputs, and refuses a
register that it cannot mutate. The survivor's proof itself runs in `make formal`."""

import re
import subprocess
from pathlib import Path

import pytest

FORMAL = Path(__file__).resolve().parent.parent / "formal"
JOB = FORMAL / "reset_mutant.sby"
FAILED = 2
ERROR = 16


def job_with_absolute_files(path, replacements=()):
    """The job file with its [files] named by absolute path, so that it runs from anywhere."""
    text = JOB.read_text()
    for old, new in replacements:
        assert old in text
        text = text.replace(old, new)
    head, files = text.split("[files]\n", 1)
    names = [str((FORMAL / line.strip()).resolve()) for line in files.splitlines() if line.strip()]
    path.write_text(head + "[files]\n" + "\n".join(names) + "\n")
    return path


def run(job, task, work):
    result = subprocess.run(["sby", "-f", "-d", str(work), str(job), task], capture_output=True, text=True,
                            timeout=600)
    return result.returncode, (work / "logfile.txt").read_text()


@pytest.mark.parametrize("task", ["control_hold", "control_code"])
def test_lost_reset_shows_on_lane_outputs(tmp_path, task):
    code, log = run(job_with_absolute_files(tmp_path / "job.sby"), task, tmp_path / task)
    assert code == FAILED, log[-2000:]
    assert re.search(r"failed assertion lane_miter\.lane_outputs at .* step \d+", log)


def test_register_reset_through_d_is_refused(tmp_path):
    job = job_with_absolute_files(tmp_path / "job.sby", [
        ("control_hold: tcl lane_pair.tcl interp.hold0", "control_hold: tcl lane_pair.tcl fir_code")])
    code, log = run(job, "control_hold", tmp_path / "refused")
    assert code == ERROR
    assert "fir_code is not driven by flip-flops with an asynchronous reset only" in log
