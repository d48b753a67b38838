import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "floorplan"
CHECKS = ["outline", "keep-outs", "pin sides", "macro orientation", "bank rows", "scan chains", "routing layers"]


def case_die(name):
    match = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", (CASES / name).read_text(), re.M)
    return [str(int(value) / 1000) for value in match.groups()]


# The cases are far smaller than the block, so each run expects the die of its own start DEF.
def run_check(placed, start="good.def", own_die=True, more_settings=None):
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--settings",
               str(ROOT / "flow" / "settings.tcl"), "--start", str(CASES / start), str(CASES / placed)]
    if more_settings:
        command += ["--settings", str(more_settings)]
    if own_die:
        command += ["--die", *case_die(start)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    verdicts = {}
    for line in result.stdout.splitlines():
        verdict, _, rest = line.partition(" ")
        verdicts[rest.split(":")[0]] = verdict
    return result.returncode, verdicts, result.stdout


def failed_checks(verdicts):
    return [name for name, verdict in verdicts.items() if verdict == "FAIL"]


def test_good_case_passes():
    code, verdicts, output = run_check("good.def")
    assert code == 0, output
    assert verdicts == {name: "PASS" for name in CHECKS}, output
    assert "die 98.82 x 197.64 um, core 94.50 x 193.32 um, utilization 51.89%" in output


@pytest.mark.parametrize("case, check", [
    ("bad_halo.def", "keep-outs"),
    ("bad_pin_side.def", "pin sides"),
    ("bad_orientation.def", "macro orientation"),
    ("bad_bank_rows.def", "bank rows"),
    ("bad_scan_broken.def", "scan chains"),
    ("bad_scan_domain.def", "scan chains"),
    ("bad_scan_crossing_end.def", "scan chains"),
    ("bad_layer.def", "routing layers"),
])
def test_bad_case_fails_its_check(case, check):
    code, verdicts, output = run_check(case)
    assert code == 1, output
    assert verdicts[check] == "FAIL", output
    assert failed_checks(verdicts) == [check], output


@pytest.mark.parametrize("start, fault", [
    ("bad_aspect.def", "die height is 2.0027 times its width, not 2"),
    ("bad_margin.def", "margins are 2.16 2.16 2.43 2.70 um (west, south, east, north), not 2.16 um"),
    ("bad_utilization.def", "utilization is more than 0.5 point off the target"),
])
def test_bad_outline_fails(start, fault):
    code, verdicts, output = run_check("good.def", start=start)
    assert code == 1, output
    assert failed_checks(verdicts) == ["outline"], output
    outline_line = next(line for line in output.splitlines() if line.startswith("FAIL outline:"))
    assert outline_line.split("; ")[1:] == [fault], output


# At two lanes each lane's two bank rows must be adjacent, which the released
# bank-row order does not give.
@pytest.mark.parametrize("case, order, verdict, rows", [
    ("bad_bank_rows.def", "0 2 1 3", "PASS", "lane 0 rows 0 1, lane 1 rows 2 3"),
    ("good.def", "0 2 1 3", "FAIL", "lane 0 rows 0 2, lane 1 rows 1 3"),
    ("good.def", "0 1 2 3", "FAIL", "lane 0 rows 0 2, lane 1 rows 1 3"),
])
def test_bank_rows_at_two_lanes(tmp_path, case, order, verdict, rows):
    two_lanes = tmp_path / "settings_two_lanes.tcl"
    two_lanes.write_text(f"set lane_count 2\nset bank_row_order {{{order}}}\n")
    code, verdicts, output = run_check(case, more_settings=two_lanes)
    assert verdicts["bank rows"] == verdict, output
    assert f"{verdict} bank rows: {rows}" in output, output
    assert code == (0 if verdict == "PASS" else 1), output


def test_die_comes_from_settings():
    code, verdicts, output = run_check("good.def", own_die=False)
    assert code == 1, output
    assert failed_checks(verdicts) == ["outline"], output
    assert "die is not the expected 132.57 x 265.14 um" in output


def test_missing_input_fails():
    code, verdicts, output = run_check("absent.def")
    assert code == 1, output
    assert "FAIL inputs" in output
