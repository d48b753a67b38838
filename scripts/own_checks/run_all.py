#!/usr/bin/env python3

import argparse
import hashlib
import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent


def commands(arguments, out):
    models = [item for model in arguments.model for item in ("--model", model)]
    python = [sys.executable]
    return {
        "scan_shift": python + [str(HERE / "scan_shift.py"), "--netlist", arguments.netlist,
                                "--chains", arguments.chains, "--settings", arguments.settings,
                                "--work", str(out / "scan_shift"), *models],
        "reset_sim": python + [str(HERE / "reset_sim.py"), "--netlist", arguments.netlist,
                               "--settings", arguments.settings, "--work", str(out / "reset_sim"), *models],
        "clock_tree": python + [str(HERE / "clock_tree.py"), "--netlist", arguments.netlist,
                                "--spef", arguments.spef, "--sdc", arguments.sdc, "--settings", arguments.settings,
                                "--work", str(out / "clock_tree"), "--sta", arguments.sta],
        "slvt_share": python + [str(HERE / "slvt_share.py"), "--netlist", arguments.netlist],
        "outline": python + [str(HERE / "outline.py"), "--settings", arguments.settings,
                             "--floorplan", arguments.floorplan, "--final", arguments.layout],
    }


# Files that each check reads, by role, so that a hand-off can be held to them.
def inputs(arguments):
    settings = [("settings", path) for path in arguments.settings.split(",")]
    models = [("model", path) for path in arguments.model]
    return {
        "scan_shift": [("netlist", arguments.netlist), ("chains", arguments.chains), *settings, *models],
        "reset_sim": [("netlist", arguments.netlist), *settings, *models],
        "clock_tree": [("netlist", arguments.netlist), ("spef", arguments.spef), ("sdc", arguments.sdc), *settings],
        "slvt_share": [("netlist", arguments.netlist)],
        "outline": [("layout", arguments.layout), ("floorplan", arguments.floorplan), *settings],
    }


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def sums(files):
    result = []
    for role, path in files:
        try:
            result.append({"role": role, "path": path, "sha256": sha256(ROOT / path)})
        except OSError as error:
            result.append({"role": role, "path": path, "sha256": None, "error": error.strerror})
    return result


def run(name, command, out, timeout):
    log = out / f"{name}.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        with open(log, "a") as handle:
            handle.write(f"FAIL {name}: no result after {timeout} s\n")
        code = 1
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.strip()]
    match = re.match(r"(PASS|FAIL) [^:]+: (.*)$", lines[-1]) if lines else None
    if code == 0 and match and match.group(1) == "PASS":
        return "PASS", match.group(2)
    return "FAIL", match.group(2) if match else f"exit {code} without a verdict (log {log})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--layout", required=True, help="DEF of the finished layout")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan with the scan netlist")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--sta", default="sta -no_splash -exit")
    parser.add_argument("--model", action="append", default=[])
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    checks = commands(arguments, out)
    files = inputs(arguments)
    before = {name: sums(files[name]) for name in checks}
    with ThreadPoolExecutor(max_workers=max(1, min(4, arguments.jobs))) as pool:
        futures = {name: pool.submit(run, name, command, out, arguments.timeout) for name, command in checks.items()}
        results = {name: list(future.result()) for name, future in futures.items()}

    # A file that is missing, or changed while its check ran, fails the check.
    for name in checks:
        after = sums(files[name])
        for read, now in zip(before[name], after):
            if read["sha256"] is None:
                results[name] = ["FAIL", f"cannot read {read['path']} ({read['error']})"]
            elif now["sha256"] != read["sha256"]:
                results[name] = ["FAIL", f"{read['path']} changed while the check ran"]

    lines = []
    for name, (verdict, figure) in results.items():
        lines.append(f"{name:<11} {verdict} {figure}")
        lines += [f"    read {read['role']} {read['path']} sha256 {read['sha256']}" for read in before[name]]
    (out / "results.txt").write_text("\n".join(lines) + "\n")
    record = {name: {"verdict": verdict, "figure": figure, "reads": before[name]}
              for name, (verdict, figure) in results.items()}
    (out / "results.json").write_text(json.dumps(record, indent=1) + "\n")
    print("\n".join(lines))
    return 0 if all(verdict == "PASS" for verdict, _ in results.values()) else 1


if __name__ == "__main__":
    sys.exit(main())
