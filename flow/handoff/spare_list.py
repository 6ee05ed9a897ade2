#!/usr/bin/env python3
"""Spare cell lists of the tile and the top, from their final DEFs."""

import argparse
import collections
import os
import re
import sys

SWITCHED_TILES = {4, 5, 6, 7}
COLUMNS = ["instance", "cell", "function", "drive", "vt", "x_um", "y_um", "width_um", "orient",
           "island", "supply", "state", "tie_cell", "clock_net"]
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def read_def(path):
    """Units, placed components and the pins of every net of a DEF."""
    components = {}
    nets = {}
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    units = int(match.group(1))
    blocks = {}
    for section in ("COMPONENTS", "NETS"):
        match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
        if not match:
            raise ValueError(f"{path}: no {section} section")
        blocks[section] = match.group(1)
    for statement in blocks["COMPONENTS"].split(";"):
        statement = statement.strip()
        match = re.match(r"- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                         statement, re.S)
        if match:
            name, cell, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (cell, int(x) / units, int(y) / units, orient)
    for statement in blocks["NETS"].split(";"):
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        name = statement.split()[1].replace("\\", "")
        pins = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    return units, components, nets


def cell_parts(cell):
    """Function, drive and threshold voltage of an ASAP7 cell name."""
    match = re.match(r"^([A-Z0-9]+?)(x\w+?)_ASAP7_75t_(R|L|SL)$", cell)
    if not match:
        raise ValueError(f"unexpected spare cell {cell}")
    function, drive, vt = match.groups()
    return function, drive, VT_NAMES[vt]


def spare_rows(def_path, cell_inputs, prefix="", offset=(0.0, 0.0), supply="VDD"):
    """One row for each spare of a level, with its tie cell checked."""
    _, components, nets = read_def(def_path)
    pins_of = collections.defaultdict(dict)
    for net, pins in nets.items():
        for inst, pin in pins:
            pins_of[inst][pin] = net
    rows = []
    faults = []
    for name, (cell, x, y, orient) in sorted(components.items()):
        if not name.startswith("spare_") or name.endswith("_tie"):
            continue
        tie = name + "_tie"
        if tie not in components or not components[tie][0].startswith("TIELO"):
            faults.append(f"{name}: no tie cell {tie}")
            continue
        tie_net = pins_of[tie].get("L")
        if tie_net is None:
            faults.append(f"{name}: tie cell output is open")
            continue
        function, drive, vt = cell_parts(cell)
        if not cell_inputs.get(cell):
            faults.append(f"{name}: no input pins of {cell} in the LEFs")
            continue
        inputs = [pin for pin in cell_inputs[cell] if pin != "CLK"]
        clock_net = pins_of[name].get("CLK", "")
        if function in ("SDFH", "ICG") and not clock_net:
            faults.append(f"{name}/CLK is open")

        # A spare whose output drives a net is used by a change; a free one has every
        # input on its own tie cell
        driven = [net for pin, net in pins_of[name].items()
                  if pin not in inputs and pin not in ("CLK", "VDD", "VSS") and len(nets.get(net, [])) > 1]
        state = "used" if driven else "free"
        if state == "free":
            for pin in inputs:
                if pins_of[name].get(pin) != tie_net:
                    faults.append(f"{name}/{pin} is on {pins_of[name].get(pin)}, not on the tie net {tie_net}")
        island = re.match(r"spare_(\w+?)_\d\d_", name).group(1)
        width = 0.0
        rows.append({
            "instance": prefix + name, "cell": cell, "function": function, "drive": drive, "vt": vt,
            "x_um": f"{x + offset[0]:.3f}", "y_um": f"{y + offset[1]:.3f}", "width_um": width,
            "orient": orient, "island": island, "supply": supply, "state": state, "tie_cell": prefix + tie,
            "clock_net": clock_net})
    return rows, faults


def read_lefs(lef_paths):
    """Width and input pins of every cell."""
    widths = {}
    inputs = {}
    for path in lef_paths:
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", open(path).read(), re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY", body)
            widths[name] = float(size.group(1)) if size else 0.0
            inputs[name] = re.findall(r"^\s*PIN (\S+)\s*$\s*DIRECTION INPUT", body, re.M)
    return widths, inputs


def write(path, rows, widths):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as out:
        out.write("# Spare cells: place is the lower left corner in um; a free spare has every input but CLK\n")
        out.write("# on its tie cell and its output open, and a used one drives a net of a change\n")
        out.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            row["width_um"] = f"{widths.get(row['cell'], 0.0):.3f}"
            out.write("\t".join(str(row[column]) for column in COLUMNS) + "\n")


def summary(label, rows):
    counts = collections.Counter((row["function"], row["drive"], row["vt"]) for row in rows)
    islands = collections.Counter(row["island"] for row in rows)
    print(f"spare list: {label}: {len(rows)} spares in {len(islands)} islands")
    for (function, drive, vt), count in sorted(counts.items()):
        print(f"  {function}{drive} {vt}: {count}")


def main():
    parser = argparse.ArgumentParser(description="Writes the spare cell lists of the tile and the top.")
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the widths")
    parser.add_argument("--out", required=True, help="hand-off folder")
    arguments = parser.parse_args()
    widths, cell_inputs = read_lefs(arguments.lef)

    print(f"spare list: reading {arguments.tile_def}", flush=True)
    tile_rows, faults = spare_rows(arguments.tile_def, cell_inputs, supply="VDD pin of the tile")
    print(f"spare list: reading {arguments.top_def}", flush=True)
    top_rows, top_faults = spare_rows(arguments.top_def, cell_inputs)
    faults += top_faults
    if not tile_rows or not top_rows:
        faults.append(f"no spares found (tile {len(tile_rows)}, top {len(top_rows)})")

    # Add the tiles' spares at block coordinates, on their tile's supply
    _, top_components, _ = read_def(arguments.top_def)
    block_rows = list(top_rows)
    for tile in range(8):
        name = f"u_tile{tile}"
        if name not in top_components:
            faults.append(f"{name} is not placed in the top")
            continue
        _, x, y, orient = top_components[name]
        if orient != "N":
            faults.append(f"{name} is in {orient}, and the list assumes R0")
        supply = "VDD_SW" if tile in SWITCHED_TILES else "VDD"
        for row in tile_rows:
            moved = dict(row)
            moved["instance"] = f"{name}/{row['instance']}"
            moved["tie_cell"] = f"{name}/{row['tie_cell']}"
            moved["x_um"] = f"{float(row['x_um']) + x:.3f}"
            moved["y_um"] = f"{float(row['y_um']) + y:.3f}"
            moved["supply"] = supply
            block_rows.append(moved)

    for fault in faults:
        print(f"spare list: {fault}")
    if faults:
        print(f"spare list: FAIL, {len(faults)} faults")
        return 1
    write(os.path.join(arguments.out, "mcs_tile", "mcs_tile_spares.tsv"), tile_rows, widths)
    write(os.path.join(arguments.out, "mcs_top", "mcs_top_spares.tsv"), block_rows, widths)
    summary("mcs_tile", tile_rows)
    used = sum(1 for row in block_rows if row["state"] == "used")
    print(f"spare list: {used} of the block's spares used by a change")
    summary("mcs_top, own", top_rows)
    print(f"spare list: block, with the tiles': {len(block_rows)} spares")
    print("spare list: PASS, every free spare has each input on its own tie cell and its output open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
