# Deliberate test bug: two pins of a DEF swap places

import re
import sys

source, target = sys.argv[1], sys.argv[2]
first = sys.argv[3] if len(sys.argv) > 3 else "req_data[3]"
second = sys.argv[4] if len(sys.argv) > 4 else "req_data[4]"

with open(source) as file:
    text = file.read()


# Find the location of a pin's placement in the PINS section
def placement(pin):
    pattern = re.compile(rf"^\s*- {re.escape(pin)} \+ NET .*?\+ (?:FIXED|PLACED) (\( -?\d+ -?\d+ \))", re.S | re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"fault: no pin {pin} in {source}")
    return match.span(1)


# Swap the two locations, the later one first so that the earlier span stays valid
spans = sorted([placement(first), placement(second)])
early, late = text[spans[0][0]:spans[0][1]], text[spans[1][0]:spans[1][1]]
text = text[:spans[1][0]] + early + text[spans[1][1]:]
text = text[:spans[0][0]] + late + text[spans[0][1]:]

with open(target, "w") as file:
    file.write(text)
print(f"fault: {first} and {second} swapped places in {target}")
