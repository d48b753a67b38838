import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "handoff_views"
ABSTRACT = ROOT / "scripts" / "abstract_view.py"
MODELS = ROOT / "scripts" / "model_check.py"


def run(*arguments):
    result = subprocess.run([sys.executable, *map(str, arguments)], cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# ABSTRACT
def check_abstract(lef):
    return run(ABSTRACT, "check", "--lef", CASES / lef, "--layout", CASES / "occ.def")


def test_abstract_of_the_layout_passes():
    code, output = check_abstract("occ.lef")
    assert code == 0, output
    assert "abstract: PASS" in output


def test_cut_gives_the_committed_abstract(tmp_path):
    code, output = run(ABSTRACT, "cut", "--lef", CASES / "occ_uncut.lef", "--out", tmp_path / "cut.lef")
    assert code == 0, output
    assert (tmp_path / "cut.lef").read_text() == (CASES / "occ.lef").read_text()


def test_obstructions_over_the_whole_die_fail():
    code, output = check_abstract("occ_uncut.lef")
    assert code == 1, output
    assert "pin s_axis_tready: an obstruction on M4 overlaps its shape" in output
    assert "pin VDD: an obstruction on M9 overlaps its shape" in output


def test_obstruction_over_one_pin_fails():
    code, output = check_abstract("occ_pin_covered.lef")
    assert code == 1, output
    assert "pin m_axis_tready: an obstruction on M4 overlaps its shape" in output
    assert "abstract: FAIL, 1 problems" in output


def test_pin_moved_by_one_track_fails():
    code, output = check_abstract("occ_pin_moved.lef")
    assert code == 1, output
    assert "pin s_axis_tready: LEF shapes" in output


def test_size_other_than_the_die_fails():
    code, output = check_abstract("occ_size.lef")
    assert code == 1, output
    assert "differs from the die" in output


def test_missing_supply_shape_fails(tmp_path):
    text = (CASES / "occ.lef").read_text()
    start = text.index("  PIN VSS")
    end = text.index("  END VSS")
    block = text[start:end].replace("LAYER M8", "LAYER M7")
    (tmp_path / "occ.lef").write_text(text[:start] + block + text[end:])
    code, output = run(ABSTRACT, "check", "--lef", tmp_path / "occ.lef", "--layout", CASES / "occ.def")
    assert code == 1, output
    assert "supply pin VSS has no shape on M8" in output


# MODELS
def model_timing(tmp_path, libraries):
    code, output = run(MODELS, "wrapper", "--netlist", CASES / "occ.v", "--out", tmp_path / "wrapper.v")
    assert code == 0, output
    for corner, library in zip(("SS", "FF"), libraries):
        environment = dict(os.environ, RESULTS_DIR=str(tmp_path), REPORTS_DIR=str(tmp_path),
                           FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"), TIMING_KIND="model",
                           TIMING_CORNER=corner, TIMING_OUT=str(tmp_path / f"model_{corner}.tsv"),
                           TIMING_NETLIST=str(tmp_path / "wrapper.v"), TIMING_TOP="occ_chip",
                           TIMING_MODEL=str(CASES / library), TIMING_SDC=str(CASES / "chip_ports.sdc"),
                           TIMING_PERIOD="1000", TIMING_TRANSITION="20", TIMING_LARGE_LOAD="20")
        result = subprocess.run(["sta", "-no_splash", "-exit", str(ROOT / "flow" / "model_timing.tcl")],
                                env=environment, cwd=ROOT, capture_output=True, text=True)
        assert result.returncode == 0, result.stdout + result.stderr


def compare(tmp_path, libraries, report=CASES / "report.json"):
    model_timing(tmp_path, libraries)
    arguments = [MODELS, "compare", "--level", "case", "--report", report,
                 "--flat-ss", CASES / "flat_SS.tsv", "--flat-ff", CASES / "flat_FF.tsv",
                 "--model-ss", tmp_path / "model_SS.tsv", "--model-ff", tmp_path / "model_FF.tsv",
                 "--liberty-ss", CASES / libraries[0], "--liberty-ff", CASES / libraries[1],
                 "--netlist", CASES / "occ.v", "--lef", CASES / "occ.lef", "--layout", CASES / "occ.def",
                 "--constant", "--resets", "rst_core_n", "--transition", "20", "--large-load", "20",
                 "--out", tmp_path / "models.txt"]
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            arguments += ["--signoff", f"{mode}:{corner}:{CASES / f'signoff_{corner}_{mode}.tsv'}"]
    code, output = run(*arguments)
    return code, output + (tmp_path / "models.txt").read_text()


def test_models_of_the_layout_pass(tmp_path):
    code, output = compare(tmp_path, ("occ_ss.lib", "occ_ff.lib"))
    assert code == 0, output
    assert "models case: PASS" in output
    assert "s_axis_tready    nominal load  flat    180.0  model    180.0" in output


def test_arc_moved_by_20_ps_fails(tmp_path):
    code, output = compare(tmp_path, ("occ_ss_arc_moved.lib", "occ_ff.lib"))
    assert code == 1, output
    assert "m_axis_tready setup at SS (nominal load): model" in output
    assert "-20.0 ps apart" in output


def test_model_without_a_pin_fails(tmp_path):
    code, output = compare(tmp_path, ("occ_ss_pin_missing.lib", "occ_ff.lib"))
    assert code == 1, output
    assert "SS model pins differ from the netlist's ports (missing ['reg_ack']" in output


def test_fast_model_with_the_latest_output_path_fails(tmp_path):
    code, output = compare(tmp_path, ("occ_ss.lib", "occ_ff_latest.lib"))
    assert code == 1, output
    assert "s_axis_tready hold at FF (nominal load): model 230.0 ps, flat 180.0 ps" in output


def test_flat_timing_away_from_signoff_fails(tmp_path):
    report = json.loads((CASES / "report.json").read_text())
    report["figures"]["setup_slack_func_SS_ns"] += 0.003
    (tmp_path / "report.json").write_text(json.dumps(report))
    code, output = compare(tmp_path, ("occ_ss.lib", "occ_ff.lib"), report=tmp_path / "report.json")
    assert code == 1, output
    assert "flat setup func SS 120.0 ps against sign-off's 123.0 ps" in output


def test_missing_timing_file_fails(tmp_path):
    model_timing(tmp_path, ("occ_ss.lib", "occ_ff.lib"))
    shutil.copy(CASES / "flat_SS.tsv", tmp_path / "flat_SS.tsv")
    with open(tmp_path / "flat_SS.tsv") as handle:
        lines = handle.read().splitlines()
    (tmp_path / "flat_SS.tsv").write_text("\n".join(lines[:-1]) + "\n")
    code, output = run(MODELS, "compare", "--level", "case", "--report", CASES / "report.json",
                       "--flat-ss", tmp_path / "flat_SS.tsv", "--flat-ff", CASES / "flat_FF.tsv",
                       "--model-ss", tmp_path / "model_SS.tsv", "--model-ff", tmp_path / "model_FF.tsv",
                       "--liberty-ss", CASES / "occ_ss.lib", "--liberty-ff", CASES / "occ_ff.lib",
                       "--netlist", CASES / "occ.v", "--lef", CASES / "occ.lef", "--layout", CASES / "occ.def",
                       "--transition", "20", "--large-load", "20", "--out", tmp_path / "models.txt")
    assert code == 1, output
    assert "is cut short" in output
