#!/usr/bin/env python3
"""IR drop views for the hand-off."""

import argparse
import csv
import hashlib
import json
import os
import re
import shutil
import struct
import subprocess
import sys
import zlib

POWER_SCALE = 1.25
LEVELS = {"mcs_tile": ["VDD", "VSS"], "mcs_top": ["VDD", "VDD_SW", "VSS"]}
# Map width in pixels and pixels a bin; the tile's rows are sparse at 0.18 um a pixel, so it is binned coarser
MAP_SIZE = {"mcs_tile": (400, 4), "mcs_top": (800, 1)}
MACRO = "mcs_tile"

# Colour stops from no drop to the rail's worst drop
STOPS = [(0.0, (40, 60, 190)), (0.25, (0, 170, 220)), (0.5, (60, 185, 70)),
         (0.75, (245, 200, 0)), (1.0, (210, 20, 20))]
EMPTY = (215, 215, 215)
OUTLINE = (60, 60, 60)
MARK = (0, 0, 0)


class ViewError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_run(folder, nets):
    """Verdict, failed checks, commit and the ir check's drop items of a sign-off run."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise ViewError(f"{path} is missing, so the sign-off run of {folder} must be made first")
    with open(path) as handle:
        run = json.load(handle)
    verdict = run.get("verdict")
    if not verdict:
        raise ViewError(f"{path} gives no verdict")
    failed = sorted(name for name, check in run.get("checks", {}).items() if check.get("status") == "fail")
    commit = next((str(run[key]) for key in ("commit", "revision", "git") if run.get(key)), None)
    check = run.get("checks", {}).get("ir")
    if check is None or check.get("status") not in ("pass", "fail"):
        raise ViewError(f"{path} has no finished ir check")
    items = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"([-\d.eE+]+) % .*?, ([-\d.eE+]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", item.get("text", ""))
        if not value:
            raise ViewError(f"unread item {item.get('name')} in {path}: {item.get('text')!r}")
        items[match.group(1)] = {"pct": float(value.group(1)), "mv": float(value.group(2)),
                                 "instance": value.group(3), "status": item.get("status"), "text": item["text"]}
    missing = [net for net in nets if net not in items]
    if missing:
        raise ViewError(f"{path} gives no drop for {', '.join(missing)}")
    return {"verdict": verdict, "failed": failed, "commit": commit, "items": items,
            "status": check["status"], "inputs": run.get("inputs", {})}


def read_log(path):
    """Supply voltage and total power of one net's analysis."""
    if not os.path.isfile(path):
        raise ViewError(f"{path} is missing")
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(Supply voltage|Total power)\s*:\s*([-\d.eE+]+) ([VW])$", line.strip())
            if match:
                values[match.group(1)] = float(match.group(2))
    if len(values) != 2:
        raise ViewError(f"{path} gives no supply voltage or total power")
    return values["Supply voltage"], values["Total power"]


def read_voltages(path, supply):
    """Drop in volts of every instance on the net, with its location."""
    if not os.path.isfile(path):
        raise ViewError(f"{path} is missing")
    points = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"Instance", "X location", "Y location", "Voltage"}
        if not needed <= set(reader.fieldnames or []):
            raise ViewError(f"{path} lacks the columns {', '.join(sorted(needed))}")
        for row in reader:
            try:
                x, y = float(row["X location"]), float(row["Y location"])
                drop = abs(supply - float(row["Voltage"]))
            except (TypeError, ValueError):
                raise ViewError(f"{path} line {reader.line_num} is not read: {row}")
            points.append((row["Instance"].replace("\\", ""), x, y, drop))
    if not points:
        raise ViewError(f"{path} has no instances")
    return points


def read_layout(path, lef):
    """Die box and macro boxes in um from a DEF, with the macro's size from its LEF."""
    if not os.path.isfile(path):
        raise ViewError(f"{path} is missing")
    units = die = None
    macros = []
    component = re.compile(rf"^\s*- (\S+) {MACRO}\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = tuple(number / units for number in numbers[:4])
            elif line.startswith("END COMPONENTS"):
                break
            else:
                match = component.match(line)
                if match:
                    macros.append((match.group(1), int(match.group(2)) / units, int(match.group(3)) / units))
    if die is None:
        raise ViewError(f"{path} has no units or die area")
    boxes = []
    if macros:
        if not lef or not os.path.isfile(lef):
            raise ViewError(f"{path} places {MACRO}, but its abstract {lef} is missing")
        with open(lef) as handle:
            size = re.search(rf"^MACRO {MACRO}\n.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", handle.read(), re.S | re.M)
        if not size:
            raise ViewError(f"{lef} has no size for {MACRO}")
        width, height = float(size.group(1)), float(size.group(2))
        boxes = [(name, x, y, x + width, y + height) for name, x, y in macros]
    return die, boxes


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            mix = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * mix) for a, b in zip(low_colour, high_colour))
    return STOPS[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_map(path, points, die, boxes, width, binning, worst):
    """Drop map of one rail: worst drop per bin, macros outlined, a colour bar under it."""
    scale = (die[2] - die[0]) / width
    map_height = max(1, round((die[3] - die[1]) / scale))
    bins = (-(-width // binning), -(-map_height // binning))
    bar_top, bar_height = map_height + 8, 14
    height = bar_top + bar_height + 6
    pixels = bytearray(bytes((255, 255, 255)) * width * height)

    def put(column, row, rgb):
        if 0 <= column < width and 0 <= row < height:
            at = (row * width + column) * 3
            pixels[at:at + 3] = bytes(rgb)

    # Take the worst drop in each bin, north up; a macro or a lone point is drawn as a square of bins
    cells = {}
    macro_names = {box[0] for box in boxes}
    for name, x, y, drop in points:
        column = min(bins[0] - 1, int((x - die[0]) / scale / binning))
        row = min(bins[1] - 1, int((die[3] - y) / scale / binning))
        reach = 3 // binning if name in macro_names or len(points) < 100 else 0
        for dx in range(-reach, reach + 1):
            for dy in range(-reach, reach + 1):
                key = (column + dx, row + dy)
                if 0 <= key[0] < bins[0] and 0 <= key[1] < bins[1]:
                    cells[key] = max(cells.get(key, 0.0), drop)
    for row in range(map_height):
        for column in range(width):
            drop = cells.get((column // binning, row // binning))
            put(column, row, EMPTY if drop is None else colour(drop / worst["drop"] if worst["drop"] else 0.0))

    # Outline the macros and the die
    def rectangle(x0, y0, x1, y1, rgb):
        left, right = int((x0 - die[0]) / scale), min(width - 1, int((x1 - die[0]) / scale))
        top = max(0, map_height - 1 - int((y1 - die[1]) / scale))
        bottom = min(map_height - 1, map_height - 1 - int((y0 - die[1]) / scale))
        for column in range(left, right + 1):
            put(column, top, rgb)
            put(column, bottom, rgb)
        for row in range(top, bottom + 1):
            put(left, row, rgb)
            put(right, row, rgb)

    for _, x0, y0, x1, y1 in boxes:
        rectangle(x0, y0, x1, y1, OUTLINE)
    rectangle(*die, MARK)

    # Ring the worst point
    centre_column = int((worst["x"] - die[0]) / scale)
    centre_row = map_height - 1 - int((worst["y"] - die[1]) / scale)
    for dx in range(-8, 9):
        for dy in range(-8, 9):
            if 36 <= dx * dx + dy * dy <= 64:
                put(centre_column + dx, centre_row + dy, MARK)

    # Draw the colour bar with ticks at each quarter
    for column in range(width):
        rgb = colour(column / (width - 1))
        for row in range(bar_top, bar_top + bar_height):
            put(column, row, rgb)
    for quarter in range(5):
        column = min(width - 1, round(quarter * (width - 1) / 4))
        for row in range(bar_top + bar_height, height):
            put(column, row, MARK)
    write_png(path, pixels, width, height)
    return scale, height


def level_views(level, folder, out, inputs, layout_path=None):
    nets = LEVELS[level]
    run = read_run(folder, nets)
    inputs.append(os.path.join(folder, "report.json"))

    # Find the layout that sign-off read, and hold it to the same content. A run with a frozen
    # layout also reads its start, so the layout asked for is taken where there are several.
    layouts = [path for path in run["inputs"] if path.endswith(f"{level}.def")]
    if len(layouts) > 1 and layout_path is not None:
        layouts = [path for path in layouts if os.path.normpath(path) == os.path.normpath(layout_path)]
    if len(layouts) != 1:
        raise ViewError(f"{folder}/report.json names no single layout of {level}")
    layout = layouts[0]
    if not os.path.isfile(layout) or sha256(layout) != run["inputs"][layout]:
        raise ViewError(f"{layout} differs from the layout that sign-off read in {folder}")
    lef = next((path for path in run["inputs"] if path.endswith(f"{MACRO}.lef")), None)
    die, boxes = read_layout(layout, lef)
    inputs += [layout] + ([lef] if boxes else [])

    # Take the nominal supply from the power nets' own analyses
    supplies = {}
    powers = {}
    for net in nets:
        log = os.path.join(folder, "ir", f"{net}.log")
        supplies[net], powers[net] = read_log(log)
        inputs.append(log)
    nominal = max(supplies.values())
    if nominal <= 0:
        raise ViewError(f"no power net of {folder} has a supply voltage")

    rails = []
    for net in nets:
        voltage_file = os.path.join(folder, "ir", f"{net}.voltage.csv")
        print(f"ir views: reading {voltage_file}", flush=True)
        points = read_voltages(voltage_file, supplies[net])
        inputs.append(voltage_file)
        name, x, y, drop = max(points, key=lambda point: point[3])
        mean = sum(point[3] for point in points) / len(points)
        instances = len({point[0] for point in points})

        # Hold the file's worst drop to the sign-off report's, which is rounded
        item = run["items"][net]
        if abs(drop * 1e3 - item["mv"]) > 0.006 + 0.001 * item["mv"]:
            raise ViewError(f"{voltage_file} gives a worst drop of {drop * 1e3:.3f} mV, "
                            f"the sign-off report {item['mv']} mV")
        if abs(100 * drop / nominal - item["pct"]) > 1e-3 + 1e-3 * item["pct"]:
            raise ViewError(f"{voltage_file} gives {100 * drop / nominal:.5f} % of {nominal} V, "
                            f"the sign-off report {item['pct']} %")
        worst = {"instance": name, "x": x, "y": y, "drop": drop}
        image = os.path.join(out, f"{level}_{net}.png")
        width, binning = MAP_SIZE[level]
        scale, height = draw_map(image, points, die, boxes, width, binning, worst)
        print(f"ir views: {net} worst {drop * 1e3:.3f} mV at {name}, map {os.path.basename(image)}", flush=True)
        rails.append({"net": net, "rows": len(points), "instances": instances, "worst": worst, "mean": mean,
                      "power": powers[net], "item": item, "image": image, "scale": scale,
                      "size": (width, height), "binning": binning})

    # Write the level's report
    report = os.path.join(out, f"{level}_ir.rpt")
    percent = 100 / nominal
    lines = [
        f"# Static IR drop of {level}, from the sign-off run in {folder}",
        "# Generated by flow/handoff/ir_views.py",
        f"run          {folder}",
        f"verdict      {run['verdict']}" + (f" (failed: {', '.join(run['failed'])})" if run["failed"] else ""),
        f"commit       {run['commit'] or 'not given in report.json'}",
        f"ir check     {run['status']}",
        f"supply       {nominal:.3f} V, the base of every percentage",
        "power        the workload's, as sign-off ran it (1.00x), and 1.25 times it (1.25x); the drop scales",
        "             linearly with current",
        "",
        f"{'rail':<7} {'instances':>9} {'power_mW':>9} {'worst_mV':>9} {'worst_%':>8} {'x1.25_mV':>9} "
        f"{'x1.25_%':>8} {'mean_mV':>8} {'mean_%':>7}  worst at (x, y in um)",
    ]
    for rail in rails:
        worst = rail["worst"]
        lines.append(
            f"{rail['net']:<7} {rail['instances']:>9} {rail['power'] * 1e3:>9.2f} {worst['drop'] * 1e3:>9.3f} "
            f"{worst['drop'] * percent:>8.3f} {POWER_SCALE * worst['drop'] * 1e3:>9.3f} "
            f"{POWER_SCALE * worst['drop'] * percent:>8.3f} {rail['mean'] * 1e3:>8.3f} {rail['mean'] * percent:>7.3f}"
            f"  {worst['instance']} ({worst['x']:.3f}, {worst['y']:.3f})")
    lines += ["", "sign-off's own items"]
    for rail in rails:
        item = rail["item"]
        lines.append(f"{rail['net']:<7} {item['status']}, {item['text']}")
    lines += ["", "maps (north up; each bin of pixels shows the worst drop of the instances in it)"]
    for rail in rails:
        worst_mv = rail["worst"]["drop"] * 1e3
        binning = rail["binning"]
        marker = ", tiles drawn as squares at their supply point" if boxes else ""
        if rail["rows"] < 100:
            marker = ", each instance drawn as a square"
        lines.append(
            f"{rail['net']:<7} {os.path.basename(rail['image'])}, {rail['size'][0]} x {rail['size'][1]} px, "
            f"{rail['scale']:.3f} um per px, bins of {binning} x {binning} px ({binning * rail['scale']:.3f} um)"
            f"{marker}")
        lines.append(
            f"        legend: linear colour bar under the map from blue 0 mV through cyan {worst_mv / 4:.3f}, "
            f"green {worst_mv / 2:.3f} and yellow {3 * worst_mv / 4:.3f} to red {worst_mv:.3f} mV (ticks each "
            f"quarter); grey has no instance; black ring at the worst drop"
            + ("; dark lines outline the tiles" if boxes else ""))
    with open(report + ".part", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(report + ".part", report)
    print(f"ir views: wrote {os.path.basename(report)}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", default="build/signoff/mcs_tile", help="the tile's sign-off folder")
    parser.add_argument("--top", default="build/signoff/mcs_top", help="the top's sign-off folder")
    parser.add_argument("--top-def", default="build/mcs_top/final/mcs_top.def")
    parser.add_argument("--lef", default="build/mcs_tile/views/mcs_tile.lef")
    parser.add_argument("--out", default="build/handoff/ir")
    parser.add_argument("--inputs", help="file to list every input read, one path a line")
    options = parser.parse_args()
    inputs = []

    # Write into a folder of its own that replaces the views only when every step passes
    work = os.path.normpath(options.out) + ".part"
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    try:
        for level, folder, layout in (("mcs_tile", options.tile, None), ("mcs_top", options.top, options.top_def)):
            if not os.path.isdir(folder):
                raise ViewError(f"{folder} is missing, so {level} has no sign-off run to read")
            level_views(level, folder, work, inputs, layout)
    except (OSError, ValueError, ViewError) as error:
        shutil.rmtree(work, ignore_errors=True)
        print(f"ir views: FAIL, {error}", flush=True)
        return 1

    # Keep the sum of both levels as the sum check prints it
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks", "ir_sum.py")
    command = [sys.executable, os.path.normpath(script), "--tile", options.tile, "--top", options.top,
               "--top-def", options.top_def, "--lef", options.lef]
    print("ir views: " + " ".join(command), flush=True)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout, end="", flush=True)
    if result.returncode != 0:
        shutil.rmtree(work, ignore_errors=True)
        print(f"ir views: FAIL, the IR sum exited with {result.returncode}")
        return 1
    with open(os.path.join(work, "ir_sum.rpt"), "w") as handle:
        handle.write(result.stdout)

    shutil.rmtree(options.out, ignore_errors=True)
    os.replace(work, options.out)
    inputs += [options.top_def, options.lef]
    if options.inputs:
        with open(options.inputs, "w") as handle:
            handle.write("".join(f"{path}\n" for path in dict.fromkeys(inputs)))
    print(f"ir views: PASS, reports and maps in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
