#!/usr/bin/env python3
# Windows of the die read by sign-off's DRC draws

import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

BOUNDARY = (235, 0)


# Find the grid of windows that sign-off cut the die into
def window_grid(die, note):
    match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
    if not match:
        raise ValueError(f"unread window note: {note!r}")
    read, total = int(match.group(1)), int(match.group(2))
    columns = math.ceil(round(die.width(), 3) / 10.0)
    rows = math.ceil(round(die.height(), 3) / 10.0)
    if columns * rows != total:
        raise ValueError(f"a {die.width()} x {die.height()} um die gives {columns} x {rows} windows, "
                         f"not the {total} of the report")
    return read, total, columns, rows


# Locate one window by the median center of its layers' extents
# A window holds the shapes of the cells and wires that touch it, so each layer's extent is the
# window widened by a cell or a wire, and the median center of all layers falls inside it.
def window_index(path, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = None
    centers = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        box = db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
        if box.empty():
            continue
        if (info.layer, info.datatype) == BOUNDARY:
            die = box
            continue
        centers.append((box.center().x, box.center().y))
    if die is None or not centers:
        raise ValueError(f"{path}: no die boundary or no window shapes")
    center_x = sorted(x for x, _ in centers)[len(centers) // 2]
    center_y = sorted(y for _, y in centers)[len(centers) // 2]
    column = int((center_x - die.left) / (die.width() / columns))
    row = int((center_y - die.bottom) / (die.height() / rows))
    return die, (min(column, columns - 1), min(row, rows - 1))


def main():
    parser = argparse.ArgumentParser(description="Counts the windows that DRC draws of sign-off have read.")
    parser.add_argument("runs", nargs="+", help="sign-off output folders of one GDS, one for each draw")
    arguments = parser.parse_args()

    seen = set()
    total = None
    for folder in arguments.runs:
        with open(os.path.join(folder, "report.json")) as file:
            check = json.load(file)["checks"].get("drc")
        if not check or check.get("status") != "pass":
            print(f"drc windows: {folder}: the drc check did not pass ({check and check.get('status')})")
            return 1
        note = next((text for text in check.get("notes", []) if "windows" in text), None)
        if note is None:
            print(f"drc windows: {folder}: no window note")
            return 1
        # Locate the windows from their GDS once, and keep the places beside the report,
        # so that the window files of a draw can be removed afterwards
        cache = os.path.join(folder, "drc", "window_places.json")
        if os.path.exists(cache):
            with open(cache) as file:
                saved = json.load(file)
            die_size, places_list = saved["die_um"], saved["places"]
            files = saved["files"]
            die = db.DBox(0, 0, die_size[0], die_size[1])
            read, count, columns, rows = window_grid(die, note)
            places = {tuple(place) for place in places_list}
        else:
            files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
            if not files:
                print(f"drc windows: {folder}: no window GDS and no saved places")
                return 1
            die, _ = window_index(files[0], 1, 1)
            read, count, columns, rows = window_grid(die, note)
            places = {window_index(path, columns, rows)[1] for path in files}
            files = [os.path.basename(path) for path in files]
            with open(cache, "w") as file:
                json.dump({"die_um": [die.width(), die.height()], "files": files,
                           "places": sorted(places)}, file)
        if total not in (None, count):
            print(f"drc windows: {folder} has {count} windows, an earlier draw {total}")
            return 1
        total = count
        if len(places) != read or len(files) != read:
            print(f"drc windows: {folder}: {len(files)} files in {len(places)} places, the report says {read}")
            return 1
        new = len(places - seen)
        seen |= places
        figures = check.get("figures", {})
        violations = figures.get("drc_violations", {}).get("value")
        stock = figures.get("drc_stock_markers", {}).get("value")
        if violations is None or stock is None:
            print(f"drc windows: {folder}: no drc_violations or drc_stock_markers figure")
            return 1
        print(f"drc windows: {folder}: {read} of {count} windows, {new} not read before, "
              f"{len(seen)} in all ({100.0 * len(seen) / count:.1f}%), {violations} violations, "
              f"{stock} stock markers", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
