#!/usr/bin/env python3
# Pins of an abstract against a reference

"""Fail unless an abstract has the reference's size and the same pins, each with
the same direction, use and shapes. The reference is a LEF or a pin table that
--write-table made from one, which keeps a SHA-256 digest of each pin's lines.
--pins limits both sides to names that match."""

import argparse
import fnmatch
import hashlib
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
        pins[pin] = digest(lines)
    return name, " ".join(size.group(1).split()), pins


def digest(lines):
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


def read_table(path):
    name = size = None
    pins = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "MACRO" and len(fields) == 3:
            name, size = fields[1], fields[2]
        elif fields[0] == "PIN" and len(fields) == 3:
            pins[fields[1]] = fields[2]
        else:
            sys.exit(f"lef pins: {path}:{number}: line not understood")
    if name is None:
        sys.exit(f"lef pins: {path} has no MACRO line")
    return name, size, pins


def read_any(path):
    return read_lef(path) if path.endswith(".lef") else read_table(path)


def select(pins, patterns):
    if not patterns:
        return pins
    return {pin: lines for pin, lines in pins.items() if any(fnmatch.fnmatchcase(pin, p) for p in patterns)}


def write_table(lef, out, patterns):
    name, size, pins = read_lef(lef)
    pins = select(pins, patterns)
    with open(out, "w") as table:
        table.write(f"# Pins of {name}, generated from its abstract by flow/handoff/compare_lef_pins.py --write-table\n")
        table.write(f"MACRO\t{name}\t{size}\n")
        for pin in sorted(pins):
            table.write(f"PIN\t{pin}\t{pins[pin]}\n")
    print(f"lef pins: {len(pins)} pins of {name} written to {out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("abstract")
    parser.add_argument("--pins", nargs="*", default=[])
    parser.add_argument("--write-table", action="store_true")
    args = parser.parse_args()
    if args.write_table:
        write_table(args.reference, args.abstract, args.pins)
        return
    name_before, size_before, pins_before = read_any(args.reference)
    name_after, size_after, pins_after = read_lef(args.abstract)
    pins_before = select(pins_before, args.pins)
    pins_after = select(pins_after, args.pins)
    print(f"lef pins: {args.reference}: {name_before}, {len(pins_before)} pins")
    print(f"lef pins: {args.abstract}: {name_after}, {len(pins_after)} pins")
    errors = []
    if name_before != name_after:
        errors.append(f"macro {name_before} against {name_after}")
    if size_before != size_after:
        errors.append(f"size {size_before} against {size_after}")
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
