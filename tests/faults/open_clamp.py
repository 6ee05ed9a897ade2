#!/usr/bin/env python3
# Deliberate test bug: one clamp of a switched tile opened in the top netlist

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("mode", choices=["bypass", "invert"],
                    help="bypass: one AND gate becomes a buffer of its data input; "
                         "invert: the clamp's enable inverter becomes a buffer")
parser.add_argument("clamp", nargs="?", default="u_clamp_link4", help="clamp instance, such as u_clamp_up4")
parser.add_argument("--gate", help="the AND gate to bypass, such as _050_, else the clamp's first")
args = parser.parse_args()

with open(args.source) as file:
    text = file.read()

cell = re.compile(rf"^ (\w+?)x(\w+?)_ASAP7_75t_(R|L|SL) (\\{re.escape(args.clamp)}\.\S+)\s+\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")
cells = [(match, dict(pin.findall(match.group(5)))) for match in cell.finditer(text)]
if not cells:
    sys.exit(f"fault: no cells of {args.clamp} in {args.source}")

# Replace one gate by a buffer of the same threshold
if args.mode == "invert":
    match, pins = next(((m, p) for m, p in cells if m.group(1) == "INV"), (None, None))
    if match is None:
        sys.exit(f"fault: {args.clamp} has no enable inverter")
    source = pins["A"]
    change = "enable inverter is now a buffer"
else:
    gates = [(m, p) for m, p in cells if m.group(1) == "AND2"]
    if not gates:
        sys.exit(f"fault: {args.clamp} has no AND gate")

    # Tell the enable from the data by fanout within the clamp
    fanout = {}
    for _, pins in gates:
        for name in ("A", "B"):
            fanout[pins[name]] = fanout.get(pins[name], 0) + 1
    chosen = [(m, p) for m, p in gates if m.group(4).strip() == f"\\{args.clamp}.{args.gate}"] if args.gate else gates[:1]
    if not chosen:
        sys.exit(f"fault: no AND gate {args.gate} in {args.clamp}")
    match, pins = chosen[0]
    source = min((pins["A"], pins["B"]), key=lambda net: fanout[net])
    change = f"AND gate bypassed, output follows {source.strip()}"

buffer = f" BUFx2_ASAP7_75t_{match.group(3)} {match.group(4)} (.A({source}),\n    .Y({pins['Y']}));"
text = text[:match.start()] + buffer + text[match.end():]

with open(args.target, "w") as file:
    file.write(text)
print(f"fault: {match.group(4)} of {args.clamp}: {change}, in {args.target}")
