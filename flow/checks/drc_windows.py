#!/usr/bin/env python3
# Windows of the die read by sign-off's DRC draws

import argparse
import collections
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
    parser.add_argument("--unread", metavar="GDS", help="list the windows that no draw read, with the "
                        "layers that this GDS has in each")
    parser.add_argument("--def", dest="def_file", help="the level's DEF, to name the tile or region under each "
                        "unread window")
    parser.add_argument("--earlier", action="append", default=[], metavar="CUT", help="the cut of a seed "
                        "(a draw stopped once its windows were cut, located by drc_seed_choice.py) whose full "
                        "draw of the same GDS passed earlier and whose folder is gone; needs --stock N with "
                        "that draw's recorded stock markers")
    parser.add_argument("--stock", action="append", type=int, default=[], help="stock markers recorded for "
                        "each --earlier draw, in the same order")
    parser.add_argument("--changed", nargs=2, metavar=("BASE_GDS", "GDS"), help="list the windows in which GDS "
                        "differs from BASE_GDS, by layer, and fail unless the draws read every one")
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
    if len(arguments.stock) != len(arguments.earlier):
        print(f"drc windows: {len(arguments.earlier)} earlier draws and {len(arguments.stock)} stock counts")
        return 1
    for folder, stock in zip(arguments.earlier, arguments.stock):
        cache = os.path.join(folder, "drc", "cut_places.json")
        if not os.path.exists(cache):
            print(f"drc windows: {folder}: no located cut")
            return 1
        with open(cache) as file:
            saved = json.load(file)
        if total is None:
            print("drc windows: earlier draws need at least one full draw of this session")
            return 1
        die = db.DBox(0, 0, saved["die_um"][0], saved["die_um"][1])
        columns_here = math.ceil(round(die.width(), 3) / 10.0)
        rows_here = math.ceil(round(die.height(), 3) / 10.0)
        if (columns_here, rows_here) != (columns, rows):
            print(f"drc windows: {folder} has a {columns_here} x {rows_here} grid, the draws {columns} x {rows}")
            return 1
        places = {tuple(place) for place in saved["places"]}
        new = len(places - seen)
        seen |= places
        print(f"drc windows: {folder} (earlier draw, windows from its cut): {len(places)} of {total} windows, "
              f"{new} not read before, {len(seen)} in all ({100.0 * len(seen) / total:.1f}%), "
              f"0 violations recorded, {stock} stock markers recorded", flush=True)
    if arguments.unread:
        return list_unread(arguments.unread, arguments.def_file, seen, columns, rows)
    if arguments.changed:
        return list_changed(*arguments.changed, arguments.def_file, seen, columns, rows)
    return 0


# Die of a layout, from its boundary layer
def die_box(layout, top):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            return db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
    raise ValueError("no die boundary")


# Each cell's own shapes by layer, and its instances, for comparing two layouts cell by cell
def cell_contents(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = cell.shapes(index).size()
        if count:
            shapes[(info.layer, info.datatype)] = (count, str(cell.bbox_per_layer(index)))
    instances = sorted(f"{layout.cell(inst.cell_index).name} {inst.trans}" for inst in cell.each_inst())
    return shapes, instances


# List the windows in which the top's own shapes differ between two GDS files, layer by layer,
# after checking that every cell below the top and every instance of the top are the same
def list_changed(base_gds, gds, def_file, seen, columns, rows):
    base = db.Layout()
    base.read(base_gds)
    new = db.Layout()
    new.read(gds)
    base_top = base.top_cell()
    new_top = new.top_cell()
    faults = 0
    base_cells = {cell.name: cell for cell in base.each_cell() if cell.cell_index() != base_top.cell_index()}
    new_cells = {cell.name: cell for cell in new.each_cell() if cell.cell_index() != new_top.cell_index()}
    if set(base_cells) != set(new_cells):
        print(f"changed windows: the cells differ: {sorted(set(base_cells) ^ set(new_cells))[:10]}")
        faults += 1
    for name in sorted(set(base_cells) & set(new_cells)):
        if cell_contents(base, base_cells[name]) != cell_contents(new, new_cells[name]):
            print(f"changed windows: cell {name} differs")
            faults += 1
    # Vias are instances of via cells, so a via that the change added or removed counts as a
    # shape of its layers; any other instance of the top must be the same
    via_changes = {}
    instance_lists = []
    for layout, top in ((base, base_top), (new, new_top)):
        instance_lists.append(collections.Counter((layout.cell(inst.cell_index).name, str(inst.trans))
                                                  for inst in top.each_inst()))
    moved_vias = 0
    for layout, top, extra in ((base, base_top, instance_lists[0] - instance_lists[1]),
                               (new, new_top, instance_lists[1] - instance_lists[0])):
        by_key = {}
        for inst in top.each_inst():
            by_key.setdefault((layout.cell(inst.cell_index).name, str(inst.trans)), inst)
        for key in extra:
            if not key[0].startswith("VIA"):
                print(f"changed windows: instance of {key[0]} at {key[1]} is in one layout only")
                faults += 1
                continue
            moved_vias += 1
            inst = by_key[key]
            cell = layout.cell(inst.cell_index)
            for index in layout.layer_indexes():
                box = cell.bbox_per_layer(index)
                if box.empty():
                    continue
                info = layout.get_info(index)
                region = via_changes.setdefault((info.layer, info.datatype), db.Region())
                region.insert(box.transformed(inst.cplx_trans).to_dtype(layout.dbu).to_itype(new.dbu))
    print(f"changed windows: {len(new_cells)} cells below the top and the top's instances compared, "
          f"{moved_vias} vias added or removed, {faults} other differences")

    die = die_box(new, new_top)
    if die != die_box(base, base_top):
        print("changed windows: the die differs")
        return 1
    width = die.width() / columns
    height = die.height() / rows
    regions = read_regions(def_file) if def_file else None

    # XOR each layer of the top's own shapes, and find the windows that the difference touches
    layers = dict.fromkeys(via_changes)
    for layout in (base, new):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), None)
    changed = {}
    for key in sorted(layers):
        regions_of = []
        for layout, top in ((base, base_top), (new, new_top)):
            index = layout.find_layer(key[0], key[1])
            regions_of.append(db.Region(top.shapes(index)) if index is not None else db.Region())
        difference = (regions_of[0] ^ regions_of[1]) + via_changes.get(key, db.Region())
        if difference.is_empty():
            continue
        box = difference.bbox().to_dtype(new.dbu)
        first_column = max(0, int((box.left - die.left) / width))
        last_column = min(columns - 1, int((box.right - die.left) / width))
        first_row = max(0, int((box.bottom - die.bottom) / height))
        last_row = min(rows - 1, int((box.top - die.bottom) / height))
        for column in range(first_column, last_column + 1):
            for row in range(first_row, last_row + 1):
                window = db.DBox(die.left + column * width, die.bottom + row * height,
                                 die.left + (column + 1) * width, die.bottom + (row + 1) * height)
                if not (difference & db.Region(window.to_itype(new.dbu))).is_empty():
                    changed.setdefault((column, row), []).append(f"{key[0]}/{key[1]}")
    unread = 0
    for (column, row), keys in sorted(changed.items()):
        center_x = die.left + (column + 0.5) * width
        center_y = die.bottom + (row + 0.5) * height
        state = "read" if (column, row) in seen else "NOT READ"
        unread += (column, row) not in seen
        print(f"changed window {column},{row}: x {center_x - width / 2:.1f} to {center_x + width / 2:.1f}, "
              f"y {center_y - height / 2:.1f} to {center_y + height / 2:.1f} um, "
              f"{place_name(center_x, center_y, regions)}, layers {' '.join(keys)}, {state}")
    print(f"changed windows: {len(changed)} of {columns * rows} windows differ, {unread} of them not read")
    return 1 if faults or unread or not changed else 0


# Name the part of the top under a point: a tile, or the band, strip, center or a channel
def place_name(x, y, regions):
    if regions is None:
        return "-"
    for name, (x0, y0, x1, y1) in regions["tiles"].items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            return name
    if y < regions["band_top"]:
        return "band"
    if y > regions["strip_bottom"]:
        return "north strip"
    if regions["center"][0] <= x <= regions["center"][1]:
        return "center"
    return "channel or end"


# Read the tile instances of a top DEF, and the band, strip and center from them
def read_regions(def_file):
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    tiles = {}
    for match in re.finditer(r"- (u_tile\d) mcs_tile \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) N", text):
        tiles[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
    if not tiles:
        return None
    size = re.search(r"MACRO mcs_tile.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
    width, height = (72.198, 58.32) if not size else (float(size.group(1)), float(size.group(2)))
    boxes = {name: (x, y, x + width, y + height) for name, (x, y) in tiles.items()}
    band_top = min(box[1] for box in boxes.values())
    strip_bottom = max(box[3] for box in boxes.values())
    center = (boxes["u_tile3"][2], boxes["u_tile4"][0]) if "u_tile3" in boxes and "u_tile4" in boxes else (0, 0)
    return {"tiles": boxes, "band_top": band_top, "strip_bottom": strip_bottom, "center": center}


# List each unread window with what the GDS holds there
def list_unread(gds, def_file, seen, columns, rows):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    die = top.dbbox()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            die = db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
    regions = read_regions(def_file) if def_file else None
    width = die.width() / columns
    height = die.height() / rows
    unread = sorted(set((column, row) for column in range(columns) for row in range(rows)) - seen)
    print(f"drc windows: {len(unread)} windows never read")
    by_place = {}
    for column, row in unread:
        box = db.DBox(die.left + column * width, die.bottom + row * height,
                      die.left + (column + 1) * width, die.bottom + (row + 1) * height)
        layers = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) == BOUNDARY:
                continue
            shapes = top.begin_shapes_rec_touching(index, box.to_itype(layout.dbu))
            if not shapes.at_end():
                layers.append(f"{info.layer}/{info.datatype}")
        place = place_name(box.center().x, box.center().y, regions)
        by_place[place] = by_place.get(place, 0) + 1
        print(f"unread window {column},{row}: x {box.left:.1f} to {box.right:.1f}, y {box.bottom:.1f} to "
              f"{box.top:.1f} um, {place}, layers {' '.join(layers) or 'none'}")
    for place, count in sorted(by_place.items()):
        print(f"drc windows: {count} unread windows over {place}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
