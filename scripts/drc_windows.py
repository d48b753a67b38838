#!/usr/bin/env python3

import argparse
import json
import math
import sys
from pathlib import Path

import klayout.db as db

BOUNDARY = (235, 0)


# A window's file holds every shape near it whole, straps that run across the
# die, and the nearest tap, which may lie outside it. The window is the tile
# of the die that holds the most of that drawing.
def window_tile(path, columns, rows):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    drawing = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) != BOUNDARY:
            drawing += db.Region(top.begin_shapes_rec(index))
    if drawing.is_empty():
        return None
    outline = top.bbox()
    pitch_x = outline.width() / columns
    pitch_y = outline.height() / rows

    # Only tiles near the shapes that are no wider or taller than three tiles
    # can hold the window.
    local = drawing.with_bbox_width(0, round(3 * pitch_x)).with_bbox_height(0, round(3 * pitch_y))
    near = local.bbox() if not local.is_empty() else outline
    drawing.merge()
    best = None
    best_area = 0
    for column in range(max(0, int((near.left - outline.left) // pitch_x)),
                        min(columns, int((near.right - outline.left) // pitch_x) + 1)):
        for row in range(max(0, int((near.bottom - outline.bottom) // pitch_y)),
                         min(rows, int((near.top - outline.bottom) // pitch_y) + 1)):
            tile = db.Box(round(outline.left + column * pitch_x), round(outline.bottom + row * pitch_y),
                          round(outline.left + (column + 1) * pitch_x), round(outline.bottom + (row + 1) * pitch_y))
            area = (drawing & db.Region(tile)).area()
            if area > best_area:
                best, best_area = (column, row), area
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="output folders of sign-off runs that ran the drc check")
    arguments = parser.parse_args()

    tiles = set()
    failed = False
    rows = []
    grid = None
    for run in map(Path, arguments.runs):
        try:
            report = json.loads((run / "report.json").read_text())
        except (OSError, ValueError) as error:
            print(f"FAIL {run}: no readable report ({error})")
            failed = True
            continue
        check = report["checks"].get("drc")
        if check is None or check.get("status") in (None, "not run"):
            print(f"FAIL {run}: the drc check did not run")
            failed = True
            continue
        windows = sorted((run / "drc").glob("window*.gds"), key=lambda path: int(path.stem[6:]))
        if not windows:
            print(f"FAIL {run}: no window files")
            failed = True
            continue

        # Each window file spans the die, whose size sets the grid of 10 um windows.
        layout = db.Layout()
        layout.read(str(windows[0]))
        die = layout.top_cell().dbbox()
        columns, rows_count = math.ceil(die.width() / 10), math.ceil(die.height() / 10)
        grid = (columns, rows_count)
        found = set()
        for window in windows:
            tile = window_tile(window, columns, rows_count)
            if tile is None:
                print(f"FAIL {window}: no drawing to place the window by")
                failed = True
                continue
            found.add(tile)
        tiles |= found
        violations = check.get("figures", {}).get("drc_violations", {}).get("value", "no figure of")
        rows.append((run.name, len(windows), len(found), len(tiles), check["status"], violations))
        if check["status"] != "pass":
            failed = True

    total = grid[0] * grid[1] if grid else 0
    for name, windows, distinct, covered, status, violations in rows:
        print(f"{name}: {windows} windows ({distinct} distinct), drc {status}, {violations} violations, "
              f"{covered} of {total} covered so far ({100.0 * covered / total:.1f}%)")
    if grid:
        print(f"together: {len(tiles)} of the die's {total} windows ({100.0 * len(tiles) / total:.1f}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
