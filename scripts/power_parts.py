#!/usr/bin/env python3

import argparse
import csv
import json
import re
import sys
from pathlib import Path

HOLD_NAME = re.compile(r"hold\d+$")
PARTS = [("sequential_power_mw", "flip-flops"), ("clock_power_mw", "clock tree"),
         ("combinational_power_mw", "combinational"), ("leakage_power_mw", "leakage, inside the parts above")]
COLUMNS = ("instance", "cell", "total_w")


class ReportError(Exception):
    pass


# INPUTS
def read_figures(path):
    figures = json.loads(Path(path).read_text()).get("figures", {})
    missing = [key for key in ["power_mw", "macro_power_mw"] + [key for key, _ in PARTS] if key not in figures]
    if missing:
        raise ReportError(f"{path} has no figure {missing[0]}")
    return figures


def read_instances(path, macro_prefix):
    macros = hold = gates = 0.0
    hold_cells = 0
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or any(column not in reader.fieldnames for column in COLUMNS):
            raise ReportError(f"{path} lacks the columns {', '.join(COLUMNS)}")
        for number, row in enumerate(reader, 2):
            try:
                power = float(row["total_w"]) * 1e3
            except (TypeError, ValueError):
                raise ReportError(f"{path} line {number} is not understood")
            if row["cell"].startswith(macro_prefix):
                macros += power
            elif HOLD_NAME.match(row["instance"]):
                hold += power
                hold_cells += 1
            elif row["cell"].startswith("ICG"):
                gates += power
    return macros, hold, hold_cells, gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off output folder with report.json and power/instances.tsv")
    parser.add_argument("--specified-mw", type=float, required=True,
                        help="the specification's SRAM power, added to the views' by sign-off")
    parser.add_argument("--macro-prefix", default="fake")
    arguments = parser.parse_args()

    run = Path(arguments.run)
    try:
        figures = read_figures(run / "report.json")
        views, hold, hold_cells, gates = read_instances(run / "power" / "instances.tsv", arguments.macro_prefix)
    except (ReportError, OSError, ValueError) as error:
        print(f"power parts: could not run ({error})")
        return 1

    # The views' share is what the instances list for the macros, and the
    # specification's figures are the rest of the macro power.
    specified = figures["macro_power_mw"] - views
    if abs(specified - arguments.specified_mw) > 0.01:
        print(f"power parts: the macro power less the views' is {specified:.2f} mW, "
              f"not the specification's {arguments.specified_mw:g} mW")
        return 1
    rows = [("SRAM views", views), ("SRAM, the specification's figures", specified)]
    rows += [(name, figures[key]) for key, name in PARTS[:3]]
    total = sum(value for _, value in rows)
    if abs(total - figures["power_mw"]) > 0.01:
        print(f"power parts: the parts add up to {total:.2f} mW, not the run's {figures['power_mw']:.2f} mW")
        return 1
    for name, value in rows:
        print(f"{name:<40} {value:8.2f} mW")
    print(f"{'hold cells, inside the parts above':<40} {hold:8.2f} mW ({hold_cells} cells)")
    print(f"{'clock gates, inside the parts above':<40} {gates:8.2f} mW")
    print(f"{PARTS[3][1]:<40} {figures['leakage_power_mw']:8.2f} mW")
    print(f"{'total':<40} {figures['power_mw']:8.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
