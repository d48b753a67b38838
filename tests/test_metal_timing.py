import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "metal_timing"
PARASITICS = ROOT / "scripts" / "metal_parasitics.py"
TABLE = ROOT / "scripts" / "metal_timing_table.py"


def run(*arguments):
    result = subprocess.run([sys.executable, *map(str, arguments)], cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def nets(path):
    blocks, current = {}, None
    for line in path.read_text().splitlines():
        if line.startswith("*D_NET"):
            current = line.split()[1]
            blocks[current] = []
        elif current is not None:
            blocks[current].append(line)
            if line.startswith("*END"):
                current = None
    return blocks


# PARASITICS BEFORE ROUTING
def parasitics(tmp_path, pins="pins.tsv"):
    return run(PARASITICS, "--start", CASES / "start.spef", "--estimate", CASES / "estimate.spef",
               "--pins", CASES / pins, "--rc", CASES / "rc.tcl", "--out", tmp_path / "patched.spef",
               "--branches", tmp_path / "branches.tsv")


def test_kept_net_gains_an_estimated_branch_from_its_nearest_pin(tmp_path):
    code, output = parasitics(tmp_path)
    assert code == 0, output
    kept = nets(tmp_path / "patched.spef")["*1"]
    assert "*I *7:A I" in kept
    # 4 um of 30 ohm and 0.2 fF a um, from load_a, the nearer old pin.
    assert any(line.split()[1:] == ["*5:A", "*7:A", "120"] for line in kept if len(line.split()) == 4)
    assert any(line.split()[1:] == ["*7:A", "0.0008"] for line in kept if len(line.split()) == 3)
    # The kept wiring is the start's.
    assert "2 *1:1 *5:A 10" in kept
    assert "kept_net\tspare_g0/A\tload_a/A\t4.00\t0.800\t120.0" in (tmp_path / "branches.tsv").read_text()


def test_cut_and_new_nets_take_the_estimate_in_the_start_names(tmp_path):
    code, output = parasitics(tmp_path)
    assert code == 0, output
    text = (tmp_path / "patched.spef").read_text()
    blocks = nets(tmp_path / "patched.spef")
    assert "*10 new_net" in text
    assert "*I *8:Z O" in blocks["*3"] and "*I *7:B I" in blocks["*3"]
    assert "*I *7:Y O" in blocks["*10"] and "*I *9:A I" in blocks["*10"]


def test_coupling_to_a_replaced_net_becomes_ground(tmp_path):
    code, output = parasitics(tmp_path)
    assert code == 0, output
    quiet = nets(tmp_path / "patched.spef")["*2"]
    assert "3 *8:Y 0.0002" in quiet
    assert not any("*3:1" in line for line in quiet)


def test_a_changed_net_without_estimate_fails(tmp_path):
    (tmp_path / "pins.tsv").write_text((CASES / "pins.tsv").read_text()
                                       + "lost_net\tnew\tdrv\tQ\t1.000\t1.000\tINVx1_ASAP7_75t_R\n")
    code, output = run(PARASITICS, "--start", CASES / "start.spef", "--estimate", CASES / "estimate.spef",
                       "--pins", tmp_path / "pins.tsv", "--rc", CASES / "rc.tcl", "--out", tmp_path / "out.spef",
                       "--branches", tmp_path / "branches.tsv")
    assert code == 1, output
    assert "net lost_net has no placement estimate" in output


def test_a_kept_net_that_lost_a_start_pin_fails(tmp_path):
    lines = [line for line in (CASES / "pins.tsv").read_text().splitlines() if "load_a" not in line]
    (tmp_path / "pins.tsv").write_text("\n".join(lines) + "\n")
    code, output = run(PARASITICS, "--start", CASES / "start.spef", "--estimate", CASES / "estimate.spef",
                       "--pins", tmp_path / "pins.tsv", "--rc", CASES / "rc.tcl", "--out", tmp_path / "out.spef",
                       "--branches", tmp_path / "branches.tsv")
    assert code == 1, output
    assert "are not on the patched net" in output


# PER-NET TABLE
def test_a_tap_that_keeps_less_than_its_loss_and_margin_is_tight(tmp_path):
    code, output = run(TABLE, "--level", "case", "--modes", "func", "--start", CASES / "start_func.tsv",
                       "--patched", CASES / "patched_func.tsv", "--out", tmp_path / "table.rpt")
    assert code == 0, output
    text = (tmp_path / "table.rpt").read_text()
    row = next(line for line in text.splitlines() if line.startswith("w4 "))
    assert row.split()[2:9] == ["2.00", "5.00", "3.00", "60.0", "30.0", "30.0", "30.0"]
    assert row.split()[-1] == "tight"
    assert "1 tight taps: w4" in text
    assert "regs.read_hold[9]/D: from regs.port.request_word[4]/QN, before routing arrival 710.0 ps, slack 50.0 ps" in text


def test_a_truncated_timing_file_fails(tmp_path):
    code, output = run(TABLE, "--level", "case", "--modes", "func", "--start", CASES / "start_func.tsv",
                       "--patched", CASES / "patched_truncated.tsv", "--out", tmp_path / "table.rpt")
    assert code == 1, output
    assert "truncated" in output
    assert not (tmp_path / "table.rpt").exists()


def test_a_side_with_another_net_list_fails(tmp_path):
    (tmp_path / "start.tsv").write_text((CASES / "start_func.tsv").read_text().replace("net\tnewnet\tabsent\n", ""))
    code, output = run(TABLE, "--level", "case", "--modes", "func", "--start", tmp_path / "start.tsv",
                       "--patched", CASES / "patched_func.tsv", "--out", tmp_path / "table.rpt")
    assert code == 1, output
    assert "another net list" in output
