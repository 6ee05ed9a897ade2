#!/usr/bin/env python3
# SLVT share of each level

import argparse
import re
import sys

LIMIT_PCT = 35.0
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


# Count the standard cells of one final DEF by threshold flavor
def count_flavors(path, macros):
    with open(path) as file:
        text = file.read()
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS$", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path} has no COMPONENTS section")
    counts = {name: 0 for name in FLAVORS.values()}
    physical = 0
    skipped = 0
    statements = [entry for entry in match.group(2).split(";") if entry.strip()]
    if len(statements) != int(match.group(1)):
        raise ValueError(f"{path} declares {match.group(1)} components and lists {len(statements)}")
    for statement in statements:
        fields = re.match(r"\s*- (\S+) (\S+)", statement)
        if not fields:
            raise ValueError(f"unread component in {path}: {statement.strip()[:80]}")
        master = fields.group(2)
        if master in macros:
            skipped += 1
            continue
        if master.startswith(PHYSICAL):
            physical += 1
            continue
        flavor = re.fullmatch(r"\w+_ASAP7_75t_(R|L|SL)", master)
        if not flavor:
            raise ValueError(f"{fields.group(1)} is a {master}, which has no known threshold flavor")
        counts[FLAVORS[flavor.group(1)]] += 1
    return counts, physical, skipped


def main():
    parser = argparse.ArgumentParser(description="Measures SLVT cells as a share of the standard cells at each level, "
                                     "with fill, decap, taps and hardened blocks left out.")
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "DEF"), required=True,
                        help="a level's name and its final DEF")
    parser.add_argument("--macro", action="append", default=[],
                        help="a hardened block's master, counted at its own level and not at the parent's")
    arguments = parser.parse_args()

    failed = []
    for name, path in arguments.level:
        print(f"slvt share: reading {path}", flush=True)
        try:
            counts, physical, skipped = count_flavors(path, set(arguments.macro))
        except (OSError, ValueError) as error:
            print(f"FAIL  {name:<9} {type(error).__name__}: {error}")
            failed.append(name)
            continue
        cells = sum(counts.values())
        share = 100.0 * counts["SLVT"] / cells if cells else float("nan")
        passed = cells > 0 and share <= LIMIT_PCT
        print(f"{'PASS' if passed else 'FAIL'}  {name:<9} SLVT {counts['SLVT']} of {cells} cells, {share:.1f}% "
              f"(at most {LIMIT_PCT:.0f}); LVT {counts['LVT']}, RVT {counts['RVT']}; "
              f"left out: {physical} fill, decap and tap, {skipped} hardened blocks")
        if not passed:
            failed.append(name)

    if failed:
        print(f"slvt share: FAIL ({', '.join(failed)})")
        return 1
    print("slvt share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
