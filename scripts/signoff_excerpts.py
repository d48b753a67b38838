#!/usr/bin/env python3

import argparse
import json
import re
import sys
from pathlib import Path


class MissingReport(Exception):
    pass


def read(path):
    if not path.is_file():
        raise MissingReport(f"no report {path}")
    return path.read_text()


def worst_path(path):
    """The path of the report with the least slack, as the timer printed it."""
    paths = [block for block in re.split(r"\n(?=Startpoint: )", read(path)) if block.startswith("Startpoint: ")]
    if not paths:
        raise MissingReport(f"{path} holds no path")
    slacks = []
    for block in paths:
        match = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if not match:
            raise MissingReport(f"a path in {path} has no slack line")
        slacks.append(float(match.group(1)))
    worst = min(range(len(paths)), key=lambda index: slacks[index])
    return paths[worst].rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="output folder of a whole sign-off run")
    parser.add_argument("--own-checks", required=True, help="output folder of the own checks of the same layout")
    parser.add_argument("--name", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    run = Path(arguments.run)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    head = (f"Excerpt of the sign-off run of {arguments.name} at commit {arguments.commit}, "
            f"written by scripts/signoff_excerpts.py.\n\n")
    try:
        report = json.loads(read(run / "report.json"))
        files = {}

        # TIMING
        for mode in ("func", "shift"):
            files[f"{arguments.name}_{mode}_setup_ss.txt"] = worst_path(run / "timing" / mode / "SS" / "setup.rpt")
            files[f"{arguments.name}_{mode}_hold_ff.txt"] = worst_path(run / "timing" / mode / "FF" / "hold.rpt")

        # IR DROP
        lines = [f"{item['name']}: {item['text']}" for item in report["checks"]["ir"]["items"]]
        for rail in ("VDD", "VSS"):
            log = read(run / "ir" / f"{rail}.log")
            lines += [f"{rail}: {line.strip()}" for line in log.splitlines()
                      if re.match(r"\s*(Supply voltage|Worstcase voltage|Worstcase IR drop|Percentage drop)", line)]
        files[f"{arguments.name}_ir.txt"] = "\n".join(lines) + "\n"

        # CLOCKS
        figures = report["figures"]
        lines = [f"{name} = {figures[name]}" for name in sorted(figures)
                 if name.startswith(("clock_arrival_clk_core", "clock_latency", "clock_skew", "clock_slew"))]
        lines += [f"{item['name']}: {item['text']}" for item in report["checks"]["clocks"]["items"]
                  if item["name"].startswith("slew/") or item["name"].endswith("clk_core")]
        lines += [line for line in read(Path(arguments.own_checks) / "clock_tree.log").splitlines() if "clk_core" in line]
        files[f"{arguments.name}_clock.txt"] = "\n".join(lines) + "\n"

        # SUMMARY
        lines = []
        for name, check in report["checks"].items():
            items = check.get("items", [])
            passed = sum(1 for item in items if item["status"] == "pass")
            lines.append(f"{check['status'].upper():6} {name:12} {passed} of {len(items)} items passed")
        lines.append(f"verdict: {report['verdict']}")
        lines += [f"{name} = {value}" for name, value in sorted(figures.items())
                  if name in ("synth_cells", "die_area_um2", "core_area_um2", "cell_area_um2", "power_mw",
                              "setup_slack_ns", "hold_slack_ns", "ir_drop_pct", "eco_cells")]
        files[f"{arguments.name}_summary.txt"] = "\n".join(lines) + "\n"
    except (MissingReport, KeyError, ValueError) as error:
        print(f"FAIL excerpts of {arguments.name}: {error}")
        return 1

    for name, text in files.items():
        (out / name).write_text(head + text)
    print(f"excerpts of {arguments.name}: {len(files)} files in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
