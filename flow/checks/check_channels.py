#!/usr/bin/env python3
# Channels between the tiles

import argparse
import re
import sys

CHANNEL_LIMIT_UM = 12.0
WEST = ["u_tile0", "u_tile1", "u_tile2", "u_tile3"]
EAST = ["u_tile4", "u_tile5", "u_tile6", "u_tile7"]

failures = []


def report(name, passed, text):
    print(f"{'PASS' if passed else 'FAIL'}  {name:<16} {text}", flush=True)
    if not passed:
        failures.append(name)


# Read a macro's size from its LEF
def read_lef_size(path, macro):
    with open(path) as file:
        text = file.read()
    match = re.search(rf"^MACRO {macro}\n.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path} has no size for {macro}")
    return float(match.group(1)), float(match.group(2))


def read_die(text, path):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise ValueError(f"{path} has no units or no rectangular die")
    dbu = int(units.group(1))
    return dbu, [int(value) / dbu for value in die.groups()]


# Read the tile instances of the top's DEF
def read_tiles(path, master):
    with open(path) as file:
        text = file.read()
    dbu, die = read_die(text, path)
    tiles = {}
    pattern = rf"^\s*- (\S+) {master}\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;"
    for match in re.finditer(pattern, text, re.M):
        tiles[match.group(1)] = (int(match.group(2)) / dbu, int(match.group(3)) / dbu, match.group(4))
    return die, tiles


def main():
    parser = argparse.ArgumentParser(description="Measures the channels between the tiles of the top.")
    parser.add_argument("--def", dest="def_file", default="build/mcs_top/final/mcs_top.def")
    parser.add_argument("--lef", default="build/mcs_tile/views/mcs_tile.lef")
    parser.add_argument("--tile-def", help="the tile's final DEF, whose die must match its LEF")
    parser.add_argument("--master", default="mcs_tile")
    arguments = parser.parse_args()

    try:
        print(f"channels: reading {arguments.def_file} and {arguments.lef}", flush=True)
        width, height = read_lef_size(arguments.lef, arguments.master)
        die, tiles = read_tiles(arguments.def_file, arguments.master)

        # Compare the abstract with the tile's own layout
        if arguments.tile_def:
            with open(arguments.tile_def) as file:
                _, tile_die = read_die(file.read(), arguments.tile_def)
            layout_size = (tile_die[2] - tile_die[0], tile_die[3] - tile_die[1])
            report("abstract", abs(layout_size[0] - width) < 1e-3 and abs(layout_size[1] - height) < 1e-3,
                   f"LEF {width:.3f} x {height:.3f} um, tile layout {layout_size[0]:.3f} x {layout_size[1]:.3f} um")

        # Check names, orientation and row
        expected = WEST + EAST
        report("instances", sorted(tiles) == sorted(expected),
               f"{len(tiles)} {arguments.master} instances: {', '.join(sorted(tiles)) or 'none'}")
        missing = [name for name in expected if name not in tiles]
        if missing:
            raise ValueError(f"no placement for {', '.join(missing)}")
        turned = [f"{name} {tiles[name][2]}" for name in expected if tiles[name][2] != "N"]
        report("orientation", not turned, f"R0 (DEF N) expected; turned: {', '.join(turned) or 'none'}")
        rows = sorted({tiles[name][1] for name in expected})
        report("row", len(rows) == 1, f"lower edges at y = {', '.join(f'{y:.3f}' for y in rows)} um")

        # Check the order from west to east about the center
        center = (die[0] + die[2]) / 2
        lefts = [tiles[name][0] for name in expected]
        ordered = all(first < second for first, second in zip(lefts, lefts[1:]))
        west_ok = all(tiles[name][0] + width <= center for name in WEST)
        east_ok = all(tiles[name][0] >= center for name in EAST)
        report("order", ordered and west_ok and east_ok,
               f"u_tile0 to u_tile7 from west to east: {'yes' if ordered else 'no'}; tiles 0 to 3 west of "
               f"x = {center:.3f} um: {'yes' if west_ok else 'no'}; tiles 4 to 7 east: {'yes' if east_ok else 'no'}")

        # Measure each channel between neighbours on one side of the center
        for side in (WEST, EAST):
            for first, second in zip(side, side[1:]):
                gap = tiles[second][0] - (tiles[first][0] + width)
                report(f"{first}-{second[2:]}", 0.0 <= gap <= CHANNEL_LIMIT_UM,
                       f"channel {gap:.3f} um (0 to {CHANNEL_LIMIT_UM:.0f})")
        spine = tiles[EAST[0]][0] - (tiles[WEST[-1]][0] + width)
        print(f"INFO  {'center':<16} {spine:.3f} um between u_tile3 and u_tile4, not limited")
    except (OSError, ValueError) as error:
        report("read", False, f"{type(error).__name__}: {error}")

    if failures:
        print(f"channels: FAIL ({', '.join(failures)})")
        return 1
    print("channels: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
