#!/usr/bin/env python3

import argparse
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
    with ThreadPoolExecutor(max_workers=max(1, min(4, arguments.jobs))) as pool:
        futures = {name: pool.submit(run, name, command, out, arguments.timeout) for name, command in checks.items()}
        results = {name: future.result() for name, future in futures.items()}

    lines = [f"{name:<11} {verdict} {figure}" for name, (verdict, figure) in results.items()]
    (out / "results.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if all(verdict == "PASS" for verdict, _ in results.values()) else 1


if __name__ == "__main__":
    sys.exit(main())
