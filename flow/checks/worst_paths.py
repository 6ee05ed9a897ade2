#!/usr/bin/env python3
# Worst paths of the timing sessions

import os
import re
import sys

ROW = re.compile(r"^(setup|hold)\s+(-?[\d.]+)\s+(\S+)\s+(\S+)$")


def read_session(folder):
    path = os.path.join(folder, "worst_paths.rpt")
    rows = []
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or not lines[0].startswith("check"):
        raise ValueError(f"{path} has no heading")
    for line in lines[1:]:
        match = ROW.match(line)
        if not match:
            raise ValueError(f"unread line in {path}: {line!r}")
        rows.append(match.groups())
    for check in ("setup", "hold"):
        if not any(row[0] == check for row in rows):
            raise ValueError(f"{path} lists no {check} path")
    return rows


def main():
    if len(sys.argv) < 2:
        print("usage: worst_paths.py SESSIONS_FOLDER...", file=sys.stderr)
        return 2
    print(f"{'session':<22} {'check':<5} {'slack_ps':>8}  startpoint -> endpoint")
    for parent in sys.argv[1:]:
        sessions = sorted(name for name in os.listdir(parent) if os.path.isdir(os.path.join(parent, name)))
        if not sessions:
            print(f"worst paths: no session in {parent}", file=sys.stderr)
            return 1
        for session in sessions:
            try:
                rows = read_session(os.path.join(parent, session))
            except (OSError, ValueError) as error:
                print(f"worst paths: {error}", file=sys.stderr)
                return 1
            label = f"{os.path.basename(os.path.normpath(parent))}/{session}"
            for check, slack, start, end in rows:
                print(f"{label:<22} {check:<5} {float(slack):>8.1f}  {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
