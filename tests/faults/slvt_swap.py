#!/usr/bin/env python3
# Deliberate test bug: every RVT logic cell of a DEF turned into its SLVT twin

import re
import sys

source, target = sys.argv[1], sys.argv[2]

with open(source) as file:
    text = file.read()

# Rename the masters of the placed logic cells, leaving fill, decap and taps
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
pattern = re.compile(r"^(\s*- \S+ )(?!FILLER|DECAP|TAPCELL)(\w+_ASAP7_75t_)R ", re.M)
components, swapped = pattern.subn(r"\g<1>\g<2>SL ", text[start:end])
if swapped == 0:
    sys.exit(f"fault: no RVT cell in {source}")

with open(target, "w") as file:
    file.write(text[:start] + components + text[end:])
print(f"fault: {swapped} RVT cells are now SLVT in {target}")
