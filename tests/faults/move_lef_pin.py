#!/usr/bin/env python3
# Deliberate test bug: one pin of an abstract moved

"""Copy a LEF and move the first rectangle of one pin by 0.1 um."""

import re
import sys

source, target, pin = sys.argv[1:4]
text = open(source).read()
start = text.index(f"PIN {pin}\n")
match = re.compile(r"RECT\s+([-\d.]+) ").search(text, start)
moved = f"RECT {float(match.group(1)) + 0.1:.3f} "
text = text[:match.start()] + moved + text[match.end():]
open(target, "w").write(text)
print(f"moved the first shape of {pin} in {target}")
