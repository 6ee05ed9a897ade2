#!/usr/bin/env python3
# Fan-in cones of the changed registers and outputs

"""Take the fan-in cones of the registers and outputs that an ECO changes out of a
new synthesized netlist, and write them as a Tcl patch that the ECO stage applies
to the routed database. Register names are kept, so a cone's leaves are found in
the database by the name of the register, port or tile pin that drives them."""

import argparse
import fnmatch
import re
import sys

FLOP_CELL = re.compile(r"^(DFF|SDF)")
GATE_CELL = re.compile(r"^ICG")
SCAN_FLOP = "SDFHx1_ASAP7_75t_R"


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    pattern = re.compile(r"\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|\[\d+:\d+\]|\d+|[(){}.,;:=\[\]]")
    for match in pattern.finditer(text):
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:].strip()
        yield token


def parse_netlist(path, top):
    """Return ports {name: (direction, width)}, cells {name: (master, {pin: [nets]})}."""
    stream = list(tokens(open(path).read()))
    position = 0
    while position < len(stream) and not (stream[position] == "module" and stream[position + 1] == top):
        position += 1
    if position >= len(stream):
        sys.exit(f"carry: module {top} not found in {path}")
    while stream[position] != ";":
        position += 1
    position += 1
    ports = {}
    cells = {}
    while stream[position] != "endmodule":
        word = stream[position]
        if word in ("input", "output", "wire", "inout"):
            width = 1
            position += 1
            if stream[position].startswith("["):
                high, low = map(int, stream[position][1:-1].split(":"))
                width = high - low + 1
                position += 1
            while stream[position] != ";":
                if stream[position] != "," and word != "wire":
                    ports[stream[position]] = (word, width)
                position += 1
            position += 1
            continue
        if word == "assign":
            sys.exit(f"carry: {path} has an assign statement, which this script does not follow")
        master = word
        name = stream[position + 1]
        position += 2
        assert stream[position] == "(", (master, name, stream[position])
        position += 1
        pins = {}
        while stream[position] != ")":
            if stream[position] == ",":
                position += 1
                continue
            assert stream[position] == ".", (name, stream[position])
            pin = stream[position + 1]
            assert stream[position + 2] == "("
            position += 3
            nets = []
            if stream[position] == "{":
                position += 1
                while stream[position] != "}":
                    if stream[position] != ",":
                        nets.append(stream[position])
                    position += 1
                position += 1
            elif stream[position] != ")":
                nets.append(stream[position])
                position += 1
            assert stream[position] == ")", (name, pin, stream[position])
            position += 1
            pins[pin] = nets
        position += 1
        assert stream[position] == ";", (name, stream[position])
        position += 1
        cells[name] = (master, pins)
    return ports, cells


def bit_pins(pins):
    """Expand bus pins, listed MSB first, into one entry a bit."""
    result = {}
    for pin, nets in pins.items():
        if len(nets) == 1:
            result[pin] = nets[0]
        else:
            for index, net in enumerate(nets):
                result[f"{pin}[{len(nets) - 1 - index}]"] = net
    return result


def base_name(name):
    return name.split("$")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--tile", required=True, help="netlist of the tile, for its pin directions")
    parser.add_argument("--top", default="mcs_top")
    parser.add_argument("--registers", nargs="+", required=True, help="changed registers, * allowed")
    parser.add_argument("--outputs", nargs="+", required=True, help="changed output ports, * allowed")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"carry: reading {args.new}")
    new_ports, new_cells = parse_netlist(args.new, args.top)
    print(f"carry: reading {args.old}")
    old_ports, old_cells = parse_netlist(args.old, args.top)
    tile_ports, _ = parse_netlist(args.tile, "mcs_tile")
    tile_outputs = {port for port, (direction, _) in tile_ports.items() if direction == "output"}
    old_flops = {base_name(name) for name, (master, _) in old_cells.items() if FLOP_CELL.match(master)}

    # Index the new netlist's drivers
    pin_nets = {name: bit_pins(pins) for name, (master, pins) in new_cells.items()}
    driver = {}
    for name, pins in pin_nets.items():
        master = new_cells[name][0]
        for pin, net in pins.items():
            if pin in ("QN", "Q", "Y", "GCLK", "H", "L", "CON", "SN") or (master == "mcs_tile" and re.sub(r"\[\d+\]$", "", pin) in tile_outputs):
                driver[net] = (name, pin)

    # Find the registers and gates that the database lacks, and the changed ones
    new_registers = []
    changed_registers = []
    new_gates = []
    for name, (master, _) in new_cells.items():
        if GATE_CELL.match(master):
            if not any(base_name(name) == base_name(old) for old in old_cells):
                new_gates.append(name)
        elif FLOP_CELL.match(master):
            if base_name(name) not in old_flops:
                new_registers.append(name)
            elif any(fnmatch.fnmatchcase(base_name(name), pattern) for pattern in args.registers):
                changed_registers.append(name)
    outputs = [port for port, (direction, width) in new_ports.items() if direction == "output"]
    changed_outputs = []
    for port in outputs:
        width = new_ports[port][1]
        bits = [port] if width == 1 else [f"{port}[{bit}]" for bit in range(width)]
        for bit in bits:
            if any(fnmatch.fnmatchcase(bit, pattern) for pattern in args.outputs):
                changed_outputs.append(bit)
    print(f"carry: {len(new_registers)} new registers, {len(new_gates)} new clock gates, "
          f"{len(changed_registers)} changed registers, {len(changed_outputs)} changed outputs")
    if not changed_registers or not changed_outputs or not new_registers:
        sys.exit("carry: a pattern matched nothing")

    # Walk each cone back to registers, ports, tile pins and clock gates
    carried = set(new_registers) | set(new_gates)
    roots = []
    for name in new_registers:
        roots.append(pin_nets[name]["D"])
    for name in new_gates:
        roots.append(pin_nets[name]["ENA"])
    for name in changed_registers:
        roots.append(pin_nets[name]["D"])
    # Output ports are driven by the nets of their own names
    for bit in changed_outputs:
        roots.append(bit)
    pending = list(roots)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in driver:
            continue
        name, pin = driver[net]
        master = new_cells[name][0]
        if FLOP_CELL.match(master) or GATE_CELL.match(master) or master == "mcs_tile":
            continue
        if name in carried:
            continue
        carried.add(name)
        for other_pin, other_net in pin_nets[name].items():
            if other_net != net and (other_pin, other_net) != (pin, net):
                pending.append(other_net)

    # Name each net of the patch: made by a carried cell, or a leaf in the database
    local = {}
    leaves = {}
    for name in sorted(carried):
        for pin, net in pin_nets[name].items():
            if net in local or net in leaves:
                continue
            source = driver.get(net)
            if source and source[0] in carried:
                local[net] = args.prefix + "net_" + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")
            elif source is None:
                if net in new_ports or re.sub(r"\[\d+\]$", "", net) in new_ports:
                    leaves[net] = ("port", net)
                else:
                    sys.exit(f"carry: net {net} of {name}/{pin} has no driver")
            else:
                source_name, source_pin = source
                source_master = new_cells[source_name][0]
                if FLOP_CELL.match(source_master):
                    if base_name(source_name) not in old_flops:
                        sys.exit(f"carry: register {source_name} is neither new nor in the database")
                    leaves[net] = ("register", base_name(source_name), source_pin)
                elif source_master == "mcs_tile":
                    leaves[net] = ("pin", source_name, source_pin)
                elif GATE_CELL.match(source_master):
                    sys.exit(f"carry: {name}/{pin} reads the clock of gate {source_name}, which is not carried")
                else:
                    sys.exit(f"carry: {net} from {source_name} was not carried")

    # Write the patch
    with open(args.out, "w") as out:
        out.write("# Generated by flow/eco1/carry_cones.py from\n")
        out.write(f"# {args.new} and {args.old}; do not edit\n\n")
        combinational = [name for name in sorted(carried) if name not in new_registers and name not in new_gates]
        out.write(f"# {len(combinational)} cone cells, {len(new_registers)} registers, {len(new_gates)} clock gates\n")
        out.write("set eco_cells {\n")
        for name in sorted(carried):
            master, _ = new_cells[name]
            kind = "logic"
            instance = args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")
            if name in new_registers:
                kind = "register"
                master = SCAN_FLOP
                instance = name
            elif name in new_gates:
                kind = "gate"
                instance = name
            connections = []
            for pin, net in sorted(pin_nets[name].items()):
                if kind in ("register", "gate") and pin == "CLK" and net not in local:
                    connections.append(f"{pin} clock")
                elif net == "scan_en":
                    connections.append(f"{pin} scan_enable")
                elif net in local:
                    connections.append(f"{pin} {{net {local[net]}}}")
                else:
                    connections.append(f"{pin} {{{tcl_list(leaves[net])}}}")
            out.write(f"  {{{kind} {{{instance}}} {master} {{{' '.join(connections)}}}}}\n")
        out.write("}\n\n")

        out.write("set eco_endpoints {\n")
        for name in changed_registers:
            out.write(f"  {{register {{{base_name(name)}}} D {local[pin_nets[name]['D']]}}}\n")
        for bit in changed_outputs:
            driver_name, _ = driver[bit]
            if driver_name not in carried:
                sys.exit(f"carry: output {bit} is driven by {driver_name}, which is not carried")
            out.write(f"  {{port {{{bit}}} {{}} {local[bit]}}}\n")
        out.write("}\n")
    print(f"carry: {len(carried)} cells, {len(local)} nets, {len(leaves)} leaves written to {args.out}")


def tcl_list(leaf):
    return " ".join("{" + item + "}" for item in leaf)


if __name__ == "__main__":
    main()
