#!/usr/bin/env python3
# Choose DRC draws of sign-off that together read the windows no full draw has read yet
#
# A draw of sign-off's DRC cuts its windows of the die first, then checks each, and the same seed
# cuts the same windows of the same GDS. A draw that was started with its own output folder and
# stopped once its window files were cut (a "cut") names the windows that the full draw of that
# seed reads. This script locates the windows of each cut, takes away those that full draws have
# read (sign-off folders with a passed drc check, or seeds whose full draws of the same GDS passed
# earlier and whose folders are gone), and chooses seeds for the rest: greedy choices, most new
# windows first, with ties broken by a seeded random order, each pruned of the seeds that the
# others make redundant; the smallest is printed in the order to run it. It chooses draws only:
# a window counts as read only by a full draw that passed, which drc_windows.py counts.

import argparse
import glob
import json
import math
import os
import random
import re
import sys

from drc_windows import window_index


def seed_of(folder):
    match = re.search(r"seed(\d+)$", folder.rstrip("/"))
    if not match:
        raise ValueError(f"{folder}: the folder name gives no seed")
    return int(match.group(1))


# Windows of a cut folder, located from its window files and kept beside them
def cut_places(folder, columns, rows, expected):
    cache = os.path.join(folder, "drc", "cut_places.json")
    if os.path.exists(cache):
        with open(cache) as file:
            saved = json.load(file)
        return saved["die_um"], {tuple(place) for place in saved["places"]}
    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if len(files) != expected:
        raise ValueError(f"{folder}: {len(files)} window files, a draw cuts {expected}")
    die, _ = window_index(files[0], 1, 1)
    places = {window_index(path, columns, rows)[1] for path in files}
    if len(places) != len(files):
        raise ValueError(f"{folder}: {len(files)} window files in {len(places)} places")
    with open(cache, "w") as file:
        json.dump({"die_um": [die.width(), die.height()], "places": sorted(places)}, file)
    return [die.width(), die.height()], places


# Seeds in the given order, each taking the most windows still wanted (the first one on a tie)
def greedy(cuts, wanted, order):
    wanted = set(wanted)
    chosen = []
    while wanted:
        seed = max(order, key=lambda key: len(cuts[key] & wanted))
        if not cuts[seed] & wanted:
            break
        chosen.append(seed)
        wanted -= cuts[seed]
    return chosen


def full_draw_places(folder):
    with open(os.path.join(folder, "report.json")) as file:
        check = json.load(file)["checks"].get("drc")
    if not check or check.get("status") != "pass":
        raise ValueError(f"{folder}: the drc check did not pass")
    with open(os.path.join(folder, "drc", "window_places.json")) as file:
        saved = json.load(file)
    return saved["die_um"], {tuple(place) for place in saved["places"]}


def main():
    parser = argparse.ArgumentParser(description="Chooses seeds of sign-off DRC draws that read the windows "
                                     "no full draw has read.")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="the die in um, which sign-off cuts into 10 um windows")
    parser.add_argument("--windows", type=int, default=130, help="windows that one draw cuts")
    parser.add_argument("--full", action="append", default=[], help="a full draw's sign-off folder, counted "
                        "first by drc_windows.py (which keeps their window places)")
    parser.add_argument("--passed", type=int, action="append", default=[], help="a seed whose full draw of "
                        "the same GDS passed earlier, with its output folder gone: its cut names its windows")
    parser.add_argument("--keep", type=int, action="append", default=[], help="a seed whose full draw has "
                        "started, to be kept in the choice")
    parser.add_argument("--trials", type=int, default=300, help="greedy choices with random ties to try")
    parser.add_argument("--random-seed", type=int, default=1, help="seed of the ties' order")
    parser.add_argument("cuts", nargs="+", help="folders of stopped draws, named seedN")
    arguments = parser.parse_args()

    columns = math.ceil(round(arguments.die[0], 3) / 10.0)
    rows = math.ceil(round(arguments.die[1], 3) / 10.0)
    every = {(column, row) for column in range(columns) for row in range(rows)}
    read = set()
    for folder in arguments.full:
        die, places = full_draw_places(folder)
        if [round(value, 3) for value in die] != [round(value, 3) for value in arguments.die]:
            print(f"seed choice: {folder} has a {die} um die, not {arguments.die}")
            return 1
        read |= places
    cuts = {}
    for folder in arguments.cuts:
        die, places = cut_places(folder, columns, rows, arguments.windows)
        if [round(value, 3) for value in die] != [round(value, 3) for value in arguments.die]:
            print(f"seed choice: {folder} has a {die} um die, not {arguments.die}")
            return 1
        if not places <= every:
            print(f"seed choice: {folder} has windows outside the {columns} x {rows} grid")
            return 1
        cuts[seed_of(folder)] = places
    in_cuts = set().union(*cuts.values())
    print(f"seed choice: {columns * rows} windows, {len(read)} read by {len(arguments.full)} full draws, "
          f"{len(in_cuts | read)} in these and the {len(cuts)} cuts")
    for seed in arguments.passed:
        if seed not in cuts:
            print(f"seed choice: seed {seed} that passed earlier has no cut")
            return 1
        read |= cuts[seed]
    print(f"seed choice: {len(read)} windows read by the full draws and the {len(arguments.passed)} earlier ones")
    for seed in arguments.keep:
        if seed not in cuts:
            print(f"seed choice: seed {seed} to keep has no cut")
            return 1
    kept = set().union(*(cuts[seed] for seed in arguments.keep))
    # Greedy choices with the ties broken by a seeded random order, each pruned of the seeds that
    # the others make redundant; the smallest set is run, most new windows first
    best = None
    generator = random.Random(arguments.random_seed)
    for trial in range(arguments.trials + 1):
        weight = {seed: (seed if trial == 0 else generator.random()) for seed in sorted(cuts)}
        chosen = greedy(cuts, every - read - kept, sorted(cuts, key=lambda seed: weight[seed]))
        for seed in list(reversed(chosen)):
            others = read | kept
            others = others.union(*(cuts[other] for other in chosen if other != seed))
            if others >= every & (read | in_cuts):
                chosen.remove(seed)
        if best is None or len(chosen) < len(best):
            best = chosen
            print(f"seed choice: trial {trial} needs {len(best)} draws")
    wanted = every - read
    chosen = list(arguments.keep) + greedy({seed: cuts[seed] for seed in best}, wanted - kept, sorted(best))
    for seed in chosen:
        new = cuts[seed] & wanted
        wanted -= new
        print(f"seed choice: seed {seed} reads {len(new)} new windows, {len(wanted)} left")
    print(f"seed choice: seeds {' '.join(str(seed) for seed in chosen)}")
    for column, row in sorted(wanted):
        print(f"seed choice: window {column},{row} is in no cut")
    return 1 if wanted else 0


if __name__ == "__main__":
    sys.exit(main())
