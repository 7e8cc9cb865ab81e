#!/usr/bin/env python3
# ============================================================================
# check_route_drc.py: router rule violations of a routed level
# ============================================================================

import argparse
import fnmatch
import re
import sys
from collections import Counter

# A violation is three lines: type, sources and box. Lines that start with
# '#' are comments of the test cases; the router writes none.
TYPE = re.compile(r"^violation type:\s*(.+?)\s*$")
SOURCES = re.compile(r"^\s+srcs:")
BOX = re.compile(r"^\s+bbox = \(\s*[-\d.]+,\s*[-\d.]+\s*\) - \(\s*[-\d.]+,\s*[-\d.]+\s*\) on Layer (\S+)\s*$")


def read_violations(path):
    with open(path) as report:
        lines = [line.rstrip("\n") for line in report if line.strip() and not line.startswith("#")]
    if len(lines) % 3:
        raise ValueError(f"{len(lines)} lines, not whole violations")
    counts = Counter()
    for index in range(0, len(lines), 3):
        kind = TYPE.match(lines[index])
        box = BOX.match(lines[index + 2])
        if not (kind and SOURCES.match(lines[index + 1]) and box):
            raise ValueError(f"unparsed violation at line {index + 1}: {lines[index]!r}")
        counts[(kind.group(1), box.group(1))] += 1
    return counts


def pending_rows(path, level):
    rows = []
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()[0].split(":")
            if len(fields) >= 2 and fields[1] == "routing" and fnmatch.fnmatchcase(level, fields[0]):
                rows.append(line)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, help="the router's violation report")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        counts = read_violations(args.report)
    except (OSError, ValueError) as error:
        print(f"{args.level}: FAIL, {args.report}: {error}")
        return 1
    total = sum(counts.values())
    print(f"{args.level}: {total} router violations ({args.report})")
    for (kind, layer), count in sorted(counts.items()):
        print(f"    {count:5d}  {kind} on {layer}")
    if total == 0:
        print(f"{args.level}: pass")
        return 0
    try:
        rows = pending_rows(args.pending, args.level)
    except OSError as error:
        print(f"{args.level}: FAIL, cannot read {args.pending}: {error.strerror}")
        return 1
    if rows:
        print(f"{args.level}: violations listed in {args.pending}:")
        for row in rows:
            print(f"    {row}")
        return 0
    print(f"{args.level}: FAIL, violations and no {args.level}:routing row in {args.pending}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
