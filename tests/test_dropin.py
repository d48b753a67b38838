import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "metal_timing"
DROPIN = ROOT / "scripts" / "dropin_table.py"


def run(*arguments):
    result = subprocess.run([sys.executable, *map(str, arguments)], cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# DROP-IN TABLE
def test_dropin_table_gives_the_slack_at_the_base_arrival(tmp_path):
    code, output = run(DROPIN, "--dropin", CASES, "--levels", "dropin_base:dropin_base", "dropin_level:dropin_base",
                       "--commit", "abc1234", "--out", tmp_path / "drop_in.rst")
    assert code == 0, output
    text = (tmp_path / "drop_in.rst").read_text()
    assert "Mean ``clk_core`` arrival at the registers: 271.0 ps at SS (+6.0 ps against the base)" in text
    level = text.split("``dropin_level`` against ``dropin_base``")[1]
    block = level.split("``stream_inputs``")[1].splitlines()[1:5]
    assert [line.strip() for line in block] == ["- 106.0 (+6.0)", "- 14.0 (-6.0)", "- 106.0 (+6.0)", "- 14.0 (-6.0)"]


def test_dropin_file_without_a_group_fails(tmp_path):
    code, output = run(DROPIN, "--dropin", CASES, "--levels", "dropin_bad:dropin_base", "--commit", "abc1234",
                       "--out", tmp_path / "drop_in.rst")
    assert code == 1, output
    assert "incomplete" in output
