import importlib.util
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "scan_enable"
SPEC = importlib.util.spec_from_file_location("scan_enable_table", ROOT / "scripts" / "scan_enable_table.py")
TABLE = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(TABLE)


# SCAN-ENABLE TIMING READER
def test_timed_scan_enable_gives_counts_and_slacks():
    result = TABLE.parse(CASES / "timed.txt")
    assert result["corner"] == "FF"
    assert result["scan_flops"] == 3
    assert result["paths"]["max"]["count"] == 3 and result["paths"]["max"]["worst"] == 8812.6
    assert result["paths"]["min"]["worst"] == 18.7 and result["paths"]["min"]["endpoint"] == "u2/SE"
    assert TABLE.slack_text(result["paths"]["min"]) == "+18.7 ps"


def test_held_scan_enable_reads_as_no_path():
    result = TABLE.parse(CASES / "untimed.txt")
    for side in ("max", "min"):
        assert result["paths"][side]["count"] == 0
        assert TABLE.slack_text(result["paths"][side]) == "no path"


@pytest.mark.parametrize("case, message", [
    ("bad_count.txt", "disagree"),
    ("bad_no_end.txt", "no end line"),
    ("bad_unread.txt", "unread line"),
])
def test_bad_scan_enable_output_fails(case, message):
    with pytest.raises(SystemExit) as failure:
        TABLE.parse(CASES / case)
    assert message in str(failure.value)
