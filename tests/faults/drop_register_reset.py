#!/usr/bin/env python3
# Deliberate test bug: one register block of an RTL copy loses its reset

import pathlib
import shutil
import sys

source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
module = sys.argv[3] if len(sys.argv) > 3 else "mcs_select"
condition = sys.argv[4] if len(sys.argv) > 4 else "if (!rst_n) begin"

# Copy the RTL, then make the first reset branch of the module unreachable
if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target)
path = target / f"{module}.sv"
text = path.read_text()
if condition not in text:
    sys.exit(f"fault: no '{condition}' in {path}")
line = text[:text.index(condition)].count("\n") + 1
text = text.replace(condition, "if (1'b0) begin", 1)
path.write_text(text)
print(f"fault: reset branch at {module}.sv line {line} never taken, in {target}")
