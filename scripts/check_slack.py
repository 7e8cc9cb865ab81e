#!/usr/bin/env python3
# ============================================================================
# check_slack.py: setup and hold slack of a placed or routed level
# ============================================================================

import argparse
import fnmatch
import re
import sys
from decimal import ROUND_HALF_UP, Decimal, InvalidOperation

# A bare "worst slack" line is the setup figure of older reports. Every
# other line that starts with "worst slack" fails the check.
WORST_SLACK = {
    "setup": re.compile(r"^\s*worst slack(?:\s+max)?\s+(\S+)\s*$"),
    "hold":  re.compile(r"^\s*worst slack\s+min\s+(\S+)\s*$"),
}

# The reason of an own row LEVEL_flow_slack starts with the check, the
# corner and the worst slack that the row lists, as in "setup SS -4.6 ps".
FLOW_ROW = re.compile(r"^(setup|hold)\s+(SS|TT|FF)\s+(-\d+(?:\.\d+)?)\s+ps(?:\s|[,;.]|$)")


def read_report(path, checks):
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        return None, [f"cannot read {path}: {error.strerror}"]

    found = {check: [] for check in WORST_SLACK}
    problems = []
    for number, line in enumerate(lines, 1):
        if not line.strip().startswith("worst slack"):
            continue
        kinds = [check for check, pattern in WORST_SLACK.items() if pattern.match(line)]
        if len(kinds) != 1:
            problems.append(f"{path} line {number} is not a worst slack line that the check reads: '{line.strip()}'")
            continue
        found[kinds[0]].append(WORST_SLACK[kinds[0]].match(line).group(1))

    slacks = {}
    for check in checks:
        if len(found[check]) != 1:
            problems.append(f"{path} holds {len(found[check])} worst {check} slack lines, expected one")
            continue
        try:
            value = Decimal(found[check][0])
        except InvalidOperation:
            problems.append(f"{path} gives the worst {check} slack as '{found[check][0]}'")
            continue
        if not value.is_finite():
            problems.append(f"{path} gives no finite worst {check} slack ('{found[check][0]}')")
            continue
        slacks[check] = value
    return slacks, problems


# A sign-off row NAME:slack or NAME:slack:ITEM, where NAME may hold '*',
# lists a slack miss of the sign-off's own run and names no figure of the
# flow's timing, so it is shown and excuses nothing here. Only the
# project's own row LEVEL_flow_slack lists a miss in the flow's timing. It
# lists only the check that it names, down to its figure, and a level may
# hold one such row for setup and one for hold. The report gives the worst
# of its corners, so the corner only records where the miss lies.
def pending_rows(path, level):
    signoff_rows, own_rows, problems = [], {}, []
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, reason = (line.split(None, 1) + [""])[:2]
            fields = key.split(":")
            if len(fields) >= 2 and fields[1] == "slack" and fnmatch.fnmatchcase(level, fields[0]):
                signoff_rows.append(line)
                continue
            if key != f"{level}_flow_slack":
                continue
            match = FLOW_ROW.match(reason.strip())
            if not match:
                problems.append(f"{key} in {path} does not start with a check, a corner and a figure "
                                f"such as 'setup SS -4.6 ps'")
                continue
            check, corner, figure = match.group(1), match.group(2), Decimal(match.group(3))
            if figure >= 0:
                problems.append(f"{key} in {path} lists {check} at {figure} ps, which is no miss")
            elif check in own_rows:
                problems.append(f"{key} in {path} lists {check} twice")
            else:
                own_rows[check] = (corner, figure, line)
    return signoff_rows, own_rows, problems


# The slack is rounded as the row writes its figure, so -4.6 ps lists
# -4.649 ps but not -4.650 ps.
def within(slack, figure):
    return slack.quantize(figure, rounding=ROUND_HALF_UP) >= figure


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

    slacks, problems = read_report(args.report, checks)
    try:
        signoff_rows, own_rows, pending_problems = pending_rows(args.pending, args.level)
        problems += pending_problems
    except OSError as error:
        problems.append(f"cannot read {args.pending}: {error.strerror}")
    if problems:
        for problem in problems:
            print(f"{args.level}: FAIL, {problem}")
        return 1

    failed, listed = False, False
    for check in checks:
        slack = slacks[check]
        print(f"{args.level}: {check} WNS {slack:.3f} ps ({args.report})")
        own = own_rows.get(check)
        if slack >= 0:
            if own:
                print(f"{args.level}: note: {check} is met, and the row listing {check} at {own[1]} ps "
                      f"in {args.pending} can go")
            continue
        for row in signoff_rows:
            print(f"{args.level}: the sign-off's own miss, which excuses no figure here: {row}")
        if own and within(slack, own[1]):
            listed = True
            print(f"{args.level}: {check} {slack:.3f} ps, within the {own[1]} ps at {own[0]} "
                  f"listed in {args.pending}:")
            print(f"    {own[2]}")
        elif own:
            failed = True
            print(f"{args.level}: FAIL, {check} {slack:.3f} ps, below the {own[1]} ps that "
                  f"{args.level}_flow_slack lists in {args.pending}")
        else:
            failed = True
            print(f"{args.level}: FAIL, negative {check} slack and no {args.level}_flow_slack row "
                  f"for {check} in {args.pending}")
    if failed:
        return 1
    print(f"{args.level}: pass" + (", with listed misses" if listed else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
