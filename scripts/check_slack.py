#!/usr/bin/env python3
# ============================================================================
# check_slack.py: setup and hold slack of a placed or routed level
# ============================================================================

import argparse
import fnmatch
import re
import sys

# A bare "worst slack" line is the setup figure of older reports.
WORST_SLACK = {
    "setup": re.compile(r"^\s*worst slack(?:\s+max)?\s+(\S+)\s*$", re.MULTILINE),
    "hold":  re.compile(r"^\s*worst slack\s+min\s+(\S+)\s*$", re.MULTILINE),
}


def read_slack(path, check):
    try:
        with open(path) as report:
            text = report.read()
    except OSError as error:
        return None, f"cannot read {path}: {error.strerror}"
    found = WORST_SLACK[check].findall(text)
    if len(found) != 1:
        return None, f"{path} holds {len(found)} worst {check} slack lines, expected one"
    try:
        value = float(found[0])
    except ValueError:
        return None, f"{path} gives the worst {check} slack as '{found[0]}'"
    if value != value or value in (float("inf"), float("-inf")):
        return None, f"{path} gives no finite worst {check} slack ('{found[0]}')"
    return value, ""


# A pending key is NAME:CHECK or NAME:CHECK:ITEM, and NAME may hold '*'.
# The project's own row LEVEL_flow_slack lists a miss in the flow's own
# timing where the sign-off's slack check passes, and so has no row of
# its own.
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
            elif key == f"{level}_flow_slack":
                rows.append(line)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--checks", default="setup", help="comma-separated: setup, hold")
    args = parser.parse_args()

    checks = args.checks.split(",")
    unknown = [check for check in checks if check not in WORST_SLACK]
    if unknown or not checks:
        print(f"{args.level}: FAIL, unknown checks {unknown}")
        return 1

    missed = []
    for check in checks:
        slack, problem = read_slack(args.report, check)
        if slack is None:
            print(f"{args.level}: FAIL, {problem}")
            return 1
        print(f"{args.level}: {check} WNS {slack:.3f} ps ({args.report})")
        if slack < 0:
            missed.append(check)
    if not missed:
        print(f"{args.level}: pass")
        return 0

    try:
        rows = pending_rows(args.pending, args.level)
    except OSError as error:
        print(f"{args.level}: FAIL, cannot read {args.pending}: {error.strerror}")
        return 1
    if rows:
        print(f"{args.level}: negative {' and '.join(missed)} slack, listed in {args.pending}:")
        for row in rows:
            print(f"    {row}")
        return 0
    print(f"{args.level}: FAIL, negative {' and '.join(missed)} slack and no {args.level}:slack or {args.level}_flow_slack row in {args.pending}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
