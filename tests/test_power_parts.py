import json
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "power_parts.py"
GOOD = ROOT / "tests" / "cases" / "power" / "good"


def run(folder, specified="3"):
    result = subprocess.run([sys.executable, str(SCRIPT), str(folder), "--specified-mw", specified],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_parts_of_a_good_run():
    code, output = run(GOOD)
    assert code == 0, output
    assert "SRAM views                                   3.00 mW" in output
    assert "hold cells, inside the parts above           0.10 mW (1 cells)" in output
    assert "total                                       10.50 mW" in output


def test_wrong_specified_figure_fails():
    code, output = run(GOOD, specified="26")
    assert code == 1
    assert "not the specification's 26 mW" in output


@pytest.mark.parametrize("change, message", [
    (lambda figures: figures.pop("clock_power_mw"), "has no figure clock_power_mw"),
    (lambda figures: figures.update(power_mw=12.0), "not the run's 12.00 mW"),
])
def test_bad_report_fails(tmp_path, change, message):
    shutil.copytree(GOOD, tmp_path / "run")
    path = tmp_path / "run" / "report.json"
    report = json.loads(path.read_text())
    change(report["figures"])
    path.write_text(json.dumps(report))
    code, output = run(tmp_path / "run")
    assert code == 1
    assert message in output


def test_unread_instances_fail(tmp_path):
    shutil.copytree(GOOD, tmp_path / "run")
    path = tmp_path / "run" / "power" / "instances.tsv"
    path.write_text(path.read_text().replace("0.002", "two"))
    code, output = run(tmp_path / "run")
    assert code == 1
    assert "line 3 is not understood" in output
