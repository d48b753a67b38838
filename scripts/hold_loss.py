#!/usr/bin/env python3

import argparse
import csv
import statistics
import sys


def read_ends(path):
    ends = {}
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or set(rows[0]) != {"scene", "endpoint", "startpoint", "slack"}:
        raise ValueError(f"{path}: no endpoint table")
    for row in rows:
        ends[(row["scene"], row["endpoint"])] = (float(row["slack"]), row["startpoint"])
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="hold ends at global route")
    parser.add_argument("--after", required=True, help="hold ends of the finished layout")
    parser.add_argument("--scene", default="ff")
    parser.add_argument("--limit", type=float, default=12.0, help="list the finished ends under this slack")
    parser.add_argument("--rows", type=int, default=15)
    arguments = parser.parse_args()
    try:
        before = read_ends(arguments.before)
        after = read_ends(arguments.after)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    changes = sorted((slack - before[key][0], key[1], before[key][0], slack, start)
                     for key, (slack, start) in after.items() if key[0] == arguments.scene and key in before)
    if not changes:
        print(f"FAIL no {arguments.scene} end is in both tables")
        return 1
    print(f"{len(changes)} {arguments.scene} ends in both tables, median change {statistics.median(c[0] for c in changes):+.2f} ps")
    print(f"largest losses from global route to the finished layout:")
    for change, end, old, new, start in changes[:arguments.rows]:
        print(f"  {change:+6.2f}  {old:6.2f} -> {new:6.2f}  {start} -> {end}")
    short = sorted((slack, key[1], start) for key, (slack, start) in after.items()
                   if key[0] == arguments.scene and slack < arguments.limit)
    print(f"finished ends under {arguments.limit:g} ps: {len(short)}")
    for slack, end, start in short[:arguments.rows]:
        print(f"  {slack:6.2f}  {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
