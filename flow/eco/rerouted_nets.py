#!/usr/bin/env python3
"""Nets whose routing differs between two DEFs"""

import argparse
import re
import sys


# Read each net's statement from the NETS section of a DEF, keyed by name
def read_nets(path):
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"rerouted nets: {path} has no NETS section")
    nets = {}
    for statement in text[start:end].split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)", statement)
        if match:
            nets[match.group(1)] = statement
    return nets


# Keep the routing of a net statement, without its connections
def routing(statement):
    index = statement.find("+ ROUTED")
    return statement[index:] if index >= 0 else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--touched", required=True, help="nets that the change list touched, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = read_nets(args.base)
    changed = read_nets(args.changed)
    touched = set(open(args.touched).read().split())
    print(f"rerouted nets: {len(base)} nets in the base, {len(changed)} after the change")

    # Compare the routing of every net that both hold, and list the new nets
    rows = []
    for name in sorted(set(base) | set(changed)):
        if name not in base:
            rows.append((name, "new"))
        elif name not in changed:
            rows.append((name, "removed"))
        elif routing(base[name]) != routing(changed[name]):
            rows.append((name, "touched" if name in touched else "untouched, rerouted by the router"))
    with open(args.out, "w") as out:
        for name, kind in rows:
            out.write(f"{name}\t{kind}\n")
    counts = {}
    for _, kind in rows:
        counts[kind] = counts.get(kind, 0) + 1
    print("rerouted nets: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
    for name, kind in rows:
        if kind.startswith("untouched") or kind == "removed":
            print(f"rerouted nets: {name} {kind}")
    return 1 if counts.get("removed") else 0


if __name__ == "__main__":
    sys.exit(main())
