#!/usr/bin/env python3
# Deliberate test bug: one register block of an RTL copy loses its reset

import pathlib
import shutil
import sys

source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
module = sys.argv[3] if len(sys.argv) > 3 else "mcs_select"
condition = sys.argv[4] if len(sys.argv) > 4 else "if (!rst_n) begin"
occurrence = int(sys.argv[5]) if len(sys.argv) > 5 else 1

# Copy the RTL, then make the chosen reset branch of the module unreachable
if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target)
path = target / f"{module}.sv"
text = path.read_text()
starts = [index for index in range(len(text)) if text.startswith(condition, index)]
if len(starts) < occurrence:
    sys.exit(f"fault: no reset branch number {occurrence} ('{condition}') in {path}")
start = starts[occurrence - 1]
line = text[:start].count("\n") + 1
text = text[:start] + "if (1'b0) begin" + text[start + len(condition):]
path.write_text(text)
print(f"fault: reset branch at {module}.sv line {line} never taken, in {target}")
