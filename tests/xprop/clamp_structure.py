#!/usr/bin/env python3
# Clamp structure of the switched tiles' outputs

import argparse
import collections
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, type=pathlib.Path)
parser.add_argument("--cells", required=True, type=pathlib.Path, help="cell models, for the output pins")
parser.add_argument("--tiles", default="4,5,6,7")
args = parser.parse_args()

TILE_OUTPUTS = ["up_valid", "up_weight", "up_wrap", "req_ready", "gnt_valid", "gnt_data", "gnt_restart", "scan_out"]

# Learn each cell's output pins from its model
outputs = collections.defaultdict(set)
for match in re.finditer(r"^module (\w+)\s*\((.*?)\);(.*?)^endmodule", args.cells.read_text(), re.M | re.S):
    for declaration in re.finditer(r"^\s*output\s+(?:reg\s+)?([\w\s,]+);", match.group(3), re.M):
        outputs[match.group(1)].update(name.strip() for name in declaration.group(1).split(","))
if not outputs:
    sys.exit(f"clamp structure: no cell models in {args.cells}")

# Read every instance of the top with its pin connections
text = args.top.read_text()
instance = re.compile(r"^ (\w+) (\\\S+ |\w+)\s*\((.*?)\);\n", re.M | re.S)
connection = re.compile(r"\.(\w+)\(\s*(\{.*?\}|\\\S+ |[^(){}\s]+)\s*\)", re.S)
cells = {}
tiles = {}
driver = {}
loads = collections.defaultdict(list)
for match in instance.finditer(text):
    kind, name, body = match.group(1), match.group(2).strip(), match.group(3)
    pins = {pin: net.strip() for pin, net in connection.findall(body)}
    if kind == "mcs_tile":
        tiles[name] = pins
        continue
    if kind not in outputs:
        continue
    cells[name] = (kind, pins)
    for pin, net in pins.items():
        if pin in outputs[kind]:
            driver[net] = name
        else:
            loads[net].append((name, pin))
ports = set(re.findall(r"^\s*output\s+(?:\[(\d+):0\]\s+)?(\w+);", text, re.M))
port_nets = {f"{name}[{bit}]" if width else name for width, name in ports for bit in range(int(width or 0) + 1)}
if not cells or not tiles:
    sys.exit(f"clamp structure: no cells or tiles read from {args.top}")


def bus(value):
    return [net.strip() for net in value.strip("{}").split(",")]


def through_buffers(net):
    # Walk back from a net through buffers to the net they repeat
    while net in driver and cells[driver[net]][0].startswith("BUF"):
        net = cells[driver[net]][1]["A"]
    return net


def is_enable(net, tile):
    # An enable is the inverted output of the tile's clamp enable, through buffers only
    net = through_buffers(net)
    if net not in driver or not cells[driver[net]][0].startswith("INV"):
        return False
    source = through_buffers(cells[driver[net]][1]["A"])
    return source in driver and driver[source].startswith(f"\\u_clamp_enable{tile}.")


unclamped = []
buffered = []
renamed = set()
checked = 0
for tile in [int(number) for number in args.tiles.split(",")]:
    name = f"u_tile{tile}"
    if name not in tiles:
        sys.exit(f"clamp structure: no {name} in {args.top}")
    clamp = re.compile(rf"\\u_clamp_(up|link|scan){tile}\.")

    # Follow every output bit of the tile to the clamps that it reaches
    for port in TILE_OUTPUTS:
        for bit, net in enumerate(reversed(bus(tiles[name][port]))):
            pin = f"{name}.{port}[{bit}]"
            checked += 1
            pending = [(net, [])]
            while pending:
                current, path = pending.pop()
                if current in port_nets:
                    unclamped.append(f"{pin} reaches the output port {current}")
                for load, load_pin in loads.get(current, []):
                    kind, pins = cells[load]
                    other = pins.get("B") if load_pin == "A" else pins.get("A")
                    if kind.startswith("AND2") and is_enable(other, tile):
                        if not clamp.match(load):
                            renamed.add(load)
                        if path:
                            buffered.append(f"{pin} passes {', '.join(path)} before {load.lstrip(chr(92))}")
                    elif kind.startswith("AND2") and clamp.match(load):
                        unclamped.append(f"{pin} reaches {load} whose other input {other} is not tile {tile}'s enable")
                    elif kind.startswith("BUF") and not clamp.match(load):
                        pending.append((pins["Y"], path + [load.lstrip(chr(92))]))
                    else:
                        unclamped.append(f"{pin} reaches {kind} {load} pin {load_pin} with no clamp")

# Report each rule with a few examples
print(f"CLAMPS checked {checked} output bits of tiles {args.tiles}")
for rule, found in (("every output bit is clamped by its tile's enable", unclamped),
                    ("no cell sits between a tile output and its clamp", buffered)):
    verdict = "PASS" if not found else "FAIL"
    print(f"CLAMPS {verdict} {rule}: {len(found)} exceptions")
    for line in found[:8]:
        print(f"  {line}")
if renamed:
    print(f"CLAMPS note: {len(renamed)} clamp gates lost their clamp name in the layout, such as {sorted(renamed)[0]}")
sys.exit(1 if unclamped or buffered else 0)
