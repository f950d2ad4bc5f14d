import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def run_check(*extra):
    command = [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), "bomarea_exu",
               "--report", os.path.join(CASES, "top_placed.json"), *extra]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def test_planned_top_passes():
    result = run_check()
    assert result.returncode == 0, result.stdout


def test_wide_channel_fails():
    result = run_check("--settings", os.path.join(CASES, "wide_channel.tcl"))
    assert result.returncode == 1
    assert "FAIL channels" in result.stdout
    assert "planned channel 13.99 um" in result.stdout
