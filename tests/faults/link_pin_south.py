# Deliberate test bug: one link pin moved to the south edge of the tile

import re
import sys

source, target = sys.argv[1], sys.argv[2]
pin = sys.argv[3] if len(sys.argv) > 3 else "req_data[35]"

with open(source) as file:
    text = file.read()

# Move the pin's origin down so that its shape sits on the die's south edge
pattern = re.compile(rf"(- {re.escape(pin)} \+ NET .*?\+ LAYER \S+ \( -?\d+ (-?\d+) \).*?\+ (?:FIXED|PLACED) \( -?\d+ )(-?\d+)", re.S)
match = pattern.search(text)
if not match:
    sys.exit(f"fault: no pin {pin} in {source}")
text = text[:match.start(3)] + str(-int(match.group(2))) + text[match.end(3):]

with open(target, "w") as file:
    file.write(text)
print(f"fault: {pin} moved to the south edge in {target}")
