# Deliberate test bug: one input of a spare cell taken off its tie net

import re
import sys

source, target = sys.argv[1], sys.argv[2]
pin = sys.argv[3] if len(sys.argv) > 3 else "B"

with open(source) as file:
    text = file.read()

# Drop the first NAND2 spare's pin from its tie net, which leaves the input open
match = re.search(rf"\( (spare_\w+_NAND2x1) {pin} \)", text)
if not match:
    sys.exit(f"fault: no NAND2 spare with a pin {pin} in {source}")
text = text[:match.start()] + text[match.end():]

with open(target, "w") as file:
    file.write(text)
print(f"fault: {match.group(1)}/{pin} taken off its tie net in {target}")
