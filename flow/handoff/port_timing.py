#!/usr/bin/env python3
"""Port timing of the top's views."""

import argparse
import bisect
import hashlib
import os
import re
import sys

SLEW = 20.0
SETUP_UNCERTAINTY = 35.0
HOLD_UNCERTAINTY = 10.0
GRADES = (("800 MHz", 1250.0), ("900 MHz", 1111.0))
SHIFT_PERIOD = 10000.0
SHIFT_OUTSIDE = SHIFT_PERIOD / 2
CAPTION = "Port timing in the top's view, in ps"
NOTE = ("Each room is the margin against the outside delay of the specification with 35 ps of setup or "
        "10 ps of hold uncertainty, counted from the clock edge at the block's registers (the end of the "
        "clock tree row that leaves less) and reading a hold figure as the time that data must stay after "
        "the edge at ``sclk``, so a negative room is a miss. ``rst_n`` has room in shift only, because its "
        "arc in the view is the path through the scan bypass of the reset synchronizer.")

# Port groups: label, direction, ports, load in fF, outside delay by column
FUNCTIONAL = 560.0
SELECTS = 690.0
GROUPS = [
    ("link outputs", "output", ("req_ready", "gnt_valid", "gnt_restart", "gnt_data"), 4.0,
     {"800 MHz": FUNCTIONAL, "900 MHz": FUNCTIONAL}),
    ("``xbar_*``", "output", ("xbar_valid", "xbar_half", "xbar_sel"), 8.0,
     {"800 MHz": SELECTS, "900 MHz": SELECTS}),
    ("AHB-Lite outputs", "output", ("HRDATA", "HREADYOUT", "HRESP"), 4.0,
     {"800 MHz": FUNCTIONAL, "900 MHz": FUNCTIONAL}),
    ("``scan_out``", "output", ("scan_out",), 4.0, {"shift": SHIFT_OUTSIDE}),
    ("link inputs", "input", ("req_valid", "req_first", "req_restart", "req_data"), None,
     {"800 MHz": FUNCTIONAL, "900 MHz": FUNCTIONAL}),
    ("AHB-Lite inputs", "input", ("HSEL", "HADDR", "HTRANS", "HWRITE", "HSIZE", "HWDATA", "HREADY"), None,
     {"800 MHz": FUNCTIONAL, "900 MHz": FUNCTIONAL}),
    ("``scan_in``", "input", ("scan_in",), None, {"shift": SHIFT_OUTSIDE}),
    ("``rst_n``", "input", ("rst_n",), None, {"shift": SHIFT_OUTSIDE}),
]
ROOM_COLUMNS = ("800 MHz", "900 MHz", "shift")
CONSTANT = {"0": " (constant 0)", "1": " (constant 1)"}

# rst_n is asserted asynchronously, so its hold is a false path in every mode. In the
# functional modes it reaches only the reset synchronizer, under a max delay of one period
# from the port. The view is written with scan_mode free, so its one setup arc of rst_n is
# the path through the synchronizer's scan bypass to the tile reset registers, which only
# the shift mode times.
NO_HOLD_CHECK = {"``rst_n``"}
SHIFT_ONLY_ARC = {"``rst_n``": "not in the view"}

# The views write the early and the late figures of an arc as two timing groups, and mark
# the early one with an sdf_cond, as this comment in their header says
EARLY_NOTE = "Early times stand in the groups with an sdf_cond."

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|//[^\n]*|\\\r?\n|[{}();:,]|[^\s{}();:,"\\]+|\S', re.S)


def fail(message):
    print(f"port timing: {message}")
    print("port timing: FAIL")
    sys.exit(1)


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse(path):
    """Group tree of a Liberty file, failing on anything outside the format."""
    with open(path) as handle:
        text = handle.read()
    newlines = [match.start() for match in re.finditer(r"\n", text)]
    stream = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token.startswith("//") or re.fullmatch(r"\\\r?\n", token):
            continue
        line = bisect.bisect(newlines, match.start()) + 1
        if token in ('"', "\\"):
            fail(f"{path}:{line}: cannot read {token!r}")
        stream.append((token, line))

    def token_at(position):
        if position >= len(stream):
            fail(f"{path}: ends inside a group or statement")
        return stream[position]

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    root = Group("file", [path], 0)
    stack = [root]
    position = 0
    while position < len(stream):
        token, line = stream[position]
        if token == "}":
            if len(stack) == 1:
                fail(f"{path}:{line}: closing brace with no group open")
            stack.pop()
            position += 1
            continue
        if not re.match(r"[A-Za-z_]\w*$", token):
            fail(f"{path}:{line}: expected a name, found {token!r}")
        following, _ = token_at(position + 1)
        if following == ":":
            value, _ = token_at(position + 2)
            end, end_line = token_at(position + 3)
            if value in "{}();:," or end != ";":
                fail(f"{path}:{end_line}: attribute {token} is not one value ended by a semicolon")
            stack[-1].attributes[token] = unquote(value)
            position += 4
        elif following == "(":
            arguments = []
            position += 2
            while True:
                argument, argument_line = token_at(position)
                if argument == ")":
                    break
                if argument in "{}(;:":
                    fail(f"{path}:{argument_line}: unexpected {argument!r} in the arguments of {token}")
                if argument != ",":
                    arguments.append(unquote(argument))
                position += 1
            after, after_line = token_at(position + 1)
            if after == "{":
                group = Group(token, arguments, line)
                stack[-1].children.append(group)
                stack.append(group)
                position += 2
            elif after == ";":
                stack[-1].attributes.setdefault(token, []).append(arguments)
                position += 2
            else:
                fail(f"{path}:{after_line}: {token}(...) is followed by {after!r}, not a group or a semicolon")
        else:
            fail(f"{path}:{line}: {token} is followed by {following!r}")
    if len(stack) != 1:
        fail(f"{path}: group {stack[-1].kind} from line {stack[-1].line} is never closed")
    libraries = root.find("library")
    if len(libraries) != 1 or root.attributes or len(root.children) != 1:
        fail(f"{path}: expected exactly one library group")
    return libraries[0], text


def numbers(text, where):
    try:
        return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]
    except ValueError:
        fail(f"{where}: not a list of numbers: {text!r}")


def index_attribute(group, key, where):
    value = group.attributes.get(key)
    if value is None:
        return None
    if not isinstance(value, list) or len(value) != 1 or len(value[0]) != 1:
        fail(f"{where}: {key} is not one quoted list")
    axis = numbers(value[0][0], where)
    if not axis or any(b <= a for a, b in zip(axis, axis[1:])):
        fail(f"{where}: {key} is empty or not rising")
    return axis


class Table:
    def __init__(self, group, templates, path):
        where = f"{path}:{group.line}"
        if len(group.arguments) != 1:
            fail(f"{where}: {group.kind} names no template")
        name = group.arguments[0]
        if name == "scalar":
            variables, axes = [], []
        elif name in templates:
            variables, axes = templates[name]
            axes = list(axes)
        else:
            fail(f"{where}: {group.kind} uses the unknown template {name}")
        for number in range(len(variables)):
            own = index_attribute(group, f"index_{number + 1}", where)
            if own is not None:
                axes[number] = own
        values = group.attributes.get("values")
        if not isinstance(values, list) or len(values) != 1:
            fail(f"{where}: {group.kind} has no values")
        rows = [numbers(row, where) for row in values[0]]
        if len(axes) == 0:
            shape_ok = len(rows) == 1 and len(rows[0]) == 1
        elif len(axes) == 1:
            shape_ok = (len(rows) == 1 and len(rows[0]) == len(axes[0])) or \
                (len(rows) == len(axes[0]) and all(len(row) == 1 for row in rows))
            rows = [[row[0] for row in rows]] if len(rows) > 1 else rows
        elif len(axes) == 2:
            shape_ok = len(rows) == len(axes[0]) and all(len(row) == len(axes[1]) for row in rows)
        else:
            shape_ok = False
        if not shape_ok:
            fail(f"{where}: {group.kind} values do not fit template {name}")
        self.where = where
        self.variables = variables
        self.axes = axes
        self.rows = rows
        self.outside = 0

    def look_up(self, point):
        """Value at a point, bilinear inside the table and along the end segments past it."""
        for variable in self.variables:
            if variable not in point:
                fail(f"{self.where}: no value chosen for {variable}")
        if not self.variables:
            return self.rows[0][0]
        places = []
        for variable, axis in zip(self.variables, self.axes):
            value = point[variable]
            if value < axis[0] or value > axis[-1]:
                self.outside += 1
            if len(axis) == 1:
                places.append((0, 0, 0.0))
                continue
            low = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
            places.append((low, low + 1, (value - axis[low]) / (axis[low + 1] - axis[low])))
        if len(places) == 1:
            low, high, weight = places[0]
            row = self.rows[0]
            return row[low] + weight * (row[high] - row[low])
        (row_low, row_high, row_weight), (column_low, column_high, column_weight) = places

        def along(row):
            return row[column_low] + column_weight * (row[column_high] - row[column_low])

        near = along(self.rows[row_low])
        far = along(self.rows[row_high])
        return near + row_weight * (far - near)


class View:
    def __init__(self, path, corner):
        print(f"port timing: reading {path}", flush=True)
        library, text = parse(path)
        self.path = path
        self.name = library.arguments[0] if library.arguments else ""
        if not self.name.endswith(f"_{corner}"):
            fail(f"{path}: library {self.name!r} is not an {corner} view")
        if library.attributes.get("delay_model") != "table_lookup":
            fail(f"{path}: delay model is not table_lookup")
        if library.attributes.get("time_unit") != "1ps" or \
                library.attributes.get("capacitive_load_unit") != [["1", "fF"]]:
            fail(f"{path}: units are not ps and fF")
        if EARLY_NOTE not in text:
            fail(f"{path}: no header note on how early and late figures are told apart")
        try:
            self.voltage = float(library.attributes["nom_voltage"])
            self.temperature = float(library.attributes["nom_temperature"])
        except (KeyError, ValueError):
            fail(f"{path}: no nominal voltage or temperature")

        # Read the templates
        self.templates = {}
        for group in library.find("lu_table_template"):
            where = f"{path}:{group.line}"
            variables = []
            axes = []
            for number in (1, 2, 3):
                variable = group.attributes.get(f"variable_{number}")
                if variable is None:
                    break
                axis = index_attribute(group, f"index_{number}", where)
                if axis is None:
                    fail(f"{where}: template {group.arguments} has no index_{number}")
                variables.append(variable)
                axes.append(axis)
            self.templates[group.arguments[0]] = (variables, axes)

        # Collect the pins of the one cell, bus members included
        cells = library.find("cell")
        if len(cells) != 1:
            fail(f"{path}: {len(cells)} cells, expected one")
        self.cell = cells[0]
        self.outside = []
        self.pins = {}
        members = [(pin, None) for pin in self.cell.find("pin")]
        for bus in self.cell.find("bus"):
            members += [(pin, bus) for pin in bus.find("pin")]
        for pin, bus in members:
            direction = pin.attributes.get("direction") or (bus.attributes.get("direction") if bus else None)
            for name in pin.arguments:
                if name in self.pins:
                    fail(f"{path}:{pin.line}: pin {name} is written twice")
                self.pins[name] = (pin, direction)

        # Check the shape of every table, read or not
        tables = 0
        for pin, _ in members:
            for timing in pin.find("timing"):
                for group in timing.children:
                    Table(group, self.templates, path)
                    tables += 1
        print(f"port timing: {self.name}: {len(self.templates)} templates, {len(self.pins)} pins, "
              f"{tables} tables, {self.voltage:g} V, {self.temperature:g} C")

    def look_up(self, group, point, name):
        table = Table(group, self.templates, self.path)
        value = table.look_up(point)
        if table.outside and name not in self.outside:
            self.outside.append(name)
        return value

    def ports(self, base):
        pattern = re.compile(re.escape(base) + r"(\[\d+\])?$")
        return sorted(name for name in self.pins if pattern.match(name))

    def arcs(self, name, timing_types):
        pin, _ = self.pins[name]
        found = []
        for timing in pin.find("timing"):
            if timing.attributes.get("related_pin") == "sclk" and timing.attributes.get("timing_type") in timing_types:
                found.append(timing)
        return found

    def insertion(self):
        """Early and late delay of the clock tree from the sclk pin to the registers."""
        sclk = self.pins.get("sclk")
        if sclk is None:
            fail(f"{self.path}: no sclk pin")
        result = {}
        for timing in sclk[0].find("timing"):
            kind = timing.attributes.get("timing_type")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                tables = timing.find("cell_rise")
                if len(tables) != 1 or kind in result:
                    fail(f"{self.path}:{timing.line}: {kind} is not one rising table")
                result[kind] = self.look_up(tables[0], {"input_net_transition": SLEW}, "sclk")
        if len(result) != 2:
            fail(f"{self.path}: sclk has no early and late clock tree path")
        return result["min_clock_tree_path"], result["max_clock_tree_path"]


def clock_to_output(view, names, load):
    """Earliest early and latest late clock to output of a group, with the pins that give them."""
    point = {"input_net_transition": SLEW, "total_output_net_capacitance": load}
    early = []
    late = []
    missing = []
    for name in names:
        arcs = view.arcs(name, ("rising_edge",))
        if not arcs:
            missing.append(name)
            continue
        marked = [arc for arc in arcs if "sdf_cond" in arc.attributes]
        plain = [arc for arc in arcs if "sdf_cond" not in arc.attributes]
        if len(marked) != 1 or len(plain) != 1:
            fail(f"{view.path}: {name} has {len(arcs)} arcs from sclk, not one early and one late")
        values = {}
        for label, arc in (("early", marked[0]), ("late", plain[0])):
            tables = [table for kind in ("cell_rise", "cell_fall") for table in arc.find(kind)]
            if len(tables) != 2:
                fail(f"{view.path}:{arc.line}: {name} has no rising and falling delay")
            values[label] = [view.look_up(table, point, name) for table in tables]
        for rising_or_falling in (0, 1):
            if values["early"][rising_or_falling] > values["late"][rising_or_falling] + 1e-6:
                fail(f"{view.path}: {name} is earlier in its late group than in its early one")
        early.append((min(values["early"]), name))
        late.append((max(values["late"]), name))
    return early, late, missing


def constraints(view, names, timing_type):
    point = {"related_pin_transition": SLEW, "constrained_pin_transition": SLEW}
    worst = []
    missing = []
    for name in names:
        arcs = view.arcs(name, (timing_type,))
        if not arcs:
            missing.append(name)
            continue
        values = []
        for arc in arcs:
            tables = [table for kind in ("rise_constraint", "fall_constraint") for table in arc.find(kind)]
            if not tables:
                fail(f"{view.path}:{arc.line}: {name} {timing_type} has no constraint table")
            values += [view.look_up(table, point, name) for table in tables]
        worst.append((max(values), name))
    return worst, missing


def plain(label):
    return label.replace("``", "")


def short_list(names, count=6):
    shown = ", ".join(names[:count])
    return shown + (f" and {len(names) - count} more" if len(names) > count else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def period_of(column):
    return SHIFT_PERIOD if column == "shift" else dict(GRADES)[column]


def output_row(views, insertion, label, names, load, outside):
    """Clock to output at both corners, and the room left at the receiver."""
    figures = {corner: clock_to_output(view, names, load) for corner, view in views.items()}
    missing = sorted(set(figures["SS"][2]) | set(figures["FF"][2]))
    if not figures["SS"][0] or not figures["FF"][0]:
        return None, missing
    cells = {corner: f"{min(early)[0]:.1f} to {max(late)[0]:.1f}" for corner, (early, late, _) in figures.items()}
    latest = max(figures["SS"][1])
    earliest = min(figures["FF"][0])
    print(f"port timing: {plain(label)}: {len(names) - len(missing)} of {len(names)} pins timed, SS {cells['SS']} "
          f"(latest {latest[1]}), FF {cells['FF']} (earliest {earliest[1]})")

    # Count the output from the early clock at the registers for setup and the late one for hold
    rooms = {column: period_of(column) + insertion["SS"][0] - delay - SETUP_UNCERTAINTY - latest[0]
             for column, delay in outside.items()}
    hold = earliest[0] - insertion["FF"][1] - HOLD_UNCERTAINTY
    return {"SS": cells["SS"], "FF": cells["FF"], "figure": "clock to output", "rooms": rooms, "hold": hold}, missing


def input_row(views, insertion, label, names, outside):
    """Worst setup and hold at both corners, and the room left outside."""
    setup = {corner: constraints(view, names, "setup_rising") for corner, view in views.items()}
    hold = {corner: constraints(view, names, "hold_rising") for corner, view in views.items()}
    checks_hold = label not in NO_HOLD_CHECK
    missing = set(setup["SS"][1]) | set(setup["FF"][1])
    if checks_hold:
        missing |= set(hold["SS"][1]) | set(hold["FF"][1])
    missing = sorted(missing)
    if not setup["SS"][0] or not setup["FF"][0]:
        return None, missing
    if checks_hold and (not hold["SS"][0] or not hold["FF"][0]):
        return None, missing
    if not checks_hold and (hold["SS"][0] or hold["FF"][0]):
        fail(f"{plain(label)}: hold arcs in the view, where the constraints check none")
    cells = {}
    for corner in ("SS", "FF"):
        cells[corner] = f"{max(setup[corner][0])[0]:.1f}"
        if checks_hold:
            cells[corner] += f", {max(hold[corner][0])[0]:.1f}"
    worst_setup = max(setup["SS"][0])
    text = f"port timing: {plain(label)}: {len(names) - len(missing)} of {len(names)} pins timed, " \
        f"setup at SS {worst_setup[0]:.1f} ({worst_setup[1]})"

    # Count the input from the late clock at the registers for setup and the early one for hold
    rooms = {column: period_of(column) - insertion["SS"][1] - delay - SETUP_UNCERTAINTY - worst_setup[0]
             for column, delay in outside.items()}
    hold_room = None
    if checks_hold:
        worst_hold = max(hold["FF"][0])
        hold_room = insertion["FF"][0] - HOLD_UNCERTAINTY - worst_hold[0]
        text += f", hold at FF {worst_hold[0]:.1f} ({worst_hold[1]})"
    print(text)
    return {"SS": cells["SS"], "FF": cells["FF"], "rooms": rooms, "hold": hold_room, "setup": worst_setup[0],
            "figure": "worst setup, worst hold" if checks_hold else "worst setup"}, missing


def main():
    parser = argparse.ArgumentParser(description="Writes the port timing table of the top's timing views.")
    parser.add_argument("--lib-ss", required=True, help="the top's view at SS")
    parser.add_argument("--lib-ff", required=True, help="the top's view at FF")
    parser.add_argument("--out", required=True, help="reStructuredText table to write")
    options = parser.parse_args()

    for path in (options.lib_ss, options.lib_ff):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    views = {"SS": View(options.lib_ss, "SS"), "FF": View(options.lib_ff, "FF")}

    # Read the clock tree of each view
    insertion = {}
    for corner, view in views.items():
        insertion[corner] = view.insertion()
        print(f"port timing: {corner} clock tree from sclk to the registers "
              f"{insertion[corner][0]:.1f} early to {insertion[corner][1]:.1f} late")

    # Read each port group at both corners
    faults = []
    rows = []
    for label, direction, bases, load, outside in GROUPS:
        names = []
        for base in bases:
            found = views["SS"].ports(base)
            if not found:
                fail(f"{views['SS'].path}: no port {base} for the {plain(label)} row")
            if found != views["FF"].ports(base):
                fail(f"{base} has other pins at FF than at SS")
            names += found
        wrong = [name for name in names if views["SS"].pins[name][1] != direction
                 or views["FF"].pins[name][1] != direction]
        if wrong:
            fail(f"{plain(label)}: {short_list(wrong)} not of direction {direction}")
        if direction == "output":
            row, missing = output_row(views, insertion, label, names, load, outside)
        else:
            row, missing = input_row(views, insertion, label, names, outside)
        if row is None:
            faults.append(f"{plain(label)}: no arc from sclk on any of {len(names)} pins")
            rows.append({"label": label, "SS": "no arc", "FF": "no arc", "figure": "", "rooms": {}, "hold": "no arc"})
            continue
        if missing:
            described = [name + CONSTANT.get(views["SS"].pins[name][0].attributes.get("same_signal"), "")
                         for name in missing]
            print(f"port timing: {plain(label)}: no arc from sclk on {short_list(described)}")
        if label in SHIFT_ONLY_ARC:
            functional = [period - insertion["SS"][1] - FUNCTIONAL - SETUP_UNCERTAINTY - row["setup"]
                          for _, period in GRADES]
            print(f"port timing: {plain(label)}: its arc is the scan bypass, which would leave "
                  f"{functional[0]:+.1f} at 800 MHz and {functional[1]:+.1f} at 900 MHz, so it is timed in shift only")
        row["label"] = label
        rows.append(row)
        for column, value in row["rooms"].items():
            if value < 0:
                faults.append(f"{plain(label)}: {value:+.1f} ps of room at {column}")
        if row["hold"] is None:
            row["hold"] = "no hold check"
        elif row["hold"] < 0:
            faults.append(f"{plain(label)}: {row['hold']:+.1f} ps of hold room at FF")

    # Note tables read past their ends
    for view in views.values():
        if view.outside:
            print(f"port timing: {view.name}: read past the end of the tables of {short_list(view.outside)}")

    # Write the table
    slow = views["SS"]
    fast = views["FF"]
    sources = " and ".join(f"{os.path.basename(view.path)} (SHA-256 {sha256(view.path)[:12]})" for view in (slow, fast))
    lines = [
        f".. Generated by flow/handoff/port_timing.py from {sources}; do not edit.",
        "",
        f".. list-table:: {CAPTION}",
        "   :header-rows: 1",
        "   :widths: 20 14 14 16 9 9 9 9",
        "",
        "   * - ports",
        f"     - SS, {slow.voltage:.2f} V, {slow.temperature:g} C",
        f"     - FF, {fast.voltage:.2f} V, {fast.temperature:g} C",
        "     - figure",
        "     - room at 800 MHz",
        "     - room at 900 MHz",
        "     - room in shift",
        "     - hold room at FF",
        "   * - ``sclk`` to the registers",
        f"     - {insertion['SS'][0]:.1f} to {insertion['SS'][1]:.1f}",
        f"     - {insertion['FF'][0]:.1f} to {insertion['FF'][1]:.1f}",
        "     - clock tree, early to late",
    ]
    lines += ["     -"] * (len(ROOM_COLUMNS) + 1)
    for row in rows:
        lines += [f"   * - {row['label']}", f"     - {row['SS']}", f"     - {row['FF']}", f"     - {row['figure']}"]
        for column in ROOM_COLUMNS:
            if column in row["rooms"]:
                lines.append(f"     - {row['rooms'][column]:+.1f}")
            elif column != "shift" and row["label"] in SHIFT_ONLY_ARC:
                lines.append(f"     - {SHIFT_ONLY_ARC[row['label']]}")
            else:
                lines.append("     -")
        hold = row["hold"]
        lines.append(f"     - {hold}" if isinstance(hold, str) else f"     - {hold:+.1f}")
    lines += ["", NOTE, ""]
    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"port timing: wrote {options.out}")

    for fault in faults:
        print(f"port timing: {fault}")
    if faults:
        print(f"port timing: FAIL, {len(faults)} faults")
        return 1
    print("port timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
