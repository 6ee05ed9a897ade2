#!/usr/bin/env python3
"""Compare two timing views of one block."""

import argparse
import re
import sys

TABLE_GROUPS = {
    "cell_rise", "cell_fall", "rise_transition", "fall_transition",
    "rise_constraint", "fall_constraint",
}
TIME_ATTRIBUTES = {"max_transition", "min_pulse_width_high", "min_pulse_width_low", "min_period"}
ARC_KEYS = ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when")
SKIPPED_GROUPS = {"lu_table_template", "type"}
SKIPPED_ATTRIBUTES = {"comment", "date", "revision"}

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|//[^\n]*|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token.startswith("//") or token == "\\\n":
            continue
        yield token


def parse(path):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    root = Group("file", path)
    stack = [root]
    position = 0
    while position < len(stream):
        token = stream[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = stream[position + 1] if position + 1 < len(stream) else ""
        if following == ":":
            value = []
            position += 2
            while stream[position] != ";":
                value.append(stream[position].strip('"'))
                position += 1
            stack[-1].attributes[token] = " ".join(value)
            position += 1
        elif following == "(":
            arguments = []
            position += 2
            while stream[position] != ")":
                if stream[position] != ",":
                    arguments.append(stream[position].strip('"'))
                position += 1
            position += 1
            if position < len(stream) and stream[position] == "{":
                group = Group(token, ",".join(arguments))
                stack[-1].children.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(token, []).append(arguments)
                if position < len(stream) and stream[position] == ";":
                    position += 1
        else:
            raise SystemExit(f"compare: {path}: cannot read near token {position} ({token!r})")
    if len(stack) != 1:
        raise SystemExit(f"compare: {path}: unbalanced braces")
    return root


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def flatten(root):
    """Map each figure of the view to its numbers, keyed by its place in the view."""
    library = next(group for group in root.children if group.kind == "library")
    templates = {}
    for group in library.children:
        if group.kind == "lu_table_template":
            templates[group.name] = {
                key: numbers(value[0][0]) for key, value in group.attributes.items()
                if key.startswith("index_")
            }
    figures = {}

    def walk(group, path):
        seen = {}
        for child in group.children:
            if child.kind in SKIPPED_GROUPS:
                continue
            if child.kind == "timing":
                label = ",".join(f"{key}={child.attributes[key]}" for key in ARC_KEYS if key in child.attributes)
            elif child.kind in TABLE_GROUPS:
                label = ""
            else:
                label = child.name
            step = f"{child.kind}({label})"
            seen[step] = seen.get(step, 0) + 1
            if seen[step] > 1:
                step += f"#{seen[step]}"
            child_path = f"{path}/{step}"
            if child.kind in TABLE_GROUPS:
                indices = dict(templates.get(child.name, {}))
                for key, value in child.attributes.items():
                    if key.startswith("index_"):
                        indices[key] = numbers(value[0][0])
                axes = [indices[key] for key in sorted(indices)]
                rows = child.attributes.get("values", [[]])[0]
                figures[child_path] = ("table", (axes, [x for row in rows for x in numbers(row)]))
                continue
            for key, value in child.attributes.items():
                if key in SKIPPED_ATTRIBUTES or key in ARC_KEYS:
                    continue
                kind = "time" if key in TIME_ATTRIBUTES else "other"
                if isinstance(value, list):
                    values = [x for arguments in value for argument in arguments for x in number_or_text(argument)]
                else:
                    values = number_or_text(value)
                figures[f"{child_path}/{key}"] = (kind, values)
            walk(child, child_path)

    walk(library, "library")
    return figures


def number_or_text(text):
    try:
        return [float(text)]
    except ValueError:
        return [text]


def interpolate(axis, value):
    """Lower index and weight of a value on an axis, extrapolating past either end."""
    if len(axis) == 1:
        return 0, 0.0
    low = 0
    while low < len(axis) - 2 and value > axis[low + 1]:
        low += 1
    return low, (value - axis[low]) / (axis[low + 1] - axis[low])


def look_up(table, point):
    """Value of a one- or two-dimensional table at a point, as a timer reads it."""
    axes, values = table
    if len(axes) == 1:
        low, weight = interpolate(axes[0], point[0])
        high = min(low + 1, len(values) - 1)
        return values[low] + weight * (values[high] - values[low])
    columns = len(axes[1])
    row, row_weight = interpolate(axes[0], point[0])
    column, column_weight = interpolate(axes[1], point[1])
    row_next = min(row + 1, len(axes[0]) - 1)
    column_next = min(column + 1, columns - 1)

    def at(r, c):
        return values[r * columns + c]

    near = at(row, column) + column_weight * (at(row, column_next) - at(row, column))
    far = at(row_next, column) + column_weight * (at(row_next, column_next) - at(row_next, column))
    return near + row_weight * (far - near)


def table_pairs(first, second):
    """Pairs of values of two tables at the same points: the points of both, where their axes differ."""
    axes, values = first
    other_axes, other_values = second
    if len(axes) != len(other_axes):
        return None
    if axes == other_axes and len(values) == len(other_values):
        return list(zip(values, other_values))
    pairs = []
    for table, other in ((first, second), (second, first)):
        grid = [[x] for x in table[0][0]] if len(table[0]) == 1 else \
            [[x, y] for x in table[0][0] for y in table[0][1]]
        for point, value in zip(grid, table[1]):
            pair = (value, look_up(other, point))
            pairs.append(pair if table is first else pair[::-1])
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--relative", type=float, default=0.01, help="allowed share of a figure")
    parser.add_argument("--time", type=float, default=0.5, help="allowed time difference in the view's unit")
    options = parser.parse_args()

    print(f"compare: {options.reference} against {options.candidate}")
    reference = flatten(parse(options.reference))
    candidate = flatten(parse(options.candidate))
    faults = []
    for key in sorted(set(reference) - set(candidate)):
        faults.append(f"only in the first view: {key}")
    for key in sorted(set(candidate) - set(reference)):
        faults.append(f"only in the second view: {key}")

    compared = 0
    worst = (0.0, "", 0.0, 0.0)
    for key in sorted(set(reference) & set(candidate)):
        kind, first = reference[key]
        _, second = candidate[key]
        if kind == "table":
            pairs = table_pairs(first, second)
            kind = "time"
        elif len(first) == len(second):
            pairs = list(zip(first, second))
        else:
            pairs = None
        if pairs is None:
            faults.append(f"{key}: tables or lists of different shape")
            continue
        for a, b in pairs:
            if isinstance(a, str) or isinstance(b, str):
                if a != b:
                    faults.append(f"{key}: {a} against {b}")
                continue
            compared += 1
            difference = abs(a - b)
            allowed = max(options.relative * max(abs(a), abs(b)), options.time if kind == "time" else 0.0)
            if difference > worst[0]:
                worst = (difference, key, a, b)
            if difference > allowed + 1e-9:
                faults.append(f"{key}: {a:g} against {b:g}")

    print(f"compare: {len(reference)} figures, {compared} values, largest difference "
          f"{worst[0]:g} ({worst[2]:g} against {worst[3]:g}) at {worst[1] or '-'}")
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"compare: FAIL, {len(faults)} figures differ by more than {options.relative:.0%} "
              f"and {options.time:g} time units")
        return 1
    print(f"compare: PASS, every figure within {options.relative:.0%} or {options.time:g} time units")
    return 0


if __name__ == "__main__":
    sys.exit(main())
