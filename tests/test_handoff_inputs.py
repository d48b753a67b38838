import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "handoff_inputs.py"


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


# A built level, its sign-off report, own checks and spare report, and a hand-off folder of copies.
def level(tmp_path):
    built = tmp_path / "build"
    handed = tmp_path / "handoff"
    built.mkdir()
    handed.mkdir()
    files = {"gds": "final.gds", "layout": "final.def", "netlist": "final.v", "spef": "final.spef"}
    for role, name in files.items():
        (built / name).write_text(f"{role} contents\n")
    (built / "9_final.odb").write_text("database\n")
    (built / "2_2_scan_swap.def").write_text("floorplan\n")

    report = {"verdict": "PASS", "inputs": {str(built / name): digest(built / name)
                                             for name in ("final.gds", "final.def")}}
    run = tmp_path / "signoff"
    (run / "parasitics").mkdir(parents=True)
    (run / "report.json").write_text(json.dumps(report))
    (run / "parasitics" / "SS.spef").write_text("sign-off's parasitics\n")

    def reads(*roles):
        paths = {"netlist": built / "final.v", "spef": built / "final.spef", "layout": built / "final.def",
                 "floorplan": built / "2_2_scan_swap.def"}
        return [{"role": role, "path": str(paths[role]), "sha256": digest(paths[role])} for role in roles]

    results = {
        "scan_shift": {"verdict": "PASS", "figure": "8 chains", "reads": reads("netlist")},
        "clock_tree": {"verdict": "PASS", "figure": "skew", "reads": reads("netlist", "spef")},
        "outline": {"verdict": "PASS", "figure": "die", "reads": reads("layout", "floorplan")},
    }
    (tmp_path / "results.json").write_text(json.dumps(results))

    database = built / "9_final.odb"
    (tmp_path / "spares.rpt").write_text(f"spares: 2 clusters\n\nread database {database} sha256 {digest(database)}\n")
    (tmp_path / "views.sums").write_text(f"{digest(database)}  {database}\n")

    handed_names = {"gds": "occ.gds", "layout": "occ.def", "netlist": "occ.v", "spef": "occ.spef"}
    for role, name in files.items():
        shutil.copy(built / name, handed / handed_names[role])
    shutil.copy(run / "parasitics" / "SS.spef", handed / "occ.spef")
    arguments = ["--level", "test", "--signoff", run / "report.json", "--own-checks", tmp_path / "results.json",
                 "--spares", tmp_path / "spares.rpt", "--database", database, "--views-sums", tmp_path / "views.sums",
                 "--signoff-spef", run / "parasitics" / "SS.spef"]
    for role in files:
        arguments += [f"--{role}", built / files[role], f"--handed-{role}", handed / handed_names[role]]
    return built, handed, arguments


def check(arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], cwd=ROOT, capture_output=True,
                            text=True)
    return result.returncode, result.stdout + result.stderr


def test_agreeing_files_pass(tmp_path):
    _, _, arguments = level(tmp_path)
    code, output = check(arguments)
    assert code == 0, output
    assert "3 own checks, the spare report read" in output
    assert "the handed SPEF is sign-off's extraction" in output


def test_layout_flow_parasitics_are_refused(tmp_path):
    built, handed, arguments = level(tmp_path)
    shutil.copy(built / "final.spef", handed / "occ.spef")
    code, output = check(arguments)
    assert code == 1, output
    assert "occ.spef differs from" in output


def test_parasitics_of_another_run_are_refused(tmp_path):
    _, handed, arguments = level(tmp_path)
    other = tmp_path / "other" / "parasitics"
    other.mkdir(parents=True)
    shutil.copy(handed / "occ.spef", other / "SS.spef")
    arguments[arguments.index("--signoff-spef") + 1] = other / "SS.spef"
    code, output = check(arguments)
    assert code == 1, output
    assert "is not of the sign-off run" in output


def test_layout_touched_after_the_checks_is_refused(tmp_path):
    built, handed, arguments = level(tmp_path)
    with open(built / "final.def", "a") as handle:
        handle.write("# edited\n")
    shutil.copy(built / "final.def", handed / "occ.def")
    code, output = check(arguments)
    assert code == 1, output
    assert "final.def is not the file that sign-off judged" in output
    assert "final.def changed after own check outline read it" in output
    assert "occ.def is not the layout that own check outline read" in output
    assert "refused" in output


def test_handed_copy_that_differs_is_refused(tmp_path):
    _, handed, arguments = level(tmp_path)
    (handed / "occ.v").write_text("another netlist\n")
    code, output = check(arguments)
    assert code == 1, output
    assert "occ.v differs from" in output
    assert "occ.v is not the netlist that own check scan_shift read" in output


def test_failed_own_check_is_refused(tmp_path):
    _, _, arguments = level(tmp_path)
    results_path = tmp_path / "results.json"
    results = json.loads(results_path.read_text())
    results["clock_tree"]["verdict"] = "FAIL"
    results_path.write_text(json.dumps(results))
    code, output = check(arguments)
    assert code == 1, output
    assert "own check clock_tree gave FAIL" in output


def test_own_check_without_reads_is_refused(tmp_path):
    _, _, arguments = level(tmp_path)
    results_path = tmp_path / "results.json"
    results = json.loads(results_path.read_text())
    results["scan_shift"]["reads"] = []
    results_path.write_text(json.dumps(results))
    code, output = check(arguments)
    assert code == 1, output
    assert "own check scan_shift names no file that it read" in output


def test_failed_signoff_is_refused(tmp_path):
    _, _, arguments = level(tmp_path)
    report_path = tmp_path / "signoff" / "report.json"
    report = json.loads(report_path.read_text())
    report["verdict"] = "FAIL"
    report_path.write_text(json.dumps(report))
    code, output = check(arguments)
    assert code == 1, output
    assert "gave FAIL, not PASS" in output


def test_views_from_another_database_are_refused(tmp_path):
    built, _, arguments = level(tmp_path)
    (tmp_path / "views.sums").write_text(f"{'0' * 64}  {built / '9_final.odb'}\n")
    code, output = check(arguments)
    assert code == 1, output
    assert "the views were written from another" in output


def test_spare_report_without_database_is_refused(tmp_path):
    _, _, arguments = level(tmp_path)
    (tmp_path / "spares.rpt").write_text("spares: 2 clusters\n")
    code, output = check(arguments)
    assert code == 1, output
    assert "names no database that it read" in output


def test_missing_own_checks_are_refused(tmp_path):
    _, _, arguments = level(tmp_path)
    (tmp_path / "results.json").unlink()
    code, output = check(arguments)
    assert code == 1, output
    assert "cannot read the own checks' results" in output
