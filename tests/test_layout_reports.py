import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "layout_reports"
WIRING_DIFF = ROOT / "scripts" / "wiring_diff.py"
MASK_LAYERS = ROOT / "scripts" / "mask_layers.py"


# WIRING COMPARISON

def run_wiring(revision, expect, tmp_path, base="base.def"):
    report = tmp_path / "wiring.txt"
    command = [sys.executable, str(WIRING_DIFF), "--base", str(CASES / base),
               "--revision", str(CASES / revision), "--expect", str(CASES / expect), "--report", str(report)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr, report.read_text()


def report_rows(report):
    lines = report.splitlines()
    if not any(line.startswith("net ") for line in lines):
        return {}
    start = next(index for index, line in enumerate(lines) if line.startswith("net "))
    return {line.split()[0]: line.split() for line in lines[start + 1:] if line.strip()}


def test_identical_files_pass(tmp_path):
    code, output, report = run_wiring("base.def", "expect_none.txt", tmp_path)
    assert code == 0, output
    assert "Differing nets: 0 " in report
    assert "Result: PASS" in report


def test_expected_net_alone_passes(tmp_path):
    code, output, report = run_wiring("rev_expected.def", "expect_n1.txt", tmp_path)
    assert code == 0, output
    rows = report_rows(report)
    assert list(rows) == ["n1"], report
    # n1 had one wire, two vias and a patch, and has three wires after the change
    assert rows["n1"][4:6] == ["1/2/1", "3/2/1"], report
    assert rows["n1"][6:] == ["M1", "M2"], report


def test_other_changed_net_fails_and_is_named(tmp_path):
    code, output, report = run_wiring("rev_other.def", "expect_n1.txt", tmp_path)
    assert code == 1, output
    assert "unexpected: n2" in output
    assert "unexpected: n1" not in output
    assert "Unexpected (differ but not expected):\n  n2\n" in report


def test_expected_net_left_alone_is_missing(tmp_path):
    code, output, _ = run_wiring("base.def", "expect_n1.txt", tmp_path)
    assert code == 1, output
    assert "missing: n1" in output


def test_reordered_segments_pass(tmp_path):
    # Paths reversed, split and reordered, nets and connections reordered, '*' written out.
    assert (CASES / "rev_reordered.def").read_text() != (CASES / "base.def").read_text()
    code, output, report = run_wiring("rev_reordered.def", "expect_none.txt", tmp_path)
    assert code == 0, output + report


@pytest.mark.parametrize("edit, net", [
    (("( 1900 1134 5 ) ( 1100 * )", "( 1900 1134 ) ( 1100 * )"), "n1"),
    (("MASK 2 ( 2000 2000 )", "( 2000 2000 )"), "clk"),
    (("NEW M3 TAPER", "NEW M3"), "clk"),
    (("VIA12 N\n", "VIA12\n"), "n1"),
    (("RECT ( 9 9 -9 -9 )", "RECT ( 9 9 -9 -8 )"), "n1"),
    (("VIRTUAL ( 2600 1188 )", "( 2600 1188 )"), "n2"),
    (("( u_b B ) ( u_a Y )", "( u_b A ) ( u_a Y )"), "n1"),
    (("+ NONDEFAULTRULE CTS_NDR_0 ;", ";"), "clk"),
    (("STEP 0 540", "STEP 0 270"), "VDD"),
    (("( 0 0 ) ( 200 0 )", "( 0 0 ) ( 210 0 )"), "VSS"),
])
def test_each_detail_of_the_wiring_counts(tmp_path, edit, net):
    text = (CASES / "rev_reordered.def").read_text()
    assert text.count(edit[0]) == 1
    (tmp_path / "edited.def").write_text(text.replace(*edit))
    code, output, _ = run_wiring(tmp_path / "edited.def", "expect_none.txt", tmp_path)
    assert code == 1, output
    assert f"unexpected: {net}\n" in output
    assert output.count("unexpected:") == 1, output


@pytest.mark.parametrize("case, line, words", [
    ("bad_option.def", 45, "net option 'PROPERT' is not understood"),
    ("bad_rect.def", 38, "expected an integer, found ')'"),
    ("bad_word.def", 37, "'30' is not understood after via 'WIDTH'"),
])
def test_parse_error_fails(tmp_path, case, line, words):
    code, output, report = run_wiring(case, "expect_none.txt", tmp_path)
    assert code == 2, output
    assert f"{case}:{line}: {words}" in output
    assert report.startswith("ERROR")


def test_net_count_must_match_header(tmp_path):
    text = (CASES / "base.def").read_text().replace("NETS 4 ;", "NETS 5 ;")
    (tmp_path / "count.def").write_text(text)
    code, output, _ = run_wiring(tmp_path / "count.def", "expect_none.txt", tmp_path)
    assert code == 2, output
    assert "NETS declares 5 nets but holds 4" in output


# MASK LAYERS

def build_gds(description, path):
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.00025
    cell = None
    for line in (CASES / description).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "cell":
            cell = layout.cell(words[1]) or layout.create_cell(words[1])
        elif words[0] == "place":
            child = layout.cell(words[1])
            cell.insert(db.CellInstArray(child.cell_index(), db.Trans(int(words[2]), int(words[3]))))
        elif words[0] in ("box", "text"):
            layer, datatype = (int(value) for value in words[1].split("/"))
            shapes = cell.shapes(layout.layer(layer, datatype))
            if words[0] == "box":
                shapes.insert(db.Box(*(int(value) for value in words[2:6])))
            else:
                shapes.insert(db.Text(words[4], db.Trans(int(words[2]), int(words[3]))))
        else:
            raise ValueError(f"{description}: cannot read '{line}'")
    layout.write(str(path))
    return path


def run_masks(base, revision, tmp_path, *options):
    base_path = build_gds(base, tmp_path / "base.gds")
    revision_path = build_gds(revision, tmp_path / "revision.gds")
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    command = [sys.executable, str(MASK_LAYERS), "--base", str(base_path), "--revision", str(revision_path),
               *options]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, env=environment)
    return result.returncode, result.stdout + result.stderr


def differing_layers(output):
    rows = [line.split() for line in output.splitlines()[2:] if line[:1].isdigit()]
    return [row[0] for row in rows]


def test_identical_gds_pass(tmp_path):
    code, output = run_masks("gds_base.txt", "gds_base.txt", tmp_path, "--allow", "")
    assert code == 0, output
    assert "6 layers compared, 0 differ" in output


def test_split_wire_is_not_a_difference(tmp_path):
    code, output = run_masks("gds_base.txt", "gds_split.txt", tmp_path)
    assert code == 0, output
    assert ", 0 differ" in output


# A tile of 0.2 um cuts each 0.5 um strip, so the pieces must be joined again.
@pytest.mark.parametrize("tile", ["20", "0.2"])
def test_changed_layer_is_listed_with_its_name(tmp_path, tile):
    code, output = run_masks("gds_base.txt", "gds_m2.txt", tmp_path, "--tile", tile)
    assert code == 0, output
    assert differing_layers(output) == ["20/0"], output
    row = next(line for line in output.splitlines() if line.startswith("20/0"))
    # two strips of 2072 x 72 units, 0.25 nm each, one polygon per strip
    assert row.split()[1:] == ["M2", "drawing", "2", "0.0186", "0"], output


def test_moved_instance_shows_on_its_cell_layers(tmp_path):
    code, output = run_masks("gds_base.txt", "gds_moved.txt", tmp_path)
    assert code == 0, output
    assert differing_layers(output) == ["2/0", "19/0", "21/0"], output


def test_changed_label_is_listed(tmp_path):
    code, output = run_masks("gds_base.txt", "gds_label.txt", tmp_path)
    assert code == 0, output
    row = next(line for line in output.splitlines() if line.startswith("20/2"))
    assert row.split()[-3:] == ["0", "0.0000", "2"], output


def test_allow_accepts_listed_layer(tmp_path):
    code, output = run_masks("gds_base.txt", "gds_m2.txt", tmp_path, "--allow", "M2,M3")
    assert code == 0, output
    assert "NOT ALLOWED" not in output


def test_allow_fails_on_other_layer(tmp_path):
    code, output = run_masks("gds_base.txt", "gds_m2.txt", tmp_path, "--allow", "M3,19/0")
    assert code == 1, output
    assert "NOT ALLOWED 20/0 M2 drawing" in output


def test_allow_with_unknown_name_is_an_error(tmp_path):
    code, output = run_masks("gds_base.txt", "gds_m2.txt", tmp_path, "--allow", "M22")
    assert code == 1, output
    assert "'M22'" in output


def test_missing_gds_is_an_error(tmp_path):
    base_path = build_gds("gds_base.txt", tmp_path / "base.gds")
    command = [sys.executable, str(MASK_LAYERS), "--base", str(base_path),
               "--revision", str(tmp_path / "absent.gds")]
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, env=environment)
    assert result.returncode == 1
    assert "absent.gds: no such file" in result.stderr


# HOLD CELLS

HOLD_BUFFERS = ROOT / "scripts" / "hold_buffers.py"
HOLD_CASES = ROOT / "tests" / "cases" / "hold_buffers"


def run_hold(*netlists):
    command = [sys.executable, str(HOLD_BUFFERS)] + [f"{name}={HOLD_CASES / name}.v" for name in netlists]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def test_hold_cells_by_unit_and_cause():
    code, output = run_hold("good")
    assert code == 0, output
    rows = {tuple(line.rsplit(None, 1)[0].split(None, 1)): int(line.split()[-1])
            for line in output.split("\n\n")[0].splitlines()[1:]}
    assert rows == {("regs", "register port input"): 2, ("regs", "scan shift"): 1,
                    ("lanes[0]", "register to register"): 1, ("cost_banks", "SRAM input"): 1,
                    ("ports", "output port"): 1}, output
    assert output.splitlines()[-2].split() == ["hold", "cells", "6"], output
    assert output.splitlines()[-1].split()[-1] == "11", output


def test_hold_cell_driving_nothing_fails():
    code, output = run_hold("good", "bad_open")
    assert code == 1, output
    assert output.strip() == f"FAIL {HOLD_CASES / 'bad_open.v'}: hold cell hold5 drives nothing", output
