#!/usr/bin/env python3

import argparse
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
FLOORPLAN_CHECK = HERE.parent / "check_floorplan.py"
sys.path.insert(0, str(HERE.parent))
from check_floorplan import read_settings  # noqa: E402


class CheckFailed(Exception):
    pass


# OUTLINE
def read_outline(path):
    units = die = None
    rows = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                break
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                values = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(values) != 4:
                    raise CheckFailed(f"cannot read the die area of {path}")
                die = values
            elif words[0] == "ROW":
                if words[9] != "1":
                    raise CheckFailed(f"{path} has a vertical row ({words[1]})")
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                rows.append((x, y, x + count * step))
    if units is None or die is None or not rows:
        raise CheckFailed(f"{path} gives no units, die area or rows")
    heights = sorted({y for _, y, _ in rows})
    if len(heights) < 2:
        raise CheckFailed(f"{path} has a single row")
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    core = [min(x for x, _, _ in rows), heights[0], max(end for _, _, end in rows), heights[-1] + row_height]
    return units, [value / units for value in die], [value / units for value in core]


# FLOORPLAN CHECK
def floorplan_lines(settings, start, placed):
    result = subprocess.run([sys.executable, str(FLOORPLAN_CHECK), "--settings", settings, "--start", start, placed],
                            capture_output=True, text=True)
    lines = {}
    for line in result.stdout.splitlines():
        match = re.match(r"(PASS|FAIL) ([\w -]+): (.*)$", line)
        if match:
            lines[match.group(2)] = (match.group(1), match.group(3))
    if "inputs" in lines:
        raise CheckFailed(f"the floorplan check could not read its inputs ({lines['inputs'][1]})")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan with the scan netlist")
    parser.add_argument("--final", required=True, help="DEF of the finished layout")
    parser.add_argument("--utilization", type=float, help="percent; default: the settings' core_utilization")
    parser.add_argument("--utilization-tolerance", type=float, default=0.5, help="points")
    arguments = parser.parse_args()

    results = []
    try:
        settings = read_settings(arguments.settings)
        margin = float(settings["core_margin"])
        if arguments.utilization is None:
            arguments.utilization = 100.0 * float(settings["core_utilization"])
        units, die, core = read_outline(arguments.final)
        _, start_die, start_core = read_outline(arguments.floorplan)
        lines = floorplan_lines(arguments.settings, arguments.floorplan, arguments.final)
    except (CheckFailed, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL outline: could not run ({error})")
        return 1

    # Die
    width, height = die[2] - die[0], die[3] - die[1]
    excess = round(height * units) - 2 * round(width * units)
    good = abs(excess) <= 1
    results.append(good)
    print(f"{'PASS' if good else 'FAIL'} die: {width:.2f} x {height:.2f} um, {height / width:.4f}:1, "
          f"height {excess:+d} dbu from twice the width (target 2:1 within 1 dbu)")

    # Core and margins
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    margins = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    good = all(abs(value - margin) <= 0.01 + 1e-9 for value in margins)
    results.append(good)
    print(f"{'PASS' if good else 'FAIL'} core: {core_width:.2f} x {core_height:.2f} um, margins "
          f"{' '.join(f'{value:.2f}' for value in margins)} um (west, south, east, north), target {margin:g} um")

    # Same outline as the floorplan
    good = start_die == die and start_core == core
    results.append(good)
    if good:
        print("PASS floorplan: die and core the same as at the floorplan")
    else:
        print(f"FAIL floorplan: die {start_die[2] - start_die[0]:.2f} x {start_die[3] - start_die[1]:.2f} um and core "
              f"{start_core[2] - start_core[0]:.2f} x {start_core[3] - start_core[1]:.2f} um at the floorplan, "
              f"moved or resized since")

    # Starting utilization
    verdict, detail = lines.get("outline", ("FAIL", "not reported"))
    match = re.search(r"utilization ([\d.]+)%", detail)
    if match:
        utilization = float(match.group(1))
        good = abs(utilization - arguments.utilization) <= arguments.utilization_tolerance
        print(f"{'PASS' if good else 'FAIL'} utilization: {utilization:.2f}% at the floorplan "
              f"(target {arguments.utilization:g}% within {arguments.utilization_tolerance:g} point)")
    else:
        good = False
        print(f"FAIL utilization: the floorplan check gave '{detail}'")
    results.append(good)

    # Pin sides
    verdict, detail = lines.get("pin sides", ("FAIL", "not reported"))
    results.append(verdict == "PASS")
    print(f"{verdict} pin sides: {detail}")

    margin_text = sorted({f"{value:.2f}" for value in margins})
    if len(margin_text) > 1:
        margin_text = [f"{value:.2f}" for value in margins]
    summary = (f"die {width:.2f} x {height:.2f} um ({width * height:.1f} um2), core {core_width:.2f} x "
               f"{core_height:.2f} um, margins {' '.join(margin_text)} um")
    if match:
        summary += f", utilization {utilization:.2f}%"
    if not all(results):
        print(f"FAIL outline: {results.count(False)} of {len(results)} items, {summary}")
        return 1
    print(f"PASS outline: {summary}, pins on their sides")
    return 0


if __name__ == "__main__":
    sys.exit(main())
