#!/usr/bin/env python3
# Pins of two abstracts compared

"""Fail unless two LEF abstracts of one macro have the same size and the same pins,
each with the same direction, use and shapes."""

import argparse
import re
import sys


def read_lef(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)(.*?)^END \1", text, flags=re.S | re.M)
    if len(macros) != 1:
        sys.exit(f"lef pins: {path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE (.*?);", body, flags=re.M)
    if size is None:
        sys.exit(f"lef pins: {path} has no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, flags=re.S | re.M):
        lines = [" ".join(line.split()) for line in pin_body.strip().splitlines() if line.strip()]
        pins[pin] = lines
    return name, size.group(1).split(), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    name_before, size_before, pins_before = read_lef(args.before)
    name_after, size_after, pins_after = read_lef(args.after)
    print(f"lef pins: {args.before}: {name_before}, {len(pins_before)} pins")
    print(f"lef pins: {args.after}: {name_after}, {len(pins_after)} pins")
    errors = []
    if name_before != name_after:
        errors.append(f"macro {name_before} against {name_after}")
    if size_before != size_after:
        errors.append(f"size {' '.join(size_before)} against {' '.join(size_after)}")
    for pin in sorted(set(pins_before) | set(pins_after)):
        if pin not in pins_after:
            errors.append(f"pin {pin} is missing")
        elif pin not in pins_before:
            errors.append(f"pin {pin} is new")
        elif pins_before[pin] != pins_after[pin]:
            errors.append(f"pin {pin} differs")
    for error in errors[:20]:
        print(f"lef pins: {error}")
    if errors or not pins_before:
        print(f"lef pins: FAIL, {len(errors)} differences")
        sys.exit(1)
    print(f"lef pins: PASS, size and all {len(pins_before)} pins equal")


if __name__ == "__main__":
    main()
