#!/usr/bin/env python3

import argparse
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")


def net_entries(path):
    """The NETS entries of a DEF as a dict of name to lines, in file order."""
    entries = {}
    order = []
    with open(path) as stream:
        inside = False
        name = None
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = NET_START.match(line)
            if name is None:
                if not match:
                    raise SystemExit(f"{path}: unexpected line in NETS: {line.rstrip()}")
                name = match.group(1)
                entries[name] = []
                order.append(name)
            entries[name].append(line)
            if line.rstrip().endswith(";"):
                name = None
    return entries, order


def connections(lines):
    """The pins of an entry, up to its first routing statement."""
    text = " ".join(line.strip() for line in lines)
    head = re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text)[0]
    return sorted(re.findall(r"\( (\S+ \S+) \)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="DEF with the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the held-net route")
    parser.add_argument("--nets", required=True, help="file of changed net names")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.nets) as stream:
        changed = [line.strip() for line in stream if line.strip()]
    routed, _ = net_entries(arguments.routed)
    escaped = {}
    for name in routed:
        escaped[name.replace("\\", "")] = name

    replacement = {}
    for name in changed:
        key = escaped.get(name.replace("\\", ""))
        if key is None:
            sys.exit(f"splice: net {name} is not in the routed DEF")
        replacement[key] = routed[key]

    patched, _ = net_entries(arguments.patched)
    for name, lines in replacement.items():
        if name not in patched:
            sys.exit(f"splice: net {name} is not in the patched DEF")
        if connections(patched[name]) != connections(lines):
            sys.exit(f"splice: net {name} connects other pins in the two DEFs")

    spliced = 0
    with open(arguments.patched) as source, open(arguments.out, "w") as out:
        inside = False
        skipping = False
        for line in source:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            if inside and not skipping:
                match = NET_START.match(line)
                if match and match.group(1) in replacement:
                    out.writelines(replacement[match.group(1)])
                    spliced += 1
                    skipping = not line.rstrip().endswith(";")
                    continue
            elif skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            out.write(line)
    if spliced != len(replacement):
        sys.exit(f"splice: {spliced} of {len(replacement)} nets spliced")
    print(f"splice: {spliced} nets taken from the held-net route")


if __name__ == "__main__":
    main()
