#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parent))
import cell_models  # noqa: E402
from check_floorplan import read_settings  # noqa: E402

SCRIPT = HERE / "clock_sinks.tcl"
CORNERS = {"ss": False, "ff": True}


class CheckFailed(Exception):
    pass


# TIMING RUNS
def run_timer(corner, arguments, settings):
    report = Path(arguments.work) / f"clock_{corner}.txt"
    log = Path(arguments.work) / f"clock_{corner}.log"
    if report.exists():
        report.unlink()
    libraries = cell_models.liberty_files(settings, fast=CORNERS[corner])
    missing = [str(path) for path in libraries if not path.exists()]
    if missing:
        raise CheckFailed(f"Liberty not found: {missing[0]}")
    environment = dict(os.environ, CLOCK_LIBERTY=" ".join(map(str, libraries)),
                       CLOCK_NETLIST=str(Path(arguments.netlist).resolve()), CLOCK_TOP=arguments.top,
                       CLOCK_SPEF=str(Path(arguments.spef).resolve()), CLOCK_SDC=arguments.sdc,
                       CLOCK_CORNER=corner, CLOCK_REPORT=str(report.resolve()))
    try:
        with open(log, "w") as handle:
            result = subprocess.run([*arguments.sta.split(), str(SCRIPT)], cwd=ROOT, env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise CheckFailed(f"{corner}: no result after {arguments.timeout} s (log {log})")
    text = log.read_text(errors="replace")
    if result.returncode != 0 or "Error" in text:
        raise CheckFailed(f"{corner}: the timer failed (log {log})")
    # The kit's Liberty gives timing groups on output pins (1212), and the
    # physical cells have no timing view. Any other warning fails the run.
    for line in text.splitlines():
        if line.startswith("Warning") and not re.match(
                r"Warning 1212: .*timing group from output port|Warning 198: .*module (FILLER|TAPCELL|DECAP)\w* not found",
                line):
            raise CheckFailed(f"{corner}: {line.strip()} (log {log})")
    return report


# REPORTS
def read_report(path):
    corner = None
    sinks = {}
    macro_pins = []
    ended = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "corner" and len(words) == 2:
                corner = words[1]
            elif words[0] == "clock" and len(words) == 2:
                sinks.setdefault(words[1], [])
            elif words[0] == "sink" and len(words) == 6 and words[2] in ("flop", "macro"):
                sinks[words[1]].append((words[2], words[3], float(words[4]), float(words[5])))
            elif words[0] == "macro_pin" and len(words) == 3 and words[2] == "-":
                macro_pins.append((words[1], [], None, None))
            elif words[0] == "macro_pin" and len(words) == 5:
                macro_pins.append((words[1], words[2].split(","), float(words[3]), float(words[4])))
            elif words[0] == "end" and len(words) == 1:
                ended = True
            else:
                raise ValueError
        except (ValueError, KeyError):
            raise CheckFailed(f"{path} line {number} is not understood: {line.strip()}")
    if corner is None or not ended:
        raise CheckFailed(f"{path} is incomplete")
    return corner, sinks, macro_pins


def judge(corner, sinks, macro_pins, clocks, memory_clock, insertion_limit, skew_limit):
    lines = []
    failed = 0
    figures = []
    for clock in clocks:
        pins = list(sinks.get(clock, []))
        faults = []
        if clock == memory_clock:
            reached = {pin for _, pin, *_ in pins}
            unclocked = [pin for pin, pin_clocks, _, _ in macro_pins if clock not in pin_clocks]
            if unclocked:
                faults.append(f"{len(unclocked)} macro clock pins not on {clock} (first {unclocked[0]})")
            pins += [("macro", pin, late, early) for pin, pin_clocks, late, early in macro_pins
                     if clock in pin_clocks and pin not in reached]
        if not pins:
            lines.append(f"FAIL {clock} {corner}: no sinks")
            failed += 1
            continue
        flops = sum(1 for kind, *_ in pins if kind == "flop")
        macros = sum(1 for kind, *_ in pins if kind == "macro")
        latest = max(pins, key=lambda sink: sink[2])
        earliest = min(pins, key=lambda sink: sink[3])
        insertion = latest[2]
        skew = latest[2] - earliest[3]
        figures.append((insertion, skew))
        if insertion > insertion_limit:
            faults.append(f"insertion over {insertion_limit:g} ps")
        if skew > skew_limit:
            faults.append(f"skew over {skew_limit:g} ps")
        verdict = "FAIL" if faults else "PASS"
        failed += bool(faults)
        lines.append(f"{verdict} {clock} {corner}: insertion {insertion:.1f} ps, skew {skew:.1f} ps over {flops} flops "
                     f"and {macros} macro pins (latest {latest[1]}, earliest {earliest[1]})"
                     + (f"; {', '.join(faults)}" if faults else ""))
        if clock == memory_clock:
            for pin, pin_clocks, late, early in sorted(macro_pins):
                if clock in pin_clocks:
                    lines.append(f"    macro pin {pin} {corner}: latest {late:.1f} ps, earliest {early:.1f} ps")
    return lines, failed, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", default=[], help="sink report to judge without a timing run")
    parser.add_argument("--netlist")
    parser.add_argument("--spef")
    parser.add_argument("--sdc")
    parser.add_argument("--settings")
    parser.add_argument("--top", default="occ")
    parser.add_argument("--work", default="build/occ/own_checks")
    parser.add_argument("--sta", default="sta -no_splash -exit")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--clock", action="append", default=[], help="clock that must have sinks")
    parser.add_argument("--memory-clock", default="clk_core", help="clock of every macro clock pin")
    parser.add_argument("--insertion-limit", type=float, default=350.0, help="ps")
    parser.add_argument("--skew-limit", type=float, default=80.0, help="ps")
    arguments = parser.parse_args()
    clocks = arguments.clock or ["clk_core", "clk_reg"]

    try:
        reports = arguments.report
        if not reports:
            if not all((arguments.netlist, arguments.spef, arguments.sdc, arguments.settings)):
                raise CheckFailed("a timing run needs --netlist, --spef, --sdc and --settings")
            for path in (arguments.netlist, arguments.spef, arguments.sdc):
                if not Path(path).exists():
                    raise CheckFailed(f"{path} not found")
            Path(arguments.work).mkdir(parents=True, exist_ok=True)
            settings = read_settings(arguments.settings)
            reports = [run_timer(corner, arguments, settings) for corner in CORNERS]
        parsed = [read_report(path) for path in reports]
    except (CheckFailed, OSError) as error:
        print(f"FAIL clock tree: could not run ({error})")
        return 1

    corners = [corner for corner, _, _ in parsed]
    failed = 0
    worst_insertion = worst_skew = 0.0
    for corner, sinks, macro_pins in parsed:
        lines, count, figures = judge(corner, sinks, macro_pins, clocks, arguments.memory_clock,
                                      arguments.insertion_limit, arguments.skew_limit)
        failed += count
        for line in lines:
            print(line)
        for insertion, skew in figures:
            worst_insertion = max(worst_insertion, insertion)
            worst_skew = max(worst_skew, skew)
    if sorted(corners) != sorted(CORNERS):
        print(f"FAIL clock tree: corners {', '.join(corners)} judged, not {' and '.join(CORNERS)}")
        return 1
    summary = f"insertion at most {worst_insertion:.1f} ps, skew at most {worst_skew:.1f} ps"
    if failed:
        print(f"FAIL clock tree: {failed} clock and corner pairs failed, {summary}")
        return 1
    print(f"PASS clock tree: {summary} (limits {arguments.insertion_limit:g} and {arguments.skew_limit:g} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
