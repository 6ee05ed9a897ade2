#!/usr/bin/env python3
# Deliberate test bug: one tile of the top moved east, which widens the channel on its west side

import re
import sys

source, target = sys.argv[1], sys.argv[2]
instance = sys.argv[3] if len(sys.argv) > 3 else "u_tile2"
shift_um = float(sys.argv[4]) if len(sys.argv) > 4 else 2.0

with open(source) as file:
    text = file.read()

# Move the instance's origin by the shift, in database units
dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
pattern = re.compile(rf"^(\s*- {re.escape(instance)} \S+\s+\+ (?:FIXED|PLACED) \( )(-?\d+)", re.M)
match = pattern.search(text)
if not match:
    sys.exit(f"fault: no instance {instance} in {source}")
moved = int(match.group(2)) + round(shift_um * dbu)
text = text[:match.start(2)] + str(moved) + text[match.end(2):]

with open(target, "w") as file:
    file.write(text)
print(f"fault: {instance} moved {shift_um} um east in {target}")
