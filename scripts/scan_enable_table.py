#!/usr/bin/env python3
"""Time the paths from scan_en on each sign-off level in shift mode and tabulate them.

For each configuration this reads signoff/CONFIG.toml for the layout and the shift-mode
constraints, takes the parasitics that the configuration's sign-off run extracted, runs
flow/scan_enable_timing.tcl at SS and FF, and writes one table row per level and corner:
the scan flops in the netlist, the endpoints that scan_en reaches for setup and for hold,
and the worst slack of each. --constraints points the run at another copy of the
constraints folder, so that an earlier revision of the constraints can be timed on the
same layouts. A missing file, a failed timer run or an unread line fails the script.
"""

import argparse
import concurrent.futures
import os
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path


def shift_sdc(config):
    for mode in config.get("mode", []):
        if mode.get("name") == "shift":
            files = mode.get("sdc", [])
            if len(files) != 1:
                raise SystemExit(f"scan enable table: shift mode lists {len(files)} SDC files, not one")
            return files[0]
    raise SystemExit("scan enable table: the configuration has no shift mode")


def parse(path):
    result = {"paths": {}, "reports": {}}
    lines = Path(path).read_text().splitlines()
    index = 0
    seen_end = False
    while index < len(lines):
        fields = lines[index].split("\t")
        if fields[0] == "corner" and len(fields) == 2:
            result["corner"] = fields[1]
        elif fields[0] == "sdc" and len(fields) == 2:
            result["sdc"] = fields[1]
        elif fields[0] == "scan_flops" and len(fields) == 2:
            result["scan_flops"] = int(fields[1])
        elif fields[0] == "paths" and len(fields) == 6:
            side, count, worst, endpoint, clock = fields[1:]
            result["paths"][side] = {
                "count": int(count),
                "worst": None if worst == "none" else float(worst),
                "endpoint": endpoint,
                "clock": clock,
            }
        elif fields[0] == "report" and len(fields) == 2:
            side = fields[1]
            body = []
            index += 1
            while index < len(lines) and lines[index] != f"end_report\t{side}":
                body.append(lines[index])
                index += 1
            if index == len(lines):
                raise SystemExit(f"scan enable table: {path}: report of {side} has no end")
            result["reports"][side] = "\n".join(body)
        elif fields[0] == "end" and len(fields) == 1:
            seen_end = True
        else:
            raise SystemExit(f"scan enable table: {path}: unread line {lines[index]!r}")
        index += 1
    if not seen_end:
        raise SystemExit(f"scan enable table: {path} has no end line")
    for key in ("corner", "sdc", "scan_flops"):
        if key not in result:
            raise SystemExit(f"scan enable table: {path} has no {key} line")
    for side in ("max", "min"):
        if side not in result["paths"] or side not in result["reports"]:
            raise SystemExit(f"scan enable table: {path} has no {side} paths or report")
        count = result["paths"][side]["count"]
        if (count == 0) != ("No paths found." in result["reports"][side]):
            raise SystemExit(f"scan enable table: {path}: {side} path count and report disagree")
    return result


def run_one(arguments, name, corner, netlist, spef, sdc, out):
    environment = dict(os.environ)
    environment.update({
        "SCAN_TIMING_CORNER": corner,
        "SCAN_TIMING_NETLIST": str(netlist),
        "SCAN_TIMING_SPEF": str(spef),
        "SCAN_TIMING_SDC": str(sdc),
        "SCAN_TIMING_LIBERTY_DIR": arguments.liberty_dir,
        "SCAN_TIMING_OUT": str(out),
        "RESULTS_DIR": str(netlist.parent),
        "REPORTS_DIR": str(netlist.parent / "reports"),
    })
    command = shlex.split(arguments.sta) + ["flow/scan_enable_timing.tcl"]
    log = Path(str(out) + ".log")
    with open(log, "w") as handle:
        status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        tail = "\n".join(log.read_text().splitlines()[-20:])
        raise SystemExit(f"scan enable table: the timer failed on {name} at {corner} (exit {status}):\n{tail}")
    return parse(out)


def slack_text(paths):
    if paths["count"] == 0:
        return "no path"
    return f"{paths['worst']:+.1f} ps"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--configs", nargs="+", required=True)
    parser.add_argument("--constraints", default="constraints",
                        help="folder that stands in for constraints/ in each shift-mode SDC path")
    parser.add_argument("--signoff-runs", default="build/signoff")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--sta", default="sta -no_splash -exit")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--title", required=True)
    arguments = parser.parse_args()

    out_dir = Path(arguments.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    jobs = []
    for name in arguments.configs:
        config = tomllib.loads(Path(f"signoff/{name}.toml").read_text())
        layout = Path(config["files"]["def"])
        netlist = layout.parent / "final.v"
        sdc = shift_sdc(config)
        if not sdc.startswith("constraints/"):
            raise SystemExit(f"scan enable table: {name}'s shift SDC {sdc} is not in constraints/")
        sdc = Path(arguments.constraints) / sdc[len("constraints/"):]
        spef = Path(arguments.signoff_runs) / name / "parasitics" / "SS.spef"
        for path in (netlist, spef, sdc):
            if not path.is_file():
                raise SystemExit(f"scan enable table: {name} has no {path}")
        for corner in ("SS", "FF"):
            jobs.append((name, corner, netlist, spef, sdc, out_dir / f"{name}_{corner}.txt"))

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_one, arguments, *job) for job in jobs]
        results = [future.result() for future in futures]

    rows = []
    for job, result in zip(jobs, results):
        name, corner = job[0], job[1]
        if result["corner"] != corner:
            raise SystemExit(f"scan enable table: {job[5]} is of corner {result['corner']}, not {corner}")
        setup, hold = result["paths"]["max"], result["paths"]["min"]
        rows.append((f"``{name}``", corner, f"{result['scan_flops']:,}", f"{setup['count']:,}",
                     slack_text(setup), f"{hold['count']:,}", slack_text(hold),
                     f"``{hold['endpoint']}``" if hold["count"] else "-"))

    header = ("Level", "Corner", "Scan flops", "Setup ends", "Worst setup", "Hold ends", "Worst hold",
              "Worst hold endpoint")
    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. Written by scripts/scan_enable_table.py: {arguments.title}", "", rule,
             "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    Path(arguments.table).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
