import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "floorplan"
CHECKS = ["utilization", "keep-outs", "pin sides", "macro orientation", "scan chains", "routing layers"]


def run_check(placed, start="good.def"):
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--settings", str(ROOT / "flow" / "settings.tcl"),
         "--start", str(CASES / start), str(CASES / placed)],
        capture_output=True, text=True, cwd=ROOT)
    verdicts = {}
    for line in result.stdout.splitlines():
        verdict, _, rest = line.partition(" ")
        verdicts[rest.split(":")[0]] = verdict
    return result.returncode, verdicts, result.stdout


def test_good_case_passes():
    code, verdicts, output = run_check("good.def")
    assert code == 0, output
    assert verdicts == {name: "PASS" for name in CHECKS}, output


@pytest.mark.parametrize("case, check", [
    ("bad_halo.def", "keep-outs"),
    ("bad_pin_side.def", "pin sides"),
    ("bad_orientation.def", "macro orientation"),
    ("bad_scan_broken.def", "scan chains"),
    ("bad_scan_domain.def", "scan chains"),
    ("bad_scan_crossing_end.def", "scan chains"),
    ("bad_layer.def", "routing layers"),
])
def test_bad_case_fails_its_check(case, check):
    code, verdicts, output = run_check(case)
    assert code == 1, output
    assert verdicts[check] == "FAIL", output
    assert [name for name, verdict in verdicts.items() if verdict == "FAIL"] == [check], output


def test_bad_utilization_fails():
    code, verdicts, output = run_check("good.def", start="bad_utilization.def")
    assert code == 1, output
    assert verdicts["utilization"] == "FAIL", output


def test_missing_input_fails():
    code, verdicts, output = run_check("absent.def")
    assert code == 1, output
    assert "FAIL inputs" in output
