import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts" / "own_checks"
CASES = ROOT / "tests" / "cases" / "own_checks"
SETTINGS = str(ROOT / "flow" / "settings.tcl")
CLOCK_GATE_MODEL = str(ROOT / "tb" / "cells" / "ICGx2_ASAP7_75t_L.v")


def run(script, *arguments, environment=None):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)], cwd=ROOT,
                            capture_output=True, text=True, env=environment)
    verdicts = {}
    for line in result.stdout.splitlines():
        verdict, _, rest = line.partition(" ")
        if verdict in ("PASS", "FAIL"):
            verdicts[rest.split(":")[0]] = verdict
    return result.returncode, verdicts, result.stdout + result.stderr


def failed_items(verdicts):
    return sorted(name for name, verdict in verdicts.items() if verdict == "FAIL")


# SCAN SHIFT
def scan_shift(tmp_path, netlist, report="scan_good.rpt"):
    return run("scan_shift.py", "--netlist", CASES / netlist, "--chains", CASES / report, "--settings", SETTINGS,
               "--model", CLOCK_GATE_MODEL, "--work", tmp_path)


def test_scan_shift_passes_on_good_chains(tmp_path):
    code, verdicts, output = scan_shift(tmp_path, "scan_good.v")
    assert code == 0, output
    assert failed_items(verdicts) == [], output
    assert "8 chains of 2, 3, 1, 2, 3, 1, 2, 2 flops" in output


def test_scan_shift_fails_on_broken_chain(tmp_path):
    code, verdicts, output = scan_shift(tmp_path, "scan_bad_broken.v")
    assert code == 1, output
    assert failed_items(verdicts) == ["chain 3", "scan shift"], output


def test_scan_shift_fails_on_length_mismatch(tmp_path):
    code, verdicts, output = scan_shift(tmp_path, "scan_good.v", "scan_bad_length.rpt")
    assert code == 1, output
    assert failed_items(verdicts) == ["chain 5", "scan shift"], output
    assert "1 flops in simulation, 2 in the report" in output


def test_scan_shift_fails_without_netlist(tmp_path):
    code, verdicts, output = scan_shift(tmp_path, "absent.v")
    assert code == 1, output
    assert "could not run" in output


# RESET SIMULATION
def reset_sim(tmp_path, source, environment=None):
    return run("reset_sim.py", "--rtl", CASES / source, "--settings", SETTINGS, "--work", tmp_path,
               environment=environment)


def test_reset_sim_passes_on_good_stand_in(tmp_path):
    code, verdicts, output = reset_sim(tmp_path, "reset_good.v")
    assert code == 0, output
    assert failed_items(verdicts) == [], output
    assert len(verdicts) == 8, output


def test_reset_sim_fails_on_unknown_acknowledge(tmp_path):
    code, verdicts, output = reset_sim(tmp_path, "reset_bad_unknown_ack.v")
    assert code == 1, output
    assert failed_items(verdicts) == ["known reg_ack", "register", "reset simulation"], output


def test_reset_sim_fails_on_wrong_label_beat(tmp_path):
    code, verdicts, output = reset_sim(tmp_path, "reset_bad_tile.v")
    assert code == 1, output
    assert failed_items(verdicts) == ["reset simulation", "tile"], output


def test_reset_sim_fails_without_simulator(tmp_path):
    environment = dict(os.environ, SIMULATE=str(tmp_path / "absent"))
    code, verdicts, output = reset_sim(tmp_path, "reset_good.v", environment)
    assert code == 1, output
    assert "could not run" in output


# CLOCK TREE
def clock_reports(*names):
    return [item for name in names for item in ("--report", CASES / f"clock_{name}.txt")]


def test_clock_tree_passes_on_good_reports():
    code, verdicts, output = run("clock_tree.py", *clock_reports("good_ss", "good_ff"))
    assert code == 0, output
    assert failed_items(verdicts) == [], output
    assert "skew at most 55.4 ps" in output
    listed = [line for line in output.splitlines() if line.strip().startswith("macro pin ")]
    expected = sum(1 for name in ("good_ss", "good_ff")
                   for line in (CASES / f"clock_{name}.txt").read_text().splitlines() if line.startswith("macro_pin "))
    assert expected > 0 and len(listed) == expected, output


@pytest.mark.parametrize("reports, failing", [
    (("bad_skew_ss", "good_ff"), "clk_core ss"),
    (("good_ss", "bad_unclocked_ff"), "clk_core ff"),
])
def test_clock_tree_fails_on_bad_report(reports, failing):
    code, verdicts, output = run("clock_tree.py", *clock_reports(*reports))
    assert code == 1, output
    assert failed_items(verdicts) == [failing, "clock tree"], output


def test_clock_tree_fails_on_unread_line():
    code, verdicts, output = run("clock_tree.py", *clock_reports("good_ss", "bad_line_ff"))
    assert code == 1, output
    assert "line 8 is not understood" in output


def test_clock_tree_fails_on_missing_corner():
    code, verdicts, output = run("clock_tree.py", *clock_reports("good_ss"))
    assert code == 1, output
    assert "not ss and ff" in output


def test_clock_tree_times_long_tree(tmp_path):
    code, verdicts, output = run("clock_tree.py", "--netlist", CASES / "clock_long_tree.v",
                                 "--spef", CASES / "clock_long_tree.spef", "--sdc", CASES / "clock_long_tree.sdc",
                                 "--settings", SETTINGS, "--work", tmp_path)
    assert code == 1, output
    assert failed_items(verdicts) == ["clk_core ff", "clk_core ss", "clock tree"], output
    assert "insertion over 350 ps" in output
    assert "over 2 flops and 1 macro pins" in output


# SLVT SHARE
def test_slvt_share_passes_and_leaves_out_fill():
    code, verdicts, output = run("slvt_share.py", "--netlist", CASES / "slvt_good.v")
    assert code == 0, output
    assert "20.0% of 10 cells" in output
    assert "1 macros, 22 tap, fill and decap cells" in output


@pytest.mark.parametrize("netlist, message", [
    ("slvt_bad_share.v", "40.0% of 10 cells"),
    ("slvt_bad_statement.v", "cannot read the statement"),
    ("absent.v", "could not run"),
])
def test_slvt_share_fails(netlist, message):
    code, verdicts, output = run("slvt_share.py", "--netlist", CASES / netlist)
    assert code == 1, output
    assert message in output


# OUTLINE
def outline(floorplan, final):
    return run("outline.py", "--settings", SETTINGS, "--floorplan", CASES / floorplan, "--final", CASES / final)


def test_outline_passes_on_good_layout():
    code, verdicts, output = outline("outline_good.def", "outline_good.def")
    assert code == 0, output
    assert failed_items(verdicts) == [], output
    assert len(verdicts) == 6, output
    assert ("die 18.36 x 36.72 um (674.2 um2), core 14.04 x 32.40 um, margins 2.16 um, utilization 52.26%"
            in output), output


@pytest.mark.parametrize("floorplan, final, failing, message", [
    ("outline_good.def", "outline_bad_pin_side.def", ["outline", "pin sides"], "s_axis_tvalid is on east"),
    ("outline_bad_utilization.def", "outline_good.def", ["outline", "utilization"], "54.66% at the floorplan"),
    ("outline_bad_aspect.def", "outline_bad_aspect.def", ["die", "outline"], "height +270 dbu from twice the width"),
    ("outline_bad_margin.def", "outline_bad_margin.def", ["core", "outline"], "margins 2.16 2.16 2.43 2.70 um"),
    ("outline_good.def", "outline_bad_resized.def", ["floorplan", "outline"], "moved or resized"),
])
def test_outline_fails_on_bad_layout(floorplan, final, failing, message):
    code, verdicts, output = outline(floorplan, final)
    assert code == 1, output
    assert failed_items(verdicts) == failing, output
    assert message in output, output


def test_outline_fails_without_layout():
    code, verdicts, output = outline("outline_good.def", "absent.def")
    assert code == 1, output
    assert "could not run" in output
