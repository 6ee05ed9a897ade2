#!/usr/bin/env python3
"""Open pins of a block abstract."""

import bisect
import sys


def read_abstract(path):
    """Signal pin shapes and obstructions of a LEF abstract, by layer."""
    pins = []
    obstructions = {}
    section = None
    name = None
    use = "SIGNAL"
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PIN":
                section, name, use = "pin", words[1], "SIGNAL"
            elif words[0] == "OBS":
                section = "obstruction"
            elif words[0] == "USE" and section == "pin":
                use = words[1]
            elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == name:
                section = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if section == "pin" and use not in ("POWER", "GROUND"):
                    pins.append((name, layer, box))
                elif section == "obstruction":
                    obstructions.setdefault(layer, []).append(box)
    return pins, obstructions


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_abstract.py BLOCK.lef")
    path = sys.argv[1]
    pins, obstructions = read_abstract(path)
    if not pins:
        print(f"abstract: FAIL, {path} has no signal pins")
        return 1

    # Find obstructions that overlap a pin on its layer
    covered = []
    for layer, boxes in obstructions.items():
        boxes.sort()
        starts = [box[0] for box in boxes]
        widest = max(box[2] - box[0] for box in boxes)
        for name, pin_layer, pin in pins:
            if pin_layer != layer:
                continue
            first = bisect.bisect_left(starts, pin[0] - widest)
            last = bisect.bisect_right(starts, pin[2])
            for box in boxes[first:last]:
                if box[0] < pin[2] and box[2] > pin[0] and box[1] < pin[3] and box[3] > pin[1]:
                    covered.append(name)
                    break
    print(f"abstract: {len(pins)} signal pin shapes in {path}")
    if covered:
        print(f"abstract: FAIL, {len(covered)} signal pins lie under an obstruction of their layer, "
              f"first {covered[0]}")
        return 1
    print("abstract: PASS, no signal pin lies under an obstruction of its layer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
