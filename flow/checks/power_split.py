#!/usr/bin/env python3
# Power split by kind and register group

import argparse
import csv
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
GATE = re.compile(r"^ICG")
TREE = re.compile(r"^(clkbuf_|clkload|clock_)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
KINDS = ("flip-flops", "clock tree", "clock gates", "logic", "hardened blocks")


# Name the register group of a flip-flop from its instance path
def group_of(instance):
    name = instance.split("$")[0]
    name = re.sub(r"\[\d+\]$", "", name)
    name = re.sub(r"\\", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"(u_[a-z_]+?)\d+(?=\.|$)", r"\1*", name)
    return name


# Sort each instance of one table into its kind
def read_table(path, blocks):
    kinds = {kind: [0, 0.0, 0.0, 0.0] for kind in KINDS}
    groups = {}
    with open(path, newline="") as file:
        reader = csv.reader(file, delimiter="\t")
        header = next(reader, None)
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise ValueError(f"{path}: header {header} is not {expected}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(expected):
                raise ValueError(f"{path}:{number}: unread line {row!r}")
            instance, cell = row[0], row[1]
            internal, switching, leakage, total = (float(value) for value in row[2:])
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                raise ValueError(f"{path}:{number}: parts do not add up to the total")
            if cell in blocks:
                kind = "hardened blocks"
                total = blocks[cell]
                internal = switching = leakage = 0.0
            elif PHYSICAL.match(cell):
                if total != 0.0:
                    raise ValueError(f"{path}:{number}: physical cell {instance} draws power")
                continue
            elif GATE.match(cell):
                kind = "clock gates"
            elif SEQUENTIAL.match(cell):
                kind = "flip-flops"
                group = groups.setdefault(group_of(instance), [0, 0.0])
                group[0] += 1
                group[1] += total
            elif TREE.match(instance):
                kind = "clock tree"
            else:
                kind = "logic"
            entry = kinds[kind]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += total
    return kinds, groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="instances.tsv of a power check")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=MW",
                        help="power of a hardened block's every instance, in mW")
    parser.add_argument("--groups", type=int, default=12, help="register groups to list")
    arguments = parser.parse_args()

    blocks = {}
    for item in arguments.block:
        cell, _, value = item.partition("=")
        blocks[cell] = float(value) * 1e-3
    try:
        kinds, groups = read_table(arguments.table, blocks)
    except (OSError, ValueError) as error:
        print(f"power split: {error}", file=sys.stderr)
        return 1

    # Report the kinds
    total = sum(entry[3] for entry in kinds.values())
    if total <= 0.0:
        print(f"power split: {arguments.table} holds no power", file=sys.stderr)
        return 1
    print(f"{'kind':<16} {'count':>7} {'internal mW':>12} {'switching mW':>13} {'total mW':>9} {'share':>6}")
    for kind in KINDS:
        count, internal, switching, power = kinds[kind]
        if count == 0:
            continue
        print(f"{kind:<16} {count:>7} {internal * 1e3:>12.3f} {switching * 1e3:>13.3f} "
              f"{power * 1e3:>9.3f} {100.0 * power / total:>5.1f}%")
    print(f"{'total':<16} {'':>7} {'':>12} {'':>13} {total * 1e3:>9.3f}")

    # Report the largest register groups
    print()
    print(f"{'register group':<48} {'flops':>6} {'mW':>7} {'uW each':>8}")
    ranked = sorted(groups.items(), key=lambda item: -item[1][1])
    for name, (count, power) in ranked[:arguments.groups]:
        print(f"{name:<48} {count:>6} {power * 1e3:>7.3f} {power * 1e6 / count:>8.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
