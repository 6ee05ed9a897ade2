#!/usr/bin/env python3
# Clock tree power by level

import argparse
import csv
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
GATE = re.compile(r"^ICG")
PASSING = re.compile(r"^(BUF|INV|HB)")
OUTPUT_PINS = {"Y", "GCLK"}
CLOCK_PINS = {"A", "CLK"}


# Read the cells of a flat netlist: name to (cell, pin to net)
def read_netlist(path):
    with open(path) as file:
        text = file.read()
    body = text[text.index(";", text.index("module")) + 1:]
    cells = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        name = name.lstrip("\\")
        connections = {}
        for pin, net in PIN.findall(pins.strip() + ","):
            connections[pin] = net.strip().lstrip("\\").strip()
        cells[name] = (cell, connections)
    if not cells:
        raise ValueError(f"{path} has no cells")
    return cells


def read_power(path):
    power = {}
    with open(path, newline="") as file:
        reader = csv.reader(file, delimiter="\t")
        header = next(reader, None)
        if header is None or header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise ValueError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise ValueError(f"{path}:{number}: unread line {row!r}")
            power[row[0]] = float(row[-1])
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final netlist of one level, without supplies")
    parser.add_argument("table", help="instances.tsv of the power check on that level")
    parser.add_argument("--clock", default="sclk", help="clock port")
    arguments = parser.parse_args()

    try:
        cells = read_netlist(arguments.netlist)
        power = read_power(arguments.table)
    except (OSError, ValueError) as error:
        print(f"clock tree power: {error}", file=sys.stderr)
        return 1

    # Index the loads of each net by clock pin
    loads = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in CLOCK_PINS:
                loads[net].append(name)

    # Walk the tree from the clock port, level by level
    levels = defaultdict(lambda: {"buffers": 0, "gates": 0, "flops": 0, "tree_w": 0.0, "gate_w": 0.0,
                                  "flop_w": 0.0})
    gates = []
    seen = set()
    frontier = [(arguments.clock, 0, None)]
    while frontier:
        net, level, gate = frontier.pop()
        for name in loads.get(net, []):
            if name in seen:
                continue
            seen.add(name)
            cell, pins = cells[name]
            if name not in power:
                print(f"clock tree power: {name} is not in the power table", file=sys.stderr)
                return 1
            entry = levels[level + 1]
            if GATE.match(cell):
                entry["gates"] += 1
                entry["gate_w"] += power[name]
                gates.append([name, cell, level + 1, 0, 0, 0.0])
                frontier.append((pins["GCLK"], level + 1, gates[-1]))
            elif SEQUENTIAL.match(cell):
                entry["flops"] += 1
                entry["flop_w"] += power[name]
                if gate is not None:
                    gate[3] += 1
            elif PASSING.match(cell) and "Y" in pins:
                entry["buffers"] += 1
                entry["tree_w"] += power[name]
                if gate is not None:
                    gate[4] += 1
                    gate[5] += power[name]
                frontier.append((pins["Y"], level + 1, gate))
            else:
                print(f"clock tree power: {name} ({cell}) on the clock is neither buffer, gate nor register",
                      file=sys.stderr)
                return 1

    if not levels:
        print(f"clock tree power: nothing is driven by {arguments.clock}", file=sys.stderr)
        return 1

    # Report the levels
    print(f"{'level':>5} {'buffers':>8} {'tree mW':>8} {'gates':>6} {'gate mW':>8} {'flops':>6} {'flop mW':>8}")
    totals = [0, 0.0, 0, 0.0, 0, 0.0]
    for level in sorted(levels):
        entry = levels[level]
        row = [entry["buffers"], entry["tree_w"] * 1e3, entry["gates"], entry["gate_w"] * 1e3,
               entry["flops"], entry["flop_w"] * 1e3]
        totals = [total + value for total, value in zip(totals, row)]
        print(f"{level:>5} {row[0]:>8} {row[1]:>8.3f} {row[2]:>6} {row[3]:>8.3f} {row[4]:>6} {row[5]:>8.3f}")
    print(f"{'all':>5} {totals[0]:>8} {totals[1]:>8.3f} {totals[2]:>6} {totals[3]:>8.3f} "
          f"{totals[4]:>6} {totals[5]:>8.3f}")

    # Report the gates by cell
    if gates:
        print()
        print(f"{'gate cell':<28} {'gates':>6} {'flops':>6} {'buffers below':>14} {'mW':>7}")
        by_cell = defaultdict(lambda: [0, 0, 0, 0.0])
        for name, cell, level, flops, buffers, below_w in gates:
            entry = by_cell[cell]
            entry[0] += 1
            entry[1] += flops
            entry[2] += buffers
            entry[3] += power[name]
        for cell, (count, flops, buffers, gate_w) in sorted(by_cell.items()):
            print(f"{cell:<28} {count:>6} {flops:>6} {buffers:>14} {gate_w * 1e3:>7.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
