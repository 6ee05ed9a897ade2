#!/usr/bin/env python3
# Deliberate test bug: one scan flop's SI pin moved to the wrong net

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--flop", help="scan flop instance, else the first whose SI comes straight from another flop")
parser.add_argument("--mode", choices=["skip", "cross"], default="skip",
                    help="skip: take the SI net of the flop before it, so the chain loses one flop; "
                         "cross: take the SI net of the next flop in the netlist")
args = parser.parse_args()

with open(args.source) as file:
    text = file.read()

flop = re.compile(r"^ SDF\w+_ASAP7_75t_(?:R|L|SL) (\\\S+ |\w+)\s*\((.*?)\);", re.M | re.S)

flops = []
for match in flop.finditer(text):
    pins = {name: re.search(rf"\.{name}\((\\\S+ |[^()\s]+)\)", match.group(2)) for name in ("SI", "QN")}
    if pins["SI"] and pins["QN"]:
        flops.append((match, pins))
if len(flops) < 2:
    sys.exit(f"fault: fewer than two scan flops in {args.source}")
driver = {pins["QN"].group(1): position for position, (_, pins) in enumerate(flops)}

# Pick the flop
names = [match.group(1).strip().lstrip("\\") for match, _ in flops]
if args.flop:
    if args.flop not in names:
        sys.exit(f"fault: no scan flop {args.flop} in {args.source}")
    position = names.index(args.flop)
else:
    position = next((index for index, (_, pins) in enumerate(flops) if pins["SI"].group(1) in driver), None)
    if position is None:
        sys.exit(f"fault: no scan flop fed straight by another in {args.source}")
victim, victim_pins = flops[position]
old_net = victim_pins["SI"]

# Pick the new net
if args.mode == "skip":
    if old_net.group(1) not in driver:
        sys.exit(f"fault: SI of {names[position]} does not come straight from a flop")
    donor = driver[old_net.group(1)]
else:
    donor = (position + 1) % len(flops)
new_net = flops[donor][1]["SI"].group(1)
if new_net == old_net.group(1):
    sys.exit(f"fault: {names[donor]} has the same SI net")

# Rewrite the one pin
start = victim.start(2) + old_net.start(1)
end = victim.start(2) + old_net.end(1)
text = text[:start] + new_net + text[end:]

with open(args.target, "w") as file:
    file.write(text)
print(f"fault: SI of {names[position]} moved from {old_net.group(1).strip()} to {new_net.strip()}, "
      f"the SI net of {names[donor]} ({args.mode}), in {args.target}")
