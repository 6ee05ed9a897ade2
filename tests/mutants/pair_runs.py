#!/usr/bin/env python3
# Side-by-side runs of the sign-off survivors

import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--binary", required=True, type=pathlib.Path)
parser.add_argument("--logs", required=True, type=pathlib.Path)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--random-starts", type=int, default=40)
args = parser.parse_args()

# Collect the testbench runs of both levels
bench_runs = []
for config in ("design.json", "designs/mcs_tile.json"):
    for plusargs in json.loads(pathlib.Path(config).read_text())["bench"]["plusargs"]:
        if plusargs not in bench_runs:
            bench_runs.append(plusargs)
starts = {"zero": "", "ones": "+verilator+seed+1 +verilator+rand+reset+1"}
random_run = next(run for run in bench_runs if "+verilator+rand+reset+2" in run)
random_run = re.sub(r"\s*\+verilator\+seed\+\d+", "", random_run)

# Groups: label, plusargs, testbench judges the mutant, expected outcome of every run
groups = [("no mutant", "+pair_mutant=0", False, "same")]
for level, number in (("tile", 1), ("tile", 100), ("top", 2), ("top", 23), ("top", 107)):
    groups.append((f"{level} {number}", f"+pair_mutant={number}", False, "same"))
    groups.append((f"{level} {number} in every tile", f"+pair_mutant={number} +pair_tile=-1", False, "same"))
groups += [
    ("control 900", "+pair_mutant=900", False, "differ"),
    ("control 900 judged", "+pair_mutant=900 +pair_drive_mutant", True, "fail"),
]

jobs = []
for label, extra, judged, expected in groups:
    for index, run in enumerate(bench_runs):
        for start, prefix in starts.items():
            jobs.append((label, judged, expected, f"r{index + 1}_{start}", f"{prefix} {run} {extra}"))
for label, extra, expected in (("random starts, no mutant judged", "+pair_mutant=0", "pass"),
                               ("random starts, tile 100 judged", "+pair_mutant=100", "pass")):
    for seed in range(1, args.random_starts + 1):
        jobs.append((label, True, expected, f"seed{seed}",
                     f"{random_run} +verilator+seed+{seed} {extra} +pair_drive_mutant"))


def run(job):
    label, judged, expected, name, plusargs = job
    folder = args.logs / re.sub(r"\W+", "_", label)
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / f"{name}.log"
    command = [str(args.binary)] + plusargs.split() + ["+period_ns=1.25"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=120)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        text = "time-out\n"
    log.write_text(" ".join(command) + "\n" + text)
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    bench_pass = "BENCH PASS" in lines and "BENCH FAIL" not in text and "%Error" not in text
    pair = "same" if "PAIR SAME" in lines else "differ" if "PAIR DIFFER" in lines else "none"
    return job, bench_pass, pair


# Run every job and tally each group
tally = {}
with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
    for job, bench_pass, pair in pool.map(run, jobs):
        label, judged, expected, name, _ = job
        entry = tally.setdefault(label, dict(runs=0, same=0, differ=0, none=0, bench_fail=0,
                                             judged=judged, expected=expected, missed=[]))
        entry["runs"] += 1
        entry[pair] += 1
        entry["bench_fail"] += not bench_pass
        met = {"same": pair == "same" and bench_pass, "differ": pair == "differ",
               "fail": not bench_pass, "pass": bench_pass, None: True}[expected]
        if not met:
            entry["missed"].append(name)
        if entry["runs"] == sum(1 for other in jobs if other[0] == label):
            print(f"pair runs: {label}: {entry['runs']} runs, {entry['same']} same, "
                  f"{entry['differ']} differ, {entry['none']} unfinished, "
                  f"testbench failed {entry['bench_fail']}", flush=True)

# Summarize
print()
print(f"{'group':34} {'runs':>4} {'same':>4} {'differ':>6} {'unfinished':>10} {'bench fail':>10}  expected")
missed = 0
for label, entry in tally.items():
    expected = entry["expected"] or "(reported)"
    print(f"{label:34} {entry['runs']:>4} {entry['same']:>4} {entry['differ']:>6} {entry['none']:>10} "
          f"{entry['bench_fail']:>10}  {expected}")
    if entry["missed"]:
        missed += 1
        print(f"  not as expected in {', '.join(entry['missed'])}")
print(f"pair runs: {len(bench_runs)} testbench runs from each of {len(starts)} starts, "
      f"{args.random_starts} random starts")
if missed:
    print(f"pair runs: {missed} groups not as expected")
    sys.exit(1)
print("pair runs: every group as expected")
