#!/usr/bin/env python3
# ============================================================================
# check_slack.py: setup slack of a placed level
# ============================================================================

import argparse
import fnmatch
import re
import sys

WORST_SLACK = re.compile(r"^\s*worst slack(?:\s+max)?\s+(\S+)\s*$", re.MULTILINE)


def read_slack(path):
    try:
        with open(path) as report:
            text = report.read()
    except OSError as error:
        return None, f"cannot read {path}: {error.strerror}"
    found = WORST_SLACK.findall(text)
    if len(found) != 1:
        return None, f"{path} holds {len(found)} worst-slack lines, expected one"
    try:
        value = float(found[0])
    except ValueError:
        return None, f"{path} gives the worst slack as '{found[0]}'"
    if value != value or value in (float("inf"), float("-inf")):
        return None, f"{path} gives no finite worst slack ('{found[0]}')"
    return value, ""


# A pending key is NAME:CHECK or NAME:CHECK:ITEM, and NAME may hold '*'.
def pending_rows(path, level):
    rows = []
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key = line.split()[0]
            fields = key.split(":")
            if len(fields) >= 2 and fields[1] == "slack" and fnmatch.fnmatchcase(level, fields[0]):
                rows.append(line)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    slack, problem = read_slack(args.report)
    if slack is None:
        print(f"{args.level}: FAIL, {problem}")
        return 1
    print(f"{args.level}: setup WNS {slack:.3f} ps after placement ({args.report})")
    if slack >= 0:
        print(f"{args.level}: pass")
        return 0

    try:
        rows = pending_rows(args.pending, args.level)
    except OSError as error:
        print(f"{args.level}: FAIL, cannot read {args.pending}: {error.strerror}")
        return 1
    if rows:
        print(f"{args.level}: negative slack, listed in {args.pending}:")
        for row in rows:
            print(f"    {row}")
        return 0
    print(f"{args.level}: FAIL, negative slack and no {args.level}:slack row in {args.pending}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
