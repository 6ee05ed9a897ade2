#!/usr/bin/env python3
# Deliberate test bug: one NAND2 of a netlist replaced by an AND2

import re
import sys

source, target = sys.argv[1], sys.argv[2]
instance = sys.argv[3] if len(sys.argv) > 3 else None

with open(source) as file:
    text = file.read()

# Find the NAND2, the named one or else the first
name = re.escape(instance) if instance else r"\S+"
pattern = re.compile(rf"^(\s*)NAND2x\w+?_ASAP7_75t_(R|L|SL)( {name} \()", re.M)
match = pattern.search(text)
if not match:
    sys.exit(f"fault: no NAND2 {instance or ''} in {source}")

# Put an AND2 of the same threshold on the same pins
swapped = f"{match.group(1)}AND2x2_ASAP7_75t_{match.group(2)}{match.group(3)}"
text = text[:match.start()] + swapped + text[match.end():]

with open(target, "w") as file:
    file.write(text)
print(f"fault: {match.group(3).strip(' (')} is now AND2x2_ASAP7_75t_{match.group(2)} in {target}")
