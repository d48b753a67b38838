#!/usr/bin/env python3
"""The per-net timing table of a metal-only change.

Reads the timing files of eco/metal_timing.tcl for the start, the patched
database before routing and, when given, the routed revision with sign-off's
extraction, each in both modes. For every changed net it gives the load (fF)
on each side, the start's worst setup slack through it at the slow corner,
the slack that the same path keeps before routing and after, the worst slack
through the net with the change's new paths, and marks a tap tight when its
path keeps less than its own slack loss plus the margin (25 ps, the largest
gap between estimates and sign-off in the speed grade's cone table).
Then the register-port crossings into the flag and the two read-hold flops.

The table is a report: it fails only on a missing, truncated or unparsed
timing file, or a net that one side lacks. The verdict on timing is
sign-off's.
"""

import argparse
import sys


class TableError(Exception):
    pass


def number(field):
    return None if field == "none" else float(field)


def read_timing(path, kind):
    """Nets as name -> (driver, load, worst slack, its endpoint, slack of the
    start's path or None), and crossings."""
    nets, crossings, ended = {}, {}, False
    with open(path) as handle:
        lines = [line.rstrip("\n").split("\t") for line in handle]
    if not lines or lines[0][:2] != ["kind", kind]:
        raise TableError(f"{path}: not a {kind} timing file")
    width = 6 if kind == "start" else 7
    for fields in lines[1:]:
        if fields[0] == "net" and len(fields) == 3 and fields[2] == "absent" and kind == "start":
            nets[fields[1]] = None
        elif fields[0] == "net" and len(fields) == width:
            kept = number(fields[6]) if kind != "start" else None
            nets[fields[1]] = (fields[2], float(fields[3]), number(fields[4]), fields[5], kept)
        elif fields[0] == "crossing" and len(fields) == 5 and kind != "start":
            crossings[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
        elif fields[0] == "end":
            ended = True
        else:
            raise TableError(f"{path}: unparsed line {' '.join(fields)}")
    if not ended:
        raise TableError(f"{path}: truncated, no end line")
    return nets, crossings


def text(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def least(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--start", nargs="+", required=True, help="one start file a mode, in the order of --modes")
    parser.add_argument("--patched", nargs="+", required=True)
    parser.add_argument("--routed", nargs="*", default=[])
    parser.add_argument("--margin", type=float, default=25.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        for option in ("start", "patched") + (("routed",) if args.routed else ()):
            if len(getattr(args, option)) != len(args.modes):
                raise TableError(f"--{option} needs one file for each of {len(args.modes)} modes")
        sides = {"start": [], "patched": [], "routed": []}
        crossings = {"patched": {}, "routed": {}}
        for side in sides:
            for mode, path in zip(args.modes, getattr(args, side)):
                nets, side_crossings = read_timing(path, side)
                sides[side].append((mode, nets))
                for end, entry in side_crossings.items():
                    if end not in crossings[side] or entry[2] < crossings[side][end][2]:
                        crossings[side][end] = entry + (mode,)
        names = set(sides["start"][0][1])
        for side, files in sides.items():
            for mode, nets in files:
                if set(nets) != names:
                    raise TableError(f"the {side} side in {mode} mode times another net list")
        rows, tight = [], []
        for name in sorted(names, key=lambda net: (sides["start"][0][1][net] is None, net)):
            # The mode in which the start's path keeps the least on the patched side.
            choices = []
            for index, mode in enumerate(args.modes):
                start = sides["start"][index][1][name]
                patched = sides["patched"][index][1][name]
                routed = sides["routed"][index][1][name] if args.routed else None
                kept = patched[4]
                key = kept if kept is not None else (patched[2] if patched[2] is not None else float("inf"))
                choices.append((key, mode, start, patched, routed))
            _, mode, start, patched, routed = min(choices, key=lambda choice: choice[0])
            old_load = start[1] if start else None
            old_slack = start[2] if start else None
            kept = patched[4]
            loss = old_slack - kept if old_slack is not None and kept is not None else None
            is_tight = loss is not None and kept < loss + args.margin
            if is_tight:
                tight.append(name)
            rows.append([name, patched[0], text(old_load, 2), text(patched[1], 2),
                         text(patched[1] - old_load, 2) if start else "-", text(old_slack), text(kept),
                         text(loss), text(patched[2]), text(routed[1], 2) if routed else "-",
                         text(routed[4]) if routed else "-", text(routed[2]) if routed else "-",
                         mode if old_slack is not None or patched[2] is not None else "-",
                         "tight" if is_tight else ""])
        header = ["net", "driver", "load_start_fF", "load_patched_fF", "added_fF", "start_ps", "kept_ps",
                  "loss_ps", "worst_ps", "load_routed_fF", "kept_signoff_ps", "worst_signoff_ps", "mode", "tap"]
        widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
        with open(args.out, "w") as out:
            out.write(f"Timing of the changed nets of {args.level}: setup at SS with the sign-off constraints\n")
            out.write("start: worst slack through the net on the routed start with its extraction\n")
            out.write("kept: the slack of the start's worst path through the net (same endpoint) before routing, "
                      "kept wiring extracted and new branches estimated; loss: start less kept\n")
            out.write("worst: the worst slack through the net before routing, new paths of the change included\n")
            out.write("signoff: the routed revision with sign-off's extraction; mode: the mode in which the kept "
                      "slack is least\n")
            out.write(f"a tap is tight when its path keeps less than its slack loss plus {args.margin:g} ps\n\n")
            for row in [header] + rows:
                out.write("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
            out.write("\nCrossings from regs.port.request* (clk_reg) under the crossing bound, worst mode\n")
            for end in sorted(crossings["patched"]):
                start_pin, arrival, slack, mode = crossings["patched"][end]
                line = f"  {end}: from {start_pin}, before routing arrival {arrival:.1f} ps, slack {slack:.1f} ps ({mode})"
                if end in crossings["routed"]:
                    start_pin, arrival, slack, mode = crossings["routed"][end]
                    line += f"; signoff arrival {arrival:.1f} ps, slack {slack:.1f} ps ({mode})"
                out.write(line + "\n")
            out.write(f"\n{len(rows)} nets, {len(tight)} tight taps{': ' + ', '.join(tight) if tight else ''}\n")
        print(f"metal timing table {args.level}: {len(rows)} nets, {len(tight)} tight taps, "
              f"worst crossing slack {min(entry[2] for entry in crossings['patched'].values()):.1f} ps before routing")
    except (TableError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"metal timing table: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
