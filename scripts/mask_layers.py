#!/usr/bin/env python3

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

LAYER_PROPERTIES = Path("platforms") / "asap7" / "KLayout" / "asap7.lyp"


class MaskError(Exception):
    pass


# LAYER NAMES

def read_layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise MaskError(f"cannot read the layer properties {path}: {error}")
    names = {}
    for entry in root.iter():
        if entry.tag not in ("properties", "group-members"):
            continue
        source = (entry.findtext("source") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source)
        if not match:
            continue
        # The ASAP7 names repeat the numbers ("19   / 0     M1 drawing"), so those are cut off.
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        names.setdefault((int(match.group(1)), int(match.group(2))), name)
    if not names:
        raise MaskError(f"no layer numbers found in {path}")
    return names


def default_properties():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise MaskError("FLOW_HOME is not set, give --layer-properties")
    return Path(flow_home) / LAYER_PROPERTIES


def resolve_allowed(entries, names):
    allowed = set()
    for entry in entries:
        for word in filter(None, (part.strip() for part in entry.split(","))):
            match = re.fullmatch(r"(\d+)(?:/(\d+))?", word)
            if match and match.group(2) is not None:
                allowed.add((int(match.group(1)), int(match.group(2))))
                continue
            if match:
                allowed.add(int(match.group(1)))
                continue
            found = {key for key, name in names.items()
                     if name.lower() == word.lower() or name.split(" ")[0].lower() == word.lower()}
            if not found:
                raise MaskError(f"--allow names '{word}', which the layer properties do not hold")
            allowed |= found
    return allowed


def is_allowed(key, allowed):
    return key in allowed or key[0] in allowed


# LAYOUT READING

def read_layout(path, top_name):
    if not Path(path).is_file():
        raise MaskError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise MaskError(f"{path}: cannot be read ({error})")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise MaskError(f"{path}: has no cell '{top_name}'")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise MaskError(f"{path}: has {len(tops)} top cells, choose one with --top")
        top = tops[0]
    return layout, top


def layer_keys(layout):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 or info.datatype < 0:
            raise MaskError(f"layer '{info}' has no GDS number")
        keys[(info.layer, info.datatype)] = index
    return keys


# COMPARISON

def flat_labels(layout, top, index):
    if index is None:
        return Counter()
    labels = Counter()
    for text in db.Texts(top.begin_shapes_rec(index)).each():
        labels[(text.string, text.x, text.y)] += 1
    return labels


def xor_layer(base, revision, key, threads, tile):
    (base_layout, base_top, base_index), (revision_layout, revision_top, revision_index) = base, revision
    empty = db.Layout()
    empty.dbu = base_layout.dbu
    empty_top = empty.create_cell("EMPTY")
    empty_index = empty.layer(*key)

    def shapes(layout, top, index):
        if index is None:
            return empty_top.begin_shapes_rec(empty_index)
        return top.begin_shapes_rec(index)

    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.dbu = base_layout.dbu
    processor.input("a", shapes(base_layout, base_top, base_index))
    processor.input("b", shapes(revision_layout, revision_top, revision_index))
    difference = db.Region()
    processor.output("x", difference)
    processor.queue("_output(x, a ^ b)")
    processor.execute(f"XOR {key[0]}/{key[1]}")

    # Tiles cut the difference at their borders, so it is merged before counting.
    difference.merge()
    labels = flat_labels(base_layout, base_top, base_index)
    labels.subtract(flat_labels(revision_layout, revision_top, revision_index))
    label_count = sum(abs(count) for count in labels.values())
    return difference.count(), difference.area() * base_layout.dbu ** 2, label_count


def format_table(rows):
    header = ("layer", "name", "polygons", "area (um2)", "labels")
    table = [header] + [(f"{key[0]}/{key[1]}", name or "-", str(polygons), f"{area:.4f}", str(labels))
                        for key, name, polygons, area, labels in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table]


def main():
    parser = argparse.ArgumentParser(description="List the GDS layers whose flattened shapes differ.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--layer-properties", help="KLayout .lyp (default: the ASAP7 one under $FLOW_HOME)")
    parser.add_argument("--allow", action="append", default=[],
                        help="layers that may differ: L/D, L or a layer name (M2), comma-separated")
    parser.add_argument("--top", help="top cell name, when a file holds several")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--report", help="also write the table to this file")
    arguments = parser.parse_args()

    start = time.time()
    try:
        names = read_layer_names(arguments.layer_properties or default_properties())
        allowed = resolve_allowed(arguments.allow, names) if arguments.allow else None
        base_layout, base_top = read_layout(arguments.base, arguments.top)
        revision_layout, revision_top = read_layout(arguments.revision, arguments.top)
        if abs(base_layout.dbu - revision_layout.dbu) > 1e-12:
            raise MaskError(f"database units differ ({base_layout.dbu} and {revision_layout.dbu} um)")

        base_keys = layer_keys(base_layout)
        revision_keys = layer_keys(revision_layout)
        keys = sorted(set(base_keys) | set(revision_keys))
        rows = []
        for key in keys:
            base = (base_layout, base_top, base_keys.get(key))
            revision = (revision_layout, revision_top, revision_keys.get(key))
            try:
                polygons, area, labels = xor_layer(base, revision, key, arguments.threads, arguments.tile)
            except RuntimeError as error:
                raise MaskError(f"layer {key[0]}/{key[1]} cannot be compared ({error})")
            if polygons or labels:
                rows.append((key, names.get(key, ""), polygons, area, labels))
    except MaskError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 1

    lines = [f"{len(keys)} layers compared, {len(rows)} differ "
             f"({time.time() - start:.0f} s)"]
    if rows:
        lines += format_table(rows)
    refused = [row for row in rows if allowed is not None and not is_allowed(row[0], allowed)]
    for key, name, *_ in refused:
        lines.append(f"NOT ALLOWED {key[0]}/{key[1]} {name}".rstrip())
    print("\n".join(lines))
    if arguments.report:
        Path(arguments.report).write_text("\n".join(lines) + "\n")
    return 1 if refused else 0


if __name__ == "__main__":
    sys.exit(main())
