#!/usr/bin/env python3
"""Parasitics of a metal-only change before its wiring is routed.

Every net that the change leaves alone keeps the start's extracted network.
A changed net that kept its wiring keeps that network too, and each pin that
it gained hangs from the nearest pin that it had, by a branch of the
estimator's signal wire (set_wire_rc -signal) over the Manhattan distance. A
net that is new, or lost a pin and so its wiring, takes the placement
estimate whole; the estimator gives a tie cell's net none, and such a net,
which no path times, is left with its pin capacitance alone. Coupling to a net whose network is replaced becomes ground
capacitance, because the nodes that it named are gone.

Inputs: the start's SPEF, the placement estimate of the patched database, the
pins of the changed nets (eco/metal_estimate.tcl) and the platform's RC
script. Output: one SPEF for the patched netlist. Any net, pin or line that
cannot be placed fails the run.
"""

import argparse
import re
import sys


class SpefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    header, between, names, nets, order = [], [], {}, {}, []
    section = "header"
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.rstrip("\n")
            if section == "header":
                if text.startswith("*NAME_MAP"):
                    section = "map"
                    continue
                if text.startswith("*D_NET"):
                    section = "nets"
                else:
                    header.append(text)
                    continue
            if section == "map":
                match = re.match(r"^\*(\d+)\s+(\S+)$", text)
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
                if text.strip() == "":
                    continue
                section = "between"
            if section == "between":
                if not text.startswith("*D_NET"):
                    between.append(text)
                    continue
                section = "nets"
            if text.startswith("*D_NET"):
                fields = text.split()
                if len(fields) != 3:
                    raise SpefError(f"{path}: unparsed net line: {text}")
                current = {"ref": fields[1], "cap": float(fields[2]), "lines": []}
                key = plain(resolve(names, fields[1], path))
                nets[key] = current
                order.append(key)
                continue
            if current is None:
                if text.strip():
                    raise SpefError(f"{path}: line outside a net: {text}")
                continue
            current["lines"].append(text)
            if text.startswith("*END"):
                current = None
    if current is not None:
        raise SpefError(f"{path}: the last net has no *END")
    if not nets:
        raise SpefError(f"{path}: no nets")
    return {"header": header, "between": between, "names": names, "nets": nets, "order": order}


def resolve(names, ref, path):
    if ref.startswith("*"):
        index = ref[1:]
        if index not in names:
            raise SpefError(f"{path}: no name for {ref}")
        return names[index]
    return ref


def split_ref(ref):
    """A node reference as (name part, suffix after the delimiter or None)."""
    head, sep, tail = ref.partition(":")
    return head, (tail if sep else None)


def sections(lines):
    parts = {"*CONN": [], "*CAP": [], "*RES": []}
    current = None
    for text in lines:
        stripped = text.strip()
        if stripped in parts:
            current = stripped
            continue
        if stripped.startswith("*END"):
            current = None
            continue
        if stripped == "":
            continue
        if current is None:
            raise SpefError(f"unparsed line in a net: {text}")
        parts[current].append(stripped)
    return parts


def wire_rc(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if match:
                # Liberty units of the kit: kohm and fF per um.
                return float(match.group(1)) * 1000.0, float(match.group(2)) / 1000.0
    raise SpefError(f"{path}: no set_wire_rc -signal line")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="the start's extracted SPEF")
    parser.add_argument("--estimate", required=True, help="placement estimate of the patched database")
    parser.add_argument("--pins", required=True, help="pins of the changed nets (eco/metal_estimate.tcl)")
    parser.add_argument("--rc", required=True, help="the platform's RC script with set_wire_rc -signal")
    parser.add_argument("--out", required=True)
    parser.add_argument("--branches", required=True, help="report of each estimated branch")
    args = parser.parse_args()

    try:
        ohm_per_um, pf_per_um = wire_rc(args.rc)
        start = read_spef(args.start)
        estimate = read_spef(args.estimate)

        changed = {}
        with open(args.pins) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7:
                    raise SpefError(f"{args.pins}:{number}: unparsed line")
                net, wiring, inst, pin, x, y, cell = fields
                entry = changed.setdefault(plain(net), {"wiring": wiring, "pins": [], "cells": set()})
                entry["cells"].add(cell)
                if entry["wiring"] != wiring:
                    raise SpefError(f"{args.pins}:{number}: net {net} is both kept and new")
                entry["pins"].append((plain(inst), pin, float(x), float(y)))
        if not changed:
            raise SpefError(f"{args.pins}: no changed nets")

        names = dict(start["names"])
        index_of = {plain(name): index for index, name in names.items()}
        next_index = max(int(index) for index in names) + 1

        def start_index(name_escaped):
            nonlocal next_index
            key = plain(name_escaped)
            if key not in index_of:
                index_of[key] = str(next_index)
                names[str(next_index)] = name_escaped
                next_index += 1
            return index_of[key]

        replaced = {net for net, entry in changed.items() if entry["wiring"] == "new"}
        replaced_indices = {index_of[net] for net in replaced if net in index_of}

        def translate(ref):
            """An estimate reference in the start's name indices."""
            head, tail = split_ref(ref)
            if head.startswith("*"):
                name = resolve(estimate["names"], head, args.estimate)
                head = "*" + start_index(name)
            return head if tail is None else f"{head}:{tail}"

        def grounded(cap_line):
            fields = cap_line.split()
            if len(fields) == 4:
                other, _ = split_ref(fields[2])
                if other.startswith("*") and other[1:] in replaced_indices:
                    return f"{fields[0]} {fields[1]} {fields[3]}"
            return cap_line

        def write_net(out, ref, cap, parts):
            out.write(f"*D_NET {ref} {cap:.6g}\n*CONN\n")
            for line in parts["*CONN"]:
                out.write(line + "\n")
            if parts["*CAP"]:
                out.write("*CAP\n")
                for number, line in enumerate(parts["*CAP"], 1):
                    out.write(f"{number} {line.split(None, 1)[1]}\n")
            if parts["*RES"]:
                out.write("*RES\n")
                for number, line in enumerate(parts["*RES"], 1):
                    out.write(f"{number} {line.split(None, 1)[1]}\n")
            out.write("*END\n\n")

        def conn_pins(parts, names_map, path):
            pins = {}
            for line in parts["*CONN"]:
                fields = line.split()
                if fields[0] not in ("*I", "*P"):
                    raise SpefError(f"{path}: unparsed connection: {line}")
                head, tail = split_ref(fields[1])
                name = plain(resolve(names_map, head, path))
                pins[(name, tail if fields[0] == "*I" else "PIN")] = fields[1]
            return pins

        branches = []
        kept_parts = {}
        for net, entry in sorted(changed.items()):
            if entry["wiring"] != "kept":
                continue
            if net not in start["nets"]:
                raise SpefError(f"net {net} kept its wiring but has no network in the start's SPEF")
            record = start["nets"][net]
            parts = sections(record["lines"])
            parts["*CAP"] = [grounded(line) for line in parts["*CAP"]]
            old = conn_pins(parts, start["names"], args.start)
            places = {(inst, pin): (x, y) for inst, pin, x, y in entry["pins"]}
            missing = [key for key in old if key not in places]
            if missing:
                raise SpefError(f"net {net}: start pins {missing} are not on the patched net")
            added_cap = 0.0
            for inst, pin, x, y in entry["pins"]:
                if (inst, pin) in old:
                    continue
                if pin == "PIN":
                    raise SpefError(f"net {net}: a port cannot be a new load")
                nearest = min(old, key=lambda key: abs(places[key][0] - x) + abs(places[key][1] - y))
                distance = abs(places[nearest][0] - x) + abs(places[nearest][1] - y)
                resistance = max(distance * ohm_per_um, 1e-3)
                capacitance = distance * pf_per_um
                inst_escaped = inst.replace(".", "\\.").replace("$", "\\$").replace("[", "\\[").replace("]", "\\]")
                new_ref = f"*{start_index(inst_escaped)}:{pin}"
                parts["*CONN"].append(f"*I {new_ref} I")
                parts["*CAP"].append(f"0 {new_ref} {capacitance:.6g}")
                parts["*RES"].append(f"0 {old[nearest]} {new_ref} {resistance:.6g}")
                added_cap += capacitance
                branches.append((net, f"{inst}/{pin}", f"{nearest[0]}/{nearest[1]}", distance,
                                 capacitance * 1000.0, resistance))
            kept_parts[net] = (record, parts, added_cap)

        estimate_parts = {}
        unestimated = []
        for net in sorted(replaced):
            if net not in estimate["nets"]:
                if not any(cell.startswith("TIE") for cell in changed[net]["cells"]):
                    raise SpefError(f"net {net} has no placement estimate")
                unestimated.append(net)
                continue
            record = estimate["nets"][net]
            parts = sections(record["lines"])
            for key in parts:
                translated = []
                for line in parts[key]:
                    fields = line.split()
                    if key == "*CONN":
                        fields[1] = translate(fields[1])
                    else:
                        fields[1:-1] = [translate(field) for field in fields[1:-1]]
                    translated.append(" ".join(fields))
                parts[key] = translated
            estimate_parts[net] = (record, parts)

        with open(args.out, "w") as out:
            for line in start["header"]:
                out.write(line + "\n")
            written = set()
            body = []
            for net in start["order"]:
                record = start["nets"][net]
                if net in unestimated:
                    continue
                if net in estimate_parts:
                    body.append(("estimate", net))
                elif net in kept_parts:
                    body.append(("kept", net))
                else:
                    body.append(("start", net))
            for net in sorted(estimate_parts):
                if net not in start["nets"]:
                    body.append(("estimate", net))
            # Every new name gets its index before the map is written.
            for kind, net in body:
                if kind == "estimate":
                    start_index(resolve(estimate["names"], estimate["nets"][net]["ref"], args.estimate))
            out.write("*NAME_MAP\n")
            for index in sorted(names, key=int):
                out.write(f"*{index} {names[index]}\n")
            out.write("\n")
            for line in start["between"]:
                out.write(line + "\n")
            for kind, net in body:
                if kind == "start":
                    record = start["nets"][net]
                    out.write(f"*D_NET {record['ref']} {record['cap']:.6g}\n")
                    for line in record["lines"]:
                        stripped = line.strip()
                        out.write((grounded(stripped) if re.match(r"^\d+\s", stripped) else line) + "\n")
                    out.write("\n")
                elif kind == "kept":
                    record, parts, added = kept_parts[net]
                    write_net(out, record["ref"], record["cap"] + added, parts)
                else:
                    record, parts = estimate_parts[net]
                    name = resolve(estimate["names"], record["ref"], args.estimate)
                    write_net(out, "*" + start_index(name), record["cap"], parts)
                written.add(net)
        missing = [net for net in changed if net not in written and net not in unestimated]
        if missing:
            raise SpefError(f"changed nets not written: {missing}")

        with open(args.branches, "w") as out:
            out.write("net\tnew_pin\tfrom_pin\tdistance_um\tcap_fF\tres_ohm\n")
            for row in branches:
                out.write("%s\t%s\t%s\t%.2f\t%.3f\t%.1f\n" % row)
            for net in unestimated:
                out.write(f"{net}\ttie net\tpin capacitance only\t-\t-\t-\n")
        print(f"metal parasitics: {len(changed)} changed nets, {len(kept_parts)} kept with "
              f"{len(branches)} estimated branches, {len(estimate_parts)} estimated whole, "
              f"{len(unestimated)} tie nets with pin capacitance only")
    except (SpefError, OSError, ValueError) as error:
        print(f"metal parasitics: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
