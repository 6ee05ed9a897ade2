#!/usr/bin/env python3
# Static IR drop of the tile and the top added up

import argparse
import csv
import json
import os
import re
import sys

LIMIT_PCT = 3.0
POWER_SCALE = 1.25
SWITCHED = ["u_tile4", "u_tile5", "u_tile6", "u_tile7"]

# The tile's own VDD pins join VDD or VDD_SW by instance, so each rail of the top adds to one of the tile's
RAILS = {"VDD": "VDD", "VDD_SW": "VDD", "VSS": "VSS"}

failures = []


def report(name, passed, text):
    print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {text}", flush=True)
    if not passed:
        failures.append(name)


# Read the drop of each supply net from a run's report
def read_drops(folder, nets):
    path = os.path.join(folder, "report.json")
    with open(path) as file:
        run = json.load(file)
    check = run.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path} has no ir check (verdict {run.get('verdict', 'none')})")
    if check.get("status") not in ("pass", "fail"):
        raise ValueError(f"the ir check of {path} ended as {check.get('status')!r}: "
                         + "; ".join(item.get("text", "") for item in check.get("items", []))[:200])
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"([-\d.eE+]+) % .*?, ([-\d.eE+]+) mV at ", item.get("text", ""))
        if not value:
            raise ValueError(f"unread item {item.get('name')} in {path}: {item.get('text')!r}")
        drops[match.group(1)] = (float(value.group(1)), float(value.group(2)))
    missing = [net for net in nets if net not in drops]
    if missing:
        raise ValueError(f"{path} gives no drop for {', '.join(missing)}")

    # Hold the items to the check's own figure, the worst net
    figure = check.get("figures", {}).get("ir_drop_pct")
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not isinstance(figure, (int, float)):
        raise ValueError(f"{path} has no ir_drop_pct figure")
    worst = max(share for share, _ in drops.values())
    if abs(worst - figure) > 1e-3 * max(1.0, figure):
        raise ValueError(f"{path}: ir_drop_pct {figure} differs from the worst net's {worst}")
    return drops


# Read the tile boxes of the top from its DEF and the tile's LEF
def read_tile_boxes(def_path, lef_path, names):
    with open(lef_path) as file:
        size = re.search(r"^MACRO mcs_tile\n.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", file.read(), re.S | re.M)
    if not size:
        raise ValueError(f"{lef_path} has no size for mcs_tile")
    width, height = float(size.group(1)), float(size.group(2))
    with open(def_path) as file:
        text = file.read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    boxes = {}
    for name in names:
        match = re.search(rf"^\s*- {name} mcs_tile\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;", text, re.M)
        if not match:
            raise ValueError(f"{def_path} places no {name} in R0")
        x, y = int(match.group(1)) / dbu, int(match.group(2)) / dbu
        boxes[name] = (x, y, x + width, y + height)
    return boxes


# Find the worst drop of one net over each tile's area
def drops_over_tiles(path, supply_v, boxes):
    worst = {name: None for name in boxes}
    rows = 0
    with open(path) as file:
        reader = csv.DictReader(file)
        needed = {"Instance", "X location", "Y location", "Voltage"}
        if not needed <= set(reader.fieldnames or []):
            raise ValueError(f"{path} lacks the columns {', '.join(sorted(needed))}")
        for row in reader:
            rows += 1
            x, y = float(row["X location"]), float(row["Y location"])
            drop = abs(supply_v - float(row["Voltage"]))
            for name, (x0, y0, x1, y1) in boxes.items():
                inside = x0 <= x <= x1 and y0 <= y <= y1
                if row["Instance"].replace("\\", "") == name or inside:
                    worst[name] = drop if worst[name] is None else max(worst[name], drop)
    return rows, worst


def main():
    parser = argparse.ArgumentParser(description="Adds the tile's and the top's static IR drop on each rail.")
    parser.add_argument("--tile", default="build/signoff/mcs_tile", help="the tile's sign-off folder")
    parser.add_argument("--top", default="build/signoff/mcs_top", help="the top's sign-off folder")
    parser.add_argument("--top-def", default="build/mcs_top/final/mcs_top.def")
    parser.add_argument("--lef", default="build/mcs_tile/views/mcs_tile.lef")
    parser.add_argument("--supply-v", type=float, default=0.7, help="the supply at the power corner, in volts")
    arguments = parser.parse_args()

    # Read both levels
    levels = {}
    for name, folder, nets in (("tile", arguments.tile, ["VDD", "VSS"]), ("top", arguments.top, list(RAILS))):
        print(f"ir sum: reading {folder}", flush=True)
        try:
            levels[name] = read_drops(folder, nets)
            text = ", ".join(f"{net} {share:.3f}%" for net, (share, _) in sorted(levels[name].items()))
            report(f"{name} read", True, text)
        except (OSError, ValueError, json.JSONDecodeError) as error:
            report(f"{name} read", False, f"{type(error).__name__}: {error}")

    # Add the levels on each rail at the specified power
    if len(levels) == 2:
        for rail, tile_net in RAILS.items():
            tile_pct, top_pct = levels["tile"][tile_net][0], levels["top"][rail][0]
            total = POWER_SCALE * (tile_pct + top_pct)
            report(rail, total <= LIMIT_PCT,
                   f"({tile_pct:.3f}% tile {tile_net} + {top_pct:.3f}% top) x {POWER_SCALE} = {total:.3f}% "
                   f"(at most {LIMIT_PCT:.0f}%)")

    # Add each switched tile's own share of the top's VDD_SW drop
    if "top" in levels:
        voltage_file = os.path.join(arguments.top, "ir", "VDD_SW.voltage.csv")
        try:
            share, millivolts = levels["top"]["VDD_SW"]
            if share <= 0:
                raise ValueError("the top's VDD_SW drop is not positive, so its supply cannot be derived")
            # The report's millivolts are rounded to 0.1 mV, too coarse to derive the supply
            # from; the supply is the typical corner's, and the report must agree with it.
            supply_v = arguments.supply_v
            derived_v = millivolts / 1e3 / (share / 100)
            if abs(derived_v - supply_v) > 0.01 * supply_v:
                raise ValueError(f"the top's VDD_SW drop of {share}% and {millivolts} mV gives a supply of "
                                 f"{derived_v:.4f} V, not {supply_v} V")
            boxes = read_tile_boxes(arguments.top_def, arguments.lef, SWITCHED)
            rows, worst = drops_over_tiles(voltage_file, supply_v, boxes)
            print(f"ir sum: {rows} rows in {voltage_file}, supply {supply_v:.4f} V", flush=True)
            for name in SWITCHED:
                if worst[name] is None:
                    report(f"VDD_SW {name}", False, f"no row of {voltage_file} lies on {name}")
                    continue
                top_pct = 100 * worst[name] / supply_v
                tile_pct = levels["tile"]["VDD"][0] if "tile" in levels else float("nan")
                total = POWER_SCALE * (tile_pct + top_pct)
                report(f"VDD_SW {name}", total <= LIMIT_PCT,
                       f"({tile_pct:.3f}% tile + {top_pct:.3f}% top over the tile) x {POWER_SCALE} = {total:.3f}% "
                       f"(at most {LIMIT_PCT:.0f}%)")
        except (OSError, ValueError, KeyError) as error:
            report("VDD_SW tiles", False, f"{type(error).__name__}: {error}")

    if failures:
        print(f"ir sum: FAIL ({', '.join(failures)})")
        return 1
    print("ir sum: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
