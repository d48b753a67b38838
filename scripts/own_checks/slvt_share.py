#!/usr/bin/env python3

import argparse
import collections
import re
import sys
from pathlib import Path

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATION = {"input", "output", "inout", "wire", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\(", re.S)


class CheckFailed(Exception):
    pass


def count_cells(path, macro_patterns):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    counts = collections.Counter()
    modules = 0
    for statement in re.split(r";|\bendmodule\b", text):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word == "module":
            modules += 1
            continue
        if word in DECLARATION:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise CheckFailed(f"cannot read the statement '{statement[:60]}'")
        cell = match.group(1)
        flavor = STANDARD_CELL.match(cell)
        if PHYSICAL_CELL.match(cell):
            counts["physical"] += 1
        elif flavor:
            counts[flavor.group(1)] += 1
        elif any(re.fullmatch(pattern.replace("*", ".*"), cell) for pattern in macro_patterns):
            counts["macro"] += 1
        else:
            raise CheckFailed(f"{cell} is neither a standard cell nor a macro")
    if modules != 1:
        raise CheckFailed(f"expected one flat module, found {modules}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limit", type=float, default=28.0, help="percent")
    parser.add_argument("--macro", action="append", default=[], help="macro cell pattern")
    arguments = parser.parse_args()

    try:
        counts = count_cells(arguments.netlist, arguments.macro or ["fakeram*", "fakeregfile*"])
    except (CheckFailed, OSError) as error:
        print(f"FAIL SLVT share: could not run ({error})")
        return 1

    cells = counts["R"] + counts["L"] + counts["SL"]
    if cells == 0:
        print("FAIL SLVT share: no standard cells in the netlist")
        return 1
    share = 100.0 * counts["SL"] / cells
    for flavor, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        print(f"{name}: {counts[flavor]} cells ({100.0 * counts[flavor] / cells:.1f}%)")
    print(f"left out: {counts['macro']} macros, {counts['physical']} tap, fill and decap cells")
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"{verdict} SLVT share: {share:.1f}% of {cells} cells (limit {arguments.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
