#!/usr/bin/env python3

import argparse
import json
import re
import sys
from pathlib import Path

LEVELS = ["occ", "occ_eco", "occ_metal", "occ_eco_metal", "occ_1200", "occ_eco_1200", "occ_metal_1200",
          "occ_eco_metal_1200", "occ_l2", "occ_lp"]


def port_key(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def main():
    parser = argparse.ArgumentParser(description="the variation margin of every port and level as an RST table")
    parser.add_argument("--models", required=True, help="folder of the hand-off model checks")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    margins = {}
    for level in LEVELS:
        path = Path(arguments.models) / level / "margins.json"
        try:
            margins[level] = json.loads(path.read_text())
        except (OSError, ValueError) as error:
            print(f"margins: cannot read {path} ({error})")
            return 1
    ports = sorted(set().union(*(set(values) for values in margins.values())), key=port_key)

    def cell(level, port):
        entry = margins[level].get(port)
        if entry is None:
            return "-"
        values = [entry.get("setup_ss"), entry.get("hold_ff")]
        return " / ".join("-" if value is None else f"{value:.1f}" for value in values)

    header = ["Port"] + [f"``{level}``" for level in LEVELS]
    rows = [[f"``{port}``"] + [cell(level, port) for level in LEVELS] for port in ports]
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. Written by scripts/margin_table.py from the hand-off model checks of commit {arguments.commit}.",
             "", rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"margins: {len(ports)} ports of {len(LEVELS)} levels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
