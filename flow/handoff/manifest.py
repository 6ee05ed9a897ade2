#!/usr/bin/env python3
"""Hand-off manifest."""

import argparse
import hashlib
import os
import re
import subprocess
import sys

NOTE = ("The SS, TT and FF parasitics of a level are one extraction with the kit's only set of rules "
        "(rcx_patterns.rules), so the three files are equal.")

GRADES = ("One layout serves two speed grades, 800 MHz and 900 MHz. Each functional mode has an SDC for each "
          "grade (_900 for 900 MHz), and the shift mode and every other view serve both.")


# Kind of view by the end of a file's name
KINDS = [(r"\.gds$", "gds"), (r"\.lef$", "lef"), (r"\.lib$", "liberty"), (r"\.v$", "netlist"),
         (r"\.spef$", "spef"), (r"\.sdc$", "sdc"), (r"\.upf$", "upf"), (r"_pins\.txt$", "pin order"),
         (r"^pin_order_\w+\.rst$", "pin order"), (r"_ir\.rpt$|^ir_sum\.rpt$", "ir report"), (r"\.png$", "ir map"),
         (r"_spares\.tsv$", "spare list"), (r"_scan_chains\.txt$", "scan chains"), (r"\.def$", "def")]
LEVELS = ("mcs_tile", "mcs_top")

# Sign-off analyses static IR drop at the typical corner, the default of its power check
IR_CORNER = "TT"


def describe(relative):
    """Level, corner or mode, grade and kind of a hand-off file, or None for a file of no known kind."""
    name = os.path.basename(relative)
    folder = os.path.dirname(relative)
    kind = next((kind for pattern, kind in KINDS if re.search(pattern, name)), None)
    if kind is None:
        return None
    if folder in LEVELS:
        level = folder
    elif name == "pin_order_xbar.rst":
        level = "mcs_top"
    else:
        level = next((level for level in LEVELS if name.startswith(level + "_")), "block")
    corner = re.search(r"_(SS|TT|FF)\.(?:lib|spef)$", name)
    mode = re.search(r"_(func_sw_off|func|shift)(_900)?\.sdc$", name)
    if corner or mode:
        view = (corner or mode).group(1)
    elif kind.startswith("ir "):
        view = IR_CORNER
    else:
        view = "-"
    grade = "both"
    if mode and mode.group(1) != "shift":
        grade = "900 MHz" if mode.group(2) else "800 MHz"
    return level, view, grade, kind


def built_from():
    """Commit of the checkout, and whether it has uncommitted changes."""
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    if commit.returncode != 0 or status.returncode != 0:
        return None
    changed = sorted(line[3:] for line in status.stdout.splitlines() if line.strip())
    if not changed:
        return commit.stdout.strip()
    listed = ", ".join(changed[:5]) + (f" and {len(changed) - 5} more" if len(changed) > 5 else "")
    return f"{commit.stdout.strip()} with uncommitted changes to {listed}"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def records(work, kind):
    """Files of every step in the work folder with this name."""
    for folder, _, files in sorted(os.walk(work)):
        for name in sorted(files):
            if name == kind or (kind == ".sha256" and name.endswith(".sha256")):
                yield os.path.join(folder, name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--work", required=True, help="logs, digests and command records of the steps")
    options = parser.parse_args()
    faults = []

    # Collect the command that wrote each file
    commands = {}
    for path in records(options.work, "commands.tsv"):
        with open(path) as handle:
            for line in handle:
                file, command = line.rstrip("\n").split("\t", 1)
                commands[os.path.normpath(file)] = command

    # Hold every input to one content through all steps, and to the content it has now
    inputs = {}
    for path in records(options.work, ".sha256"):
        with open(path) as handle:
            for line in handle:
                words = line.split(None, 1)
                if len(words) != 2 or len(words[0]) != 64:
                    continue
                file = os.path.normpath(words[1].strip())
                inputs.setdefault(file, set()).add(words[0])
    sources = {}
    for file, digests in sorted(inputs.items()):
        if len(digests) > 1:
            faults.append(f"{file} changed between steps, so run make handoff-all again")
        elif not os.path.isfile(file) or sha256(file) not in digests:
            faults.append(f"{file} changed after the steps that read it, so run make handoff-all again")
        elif file.startswith("build" + os.sep) and not file.startswith(os.path.normpath(options.dir) + os.sep) \
                and not file.startswith(os.path.normpath(options.work) + os.sep):
            sources[file] = next(iter(digests))

    # List every hand-off file with its size, digest and command
    manifest = os.path.normpath(os.path.join(options.dir, "MANIFEST.tsv"))
    rows = []
    for folder, _, files in sorted(os.walk(options.dir)):
        if any(part.endswith(".part") for part in os.path.relpath(folder, options.dir).split(os.sep)):
            continue
        for name in sorted(files):
            path = os.path.normpath(os.path.join(folder, name))
            if path == manifest or name.endswith(".part"):
                continue
            if path not in commands:
                faults.append(f"{path} has no recorded command")
                continue
            relative = os.path.relpath(path, options.dir)
            description = describe(relative)
            if description is None:
                faults.append(f"{path} is of no known kind of view")
                continue
            rows.append((relative, *description, os.path.getsize(path), sha256(path), commands[path]))
    listed = {os.path.normpath(os.path.join(options.dir, row[0])) for row in rows}
    for path in sorted(set(commands) - listed):
        if not os.path.isfile(path):
            faults.append(f"{path} was recorded but is missing")

    commit = built_from()
    if commit is None:
        faults.append("git cannot tell the commit of the checkout")

    if faults:
        for fault in faults:
            print(f"manifest: {fault}")
        print(f"manifest: FAIL, {len(faults)} faults")
        return 1

    with open(manifest + ".part", "w") as handle:
        handle.write("# Muskingum-MCS hand-off, generated by flow/handoff/manifest.py\n")
        handle.write(f"# Built from commit {commit}\n")
        handle.write(f"# {NOTE}\n")
        handle.write(f"# {GRADES}\n")
        handle.write("# Sources\n")
        for file, digest in sorted(sources.items()):
            handle.write(f"# {digest}  {file}\n")
        handle.write("file\tlevel\tcorner or mode\tgrade\tkind\tbytes\tsha256\tcommand\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")
    os.replace(manifest + ".part", manifest)
    print(f"manifest: {len(rows)} files from {len(sources)} sources, written to {manifest}")

    # Summarize the steps' times
    with open(os.path.join(options.work, "times.txt"), "w") as handle:
        for path in records(options.work, "run.time"):
            with open(path) as times:
                handle.write(times.read().splitlines()[-1] + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
