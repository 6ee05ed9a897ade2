#!/usr/bin/env python3
# Tile floorplan check

import argparse
import glob
import os
import re
import sys

TARGET_UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 1.0

# The clock tree and routed repair add about 1.2 points after placement (runs records), so a placed
# tile is held to a band below the routed target.
PLACED_GROWTH = 2.0
TOP_LAYER = 6
LANES = 8
CHAINS = 4

failures = []


def report(name, passed, text):
    print(f"{'PASS' if passed else 'FAIL'}  {name:<12} {text}", flush=True)
    if not passed:
        failures.append(name)


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise ValueError(f"unknown layer {layer}")
    return int(match.group(1))


# Read cell sizes and pin directions from the kit's LEF
def read_cells(lef_files):
    cells = {}
    for path in lef_files:
        with open(path) as file:
            text = file.read()
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            directions = dict(re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", body))
            cells[match.group(1)] = {
                "area": float(size.group(1)) * float(size.group(2)),
                "inputs": [pin for pin, kind in directions.items() if kind == "INPUT"],
                "outputs": [pin for pin, kind in directions.items() if kind == "OUTPUT"],
            }
    if not cells:
        raise ValueError("no cells in the kit's LEF files")
    return cells


# Return the text between a section's start and its END line
def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        raise ValueError(f"the DEF has no {name} section")
    return match.group(1)


def read_def(path):
    with open(path) as file:
        text = file.read()
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise ValueError("the DEF has no units or no rectangular die")
    design["dbu"] = int(units.group(1))
    design["die"] = tuple(int(value) for value in die.groups())

    # Rows
    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        design["rows"].append((x, y, x + count * step))
    if not design["rows"]:
        raise ValueError("the DEF has no rows")

    # Components
    design["components"] = {}
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement, re.S)
        if match:
            design["components"][match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
        elif statement.strip():
            raise ValueError(f"unplaced or unread component: {statement.strip()[:80]}")

    # Pins, each as one rectangle on one layer
    design["pins"] = {}
    for statement in section(text, "PINS").split(";"):
        if not statement.strip():
            continue
        name = re.match(r"\s*- (\S+)", statement).group(1)
        if "USE POWER" in statement or "USE GROUND" in statement:
            layers = re.findall(r"\+ LAYER (\S+)", statement)
            design["pins"][name] = {"layers": layers, "rect": None}
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not layer or not place:
            raise ValueError(f"pin {name} has no shape or is not placed")
        x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
        x, y = int(place.group(1)), int(place.group(2))
        corners = {
            "N": [(x0, y0), (x1, y1)],
            "S": [(-x0, -y0), (-x1, -y1)],
            "E": [(y0, -x0), (y1, -x1)],
            "W": [(-y0, x0), (-y1, x1)],
        }.get(place.group(3))
        if corners is None:
            raise ValueError(f"pin {name} has orientation {place.group(3)}")
        xs = [x + dx for dx, _ in corners]
        ys = [y + dy for _, dy in corners]
        design["pins"][name] = {"layers": [layer.group(1)], "rect": (min(xs), min(ys), max(xs), max(ys))}

    # Nets: their connections, and the layers of their wires
    design["nets"] = {}
    design["wire_layers"] = set()
    for name in ("NETS", "SPECIALNETS"):
        body = section(text, name)
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+) (M\d+|Pad) ", body))
        if name == "SPECIALNETS":
            continue
        for statement in body.split(";\n"):
            match = re.match(r"\s*- (\S+)(.*)", statement, re.S)
            if not match:
                continue
            head = match.group(2).split(" + ")[0]
            design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head)
    return design


# Read the flow's layer settings and the floorplan's target
def read_settings(flow_dir):
    layers = []
    target = None
    scripts = sorted(glob.glob(os.path.join(flow_dir, "*.tcl")))
    for path in scripts:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                line = line.split("#")[0]
                place = f"{os.path.basename(path)}:{number}"
                for option, low, high in re.findall(r"-(signal|clock) (M\d+)-(M\d+)", line):
                    layers.append((place, f"-{option}", high))
                for option, layer in re.findall(r"-(top_routing_layer|pins) (M\d+)", line):
                    layers.append((place, f"-{option}", layer))
                for layer in re.findall(r"add_pdn_stripe .*-layer (M\d+)", line):
                    layers.append((place, "stripe", layer))
                match = re.match(r"\s*set target_utilization ([\d.]+)", line)
                if match:
                    target = float(match.group(1))
    return scripts, layers, target


def check_utilization(design, cells, target, stage):
    cell_area = 0.0
    tap_area = 0.0
    spare_area = 0.0
    spares = 0
    for name, (master, _, _) in design["components"].items():
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in cells:
            raise ValueError(f"no LEF for {master}")
        if master.startswith("TAPCELL"):
            tap_area += cells[master]["area"]
        elif name.startswith("spare_"):
            spare_area += cells[master]["area"]
            spares += 0 if name.endswith("_tie") else 1
        else:
            cell_area += cells[master]["area"]
    dbu = design["dbu"]
    x0 = min(row[0] for row in design["rows"])
    x1 = max(row[2] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    row_height = sorted({row[1] for row in design["rows"]})
    y1 = max(row_height) + (row_height[1] - row_height[0])
    core = (x1 - x0) * (y1 - y0) / dbu / dbu
    utilization = 100.0 * (cell_area + tap_area) / core
    expected = TARGET_UTILIZATION - (PLACED_GROWTH if stage == "place" else 0.0)
    tolerance = UTILIZATION_TOLERANCE + (PLACED_GROWTH / 2 if stage == "place" else 0.0)
    report("utilization", abs(utilization - expected) <= tolerance,
           f"{utilization:.2f}% (cells {cell_area:.1f} um2 and taps {tap_area:.1f} um2 over the core's "
           f"{core:.1f} um2; fill, decap and spares left out), expected at {stage} {expected:.0f} +- {tolerance:.0f}")
    print(f"        spares: {spares} cells and as many tie cells, {spare_area:.1f} um2, {100.0 * spare_area / core:.2f}% "
          f"of the core, {100.0 * (cell_area + tap_area + spare_area) / core:.2f}% with the logic", flush=True)
    report("target", target is not None and abs(100 * target - TARGET_UTILIZATION) < 1e-6,
           f"the floorplan sizes the core for {'no' if target is None else f'{100 * target:.1f}%'} utilization")


def check_taps(design):
    rows_with_taps = {y for master, _, y in design["components"].values() if master.startswith("TAPCELL")}
    taps = sum(1 for master, _, _ in design["components"].values() if master.startswith("TAPCELL"))
    bare = [y for _, y, _ in design["rows"] if y not in rows_with_taps]
    report("taps", taps > 0 and not bare,
           f"{taps} taps, {len(design['rows']) - len(bare)} of {len(design['rows'])} rows hold one")


def pin_centre_x(design, name):
    rect = design["pins"][name]["rect"]
    return (rect[0] + rect[2]) / 2


def check_edge(design, names, edge):
    die = design["die"]
    wrong = []
    for name in names:
        rect = design["pins"][name]["rect"]
        if (edge == "north" and rect[3] != die[3]) or (edge == "south" and rect[1] != die[1]):
            wrong.append(name)
    return wrong


def check_link_pins(design):
    expected = []
    for lane in range(LANES):
        expected += [f"req_valid[{lane}]", f"req_first[{lane}]", f"req_restart[{lane}]"]
        expected += [f"req_data[{16 * lane + bit}]" for bit in range(16)]
        expected += [f"req_ready[{lane}]", f"gnt_valid[{lane}]", f"gnt_restart[{lane}]"]
        expected += [f"gnt_data[{16 * lane + bit}]" for bit in range(16)]
    present = {name for name in design["pins"] if re.match(r"(req|gnt)_", name)}
    if present != set(expected):
        report("link pins", False, f"missing {sorted(set(expected) - present)[:4]}, "
               f"unexpected {sorted(present - set(expected))[:4]}")
        return
    wrong = check_edge(design, expected, "north")
    disorder = [f"{first} and {second}" for first, second in zip(expected, expected[1:])
                if pin_centre_x(design, first) >= pin_centre_x(design, second)]
    report("link pins", not wrong and not disorder,
           f"{len(expected)} pins of {LANES} lanes; off the north edge: {wrong[:4] or 'none'}; "
           f"out of lane order: {disorder[:4] or 'none'}")


def check_loop_pins(design):
    outputs = sum(1 for name in design["pins"] if name.startswith("up_valid["))
    weights = sum(1 for name in design["pins"] if name.startswith("up_weight["))
    if outputs == 0 or weights % outputs:
        report("loop pins", False, f"{outputs} up_valid pins and {weights} up_weight pins")
        return
    width = weights // outputs
    groups = []
    for output in range(outputs):
        group = [f"up_valid[{output}]", f"up_wrap[{output}]", f"down_won[{output}]"]
        group += [f"up_weight[{width * output + bit}]" for bit in range(width)]
        groups.append(group)
    expected = {name for group in groups for name in group}
    present = {name for name in design["pins"] if re.match(r"(up|down)_", name)}
    if present != expected:
        report("loop pins", False, f"missing {sorted(expected - present)[:4]}, "
               f"unexpected {sorted(present - expected)[:4]}")
        return
    wrong = check_edge(design, sorted(expected), "south")
    disorder = [f"output {output} and {output + 1}" for output in range(outputs - 1)
                if max(pin_centre_x(design, name) for name in groups[output])
                >= min(pin_centre_x(design, name) for name in groups[output + 1])]
    report("loop pins", not wrong and not disorder,
           f"{len(expected)} pins of {outputs} outputs, weight {width} bits; off the south edge: "
           f"{wrong[:4] or 'none'}; out of output order: {disorder[:4] or 'none'}")


def check_layers(design, scripts, layers):
    high = [f"{place} {option} {layer}" for place, option, layer in layers if layer_number(layer) > TOP_LAYER]
    routing = [entry for entry in layers if entry[1] in ("-signal", "-top_routing_layer")]
    report("settings", bool(routing) and not high,
           f"{len(layers)} layer settings in {len(scripts)} scripts of the flow, "
           f"{len(routing)} of them routing limits; above M{TOP_LAYER}: {high or 'none'}")
    pin_layers = {layer for pin in design["pins"].values() for layer in pin["layers"]}
    used = design["wire_layers"] | pin_layers
    high = sorted(layer for layer in used if not re.fullmatch(r"M\d+", layer) or layer_number(layer) > TOP_LAYER)
    supply = {layer for name in ("VDD", "VSS") for layer in design["pins"].get(name, {"layers": []})["layers"]}
    report("layers", not high and supply == {f"M{TOP_LAYER}"},
           f"wires and pins on {', '.join(sorted(used))}; above M{TOP_LAYER}: {high or 'none'}; "
           f"supply pins on {', '.join(sorted(supply)) or 'nothing'}")


# Follow a chain from one net through buffers and inverters to the next scan
# input or scan output port
def next_stops(design, cells, pin_nets, net):
    stops = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in design["nets"].get(current, []):
            if instance == "PIN":
                if pin.startswith("scan_out["):
                    stops.append(("port", pin))
                continue
            master = design["components"][instance][0]
            if master.startswith("SDFH") and pin == "SI":
                stops.append(("flop", instance))
            elif re.match(r"(BUF|INV|HB)", master) and pin in cells[master]["inputs"]:
                output = pin_nets.get((instance, cells[master]["outputs"][0]))
                if output:
                    pending.append(output)
    return stops


def check_chains(design, cells):
    pin_nets = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            pin_nets[connection] = net
    flops = {name for name, (master, _, _) in design["components"].items()
             if master.startswith("SDFH") and not name.startswith("spare_")}
    spare_flops = sum(1 for name, (master, _, _) in design["components"].items()
                      if master.startswith("SDFH") and name.startswith("spare_"))
    inputs = sorted(name for name in design["pins"] if name.startswith("scan_in["))
    on_chains = set()
    lengths = []
    faults = []
    for port in inputs:
        index = port[len("scan_in["):-1]
        net = pin_nets.get(("PIN", port))
        length = 0
        while net:
            stops = next_stops(design, cells, pin_nets, net)
            if len(stops) != 1:
                faults.append(f"{port}: {len(stops)} ways on after {length} flip-flops")
                break
            kind, name = stops[0]
            if kind == "port":
                if name != f"scan_out[{index}]":
                    faults.append(f"{port} ends at {name}")
                break
            if name in on_chains:
                faults.append(f"{port} meets {name} twice")
                break
            on_chains.add(name)
            length += 1
            net = pin_nets.get((name, "QN"))
        else:
            faults.append(f"{port} ends on an open net")
        lengths.append(length)
    missed = len(flops - on_chains)
    report("scan chains", len(inputs) == CHAINS and not faults and missed == 0 and not on_chains - flops,
           f"{len(inputs)} chains of {', '.join(str(length) for length in lengths)} flip-flops, "
           f"{missed} of {len(flops)} scan flip-flops on no chain, {spare_flops} spare flip-flops kept off them "
           f"and {len(on_chains - flops)} of them on one; faults: {faults or 'none'}")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed tile to its floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", default="build/mcs_tile/final/mcs_tile.def")
    parser.add_argument("--flow", default="flow/tile")
    parser.add_argument("--stage", choices=["place", "final"], default="final")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7"))
    arguments = parser.parse_args()

    try:
        print(f"tile floorplan: reading {arguments.def_file}", flush=True)
        lef_files = glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
        cells = read_cells(lef_files)
        design = read_def(arguments.def_file)
        print(f"tile floorplan: {len(design['components'])} components, {len(design['pins'])} pins, "
              f"{len(design['nets'])} nets", flush=True)
        scripts, layers, target = read_settings(arguments.flow)
        check_utilization(design, cells, target, arguments.stage)
        check_taps(design)
        check_link_pins(design)
        check_loop_pins(design)
        check_layers(design, scripts, layers)
        check_chains(design, cells)
    except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        report("read", False, f"{type(error).__name__}: {error}")

    if failures:
        print(f"tile floorplan: FAIL ({', '.join(failures)})")
        return 1
    print("tile floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
