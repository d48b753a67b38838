#!/usr/bin/env python3

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOG_DIR = ROOT / "build" / "test_logs"

# name, command, how the step is counted
STEPS = [
    ("model and checker tests", ["python3", "-m", "pytest", "-q", "-p", "no:cacheprovider", "tests"], "pytest"),
    ("unit bench relax", ["bash", "tests/unit/run_relax.sh"], "exit"),
    ("unit bench ingest", ["bash", "tests/unit/run_ingest.sh"], "exit"),
    ("unit bench regs", ["bash", "tests/unit/run_regs.sh"], "exit"),
    ("unit bench top smoke", ["bash", "tests/unit/run_top_smoke.sh"], "exit"),
    ("unit bench cost-bank order", ["bash", "tests/unit/run_bank_order.sh"], "exit"),
    ("unit bench cost-bank order, gated clock", ["bash", "tests/unit/run_gated_bank_order.sh"], "exit"),
    ("top bench in four states", ["bash", "tests/run_bench.sh"], "exit"),
    ("sign-off lock, design, bench, coverage, mutants", ["make", "signoff-function"], "exit"),
    ("flow through global placement", ["make", "place-ci"], "exit"),
    ("equivalence of the placed netlist", ["make", "equiv-placed"], "exit"),
    ("sign-off early checks on the placed layout", ["make", "signoff-early"], "exit"),
    ("floorplan and scan targets", ["make", "check-floorplan"], "exit"),
    ("1.2 GHz: sign-off lock, design, bench, coverage, mutants", ["make", "signoff-function", "LEVEL=occ_1200"], "exit"),
    ("1.2 GHz: flow through global placement", ["make", "place-ci", "LEVEL=occ_1200"], "exit"),
    ("1.2 GHz: equivalence of the placed netlist", ["make", "equiv-placed", "LEVEL=occ_1200"], "exit"),
    ("1.2 GHz: sign-off early checks on the placed layout", ["make", "signoff-early", "LEVEL=occ_1200"], "exit"),
    ("1.2 GHz: floorplan and scan targets", ["make", "check-floorplan", "LEVEL=occ_1200"], "exit"),
    ("two lanes: unit benches and top bench in four states", ["make", "derivative-test", "LEVEL=occ_l2"], "exit"),
    ("two lanes: sign-off lock, design, bench, coverage, mutants", ["make", "signoff-function", "LEVEL=occ_l2"], "exit"),
    ("two lanes: flow through global placement", ["make", "place-ci", "LEVEL=occ_l2"], "exit"),
    ("two lanes: equivalence of the placed netlist", ["make", "equiv-placed", "LEVEL=occ_l2"], "exit"),
    ("two lanes: sign-off early checks on the placed layout", ["make", "signoff-early", "LEVEL=occ_l2"], "exit"),
    ("two lanes: floorplan and scan targets", ["make", "check-floorplan", "LEVEL=occ_l2"], "exit"),
    ("power revision: unit benches and top bench in four states", ["make", "derivative-test", "LEVEL=occ_lp"], "exit"),
    ("power revision: sign-off lock, design, bench, coverage, mutants", ["make", "signoff-function", "LEVEL=occ_lp"],
     "exit"),
    ("power revision: first-load order fault, caught by the level's bank model only", ["make", "lp-fault"], "exit"),
    ("power revision: flow through global placement", ["make", "place-ci", "LEVEL=occ_lp"], "exit"),
    ("power revision: equivalence of the placed netlist", ["make", "equiv-placed", "LEVEL=occ_lp"], "exit"),
    ("power revision: sign-off early checks on the placed layout", ["make", "signoff-early", "LEVEL=occ_lp"], "exit"),
    ("power revision: floorplan and scan targets", ["make", "check-floorplan", "LEVEL=occ_lp"], "exit"),
]


def pytest_counts(text):
    passed = failed = 0
    summaries = re.findall(r"^=*\s*(\d+ (?:passed|failed|error).*) in [0-9.]+s", text, re.MULTILINE)
    if summaries:
        for count, word in re.findall(r"(\d+) (passed|failed|error|errors)", summaries[-1]):
            if word == "passed":
                passed += int(count)
            else:
                failed += int(count)
    return passed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="substrings of step names to run")
    arguments = parser.parse_args()

    LOG_DIR.mkdir(parents=True, exist_ok=True)
    total_passed = 0
    total_failed = 0
    for name, command, kind in STEPS:
        if arguments.only and not any(part in name for part in arguments.only):
            continue
        log_path = LOG_DIR / (re.sub(r"[^a-z0-9]+", "_", name.lower()) + ".log")
        start = time.time()
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        text = log_path.read_text(errors="replace")

        if kind == "pytest":
            passed, failed = pytest_counts(text)
            # A run that collected nothing or crashed counts as a failure.
            if result.returncode != 0 and failed == 0:
                failed = 1
            if passed + failed == 0:
                failed = 1
        else:
            passed, failed = (1, 0) if result.returncode == 0 else (0, 1)

        verdict = "PASS" if failed == 0 else "FAIL"
        print(f"{verdict} {name}: {passed} passed, {failed} failed, {seconds:.0f} s (log {log_path.relative_to(ROOT)})")
        if failed:
            print("".join(text.splitlines(keepends=True)[-25:]))
        sys.stdout.flush()
        total_passed += passed
        total_failed += failed

    print(f"{total_passed} passed, {total_failed} failed")
    return 0 if total_failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
