#!/usr/bin/env python3
# ============================================================================
# timing_summary.py: flat timing and clock report tables
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys

LEVEL = "sge_top"
REPORTS = ["setup.rpt", "hold.rpt",
           "top_to_slice_setup.rpt", "slice_to_top_setup.rpt",
           "top_to_slice_hold.rpt", "slice_to_top_hold.rpt"]
FIGURES = ["setup_worst", "setup_tns", "hold_worst", "hold_tns",
           "top_to_slice_setup", "slice_to_top_setup",
           "top_to_slice_hold", "slice_to_top_hold"]
COPY_FIGURES = ["copy_top_to_slice_setup", "copy_slice_to_top_setup",
                "copy_top_to_slice_hold", "copy_slice_to_top_hold"]

# Setup is judged at the slow corner, hold at the slow and fast corners.
# The whole design's worst slack and the paths between top and slice
# registers are judged alike; TNS and the typical corner are shown only.
JUDGED = {
    "setup": (["SS"], ["setup_worst", "top_to_slice_setup", "slice_to_top_setup"]),
    "hold": (["SS", "FF"], ["hold_worst", "top_to_slice_hold", "slice_to_top_hold"]),
}

# A worst slack this large means that no path was found.
NO_PATH = 1e20


class Unreadable(Exception):
    pass


# ============================================================================
# Flat timing runs
# ============================================================================
def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number")
    if value != value:
        raise Unreadable(f"{where}: value is not a number")
    return value


def read_run(name, folder):
    path = os.path.join(folder, "summary.txt")
    try:
        with open(path) as summary:
            lines = [line.rstrip("\n") for line in summary]
    except OSError as error:
        raise Unreadable(f"{name}: cannot read {path}: {error.strerror}")
    if not lines or lines[-1].strip() != "end":
        raise Unreadable(f"{name}: {path} is cut short (no closing 'end' line)")

    run = {"copies": {}, "reports": [], "unannotated_nets": []}
    for line in lines[:-1]:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        key, values = fields[0], fields[1:]
        if key in COPY_FIGURES:
            if len(values) != 2:
                raise Unreadable(f"{name}: {path}: '{line}'")
            run["copies"].setdefault(values[0], {})[key] = values[1]
        elif key == "report":
            run["reports"].append(" ".join(values))
        elif key == "unannotated_net":
            run["unannotated_nets"].extend(values)
        else:
            run[key] = " ".join(values)

    for key in ["mode", "corner", "clocks", "slice_copies", "unannotated",
                "clock_top", "clock_slice"] + FIGURES:
        if key not in run:
            raise Unreadable(f"{name}: {path} has no '{key}' line")
    if f"{run['mode']}_{run['corner']}" != name:
        raise Unreadable(f"{name}: {path} is the run of {run['mode']} at {run['corner']}")
    if int(number(run["slice_copies"], name)) != len(run["copies"]):
        raise Unreadable(f"{name}: {path} gives {len(run['copies'])} of "
                         f"{run['slice_copies']} slice copies")

    for key in FIGURES:
        if run[key] == "none":
            raise Unreadable(f"{name}: no path found for {key}")
        run[key] = number(run[key], f"{name} {key}")
        if abs(run[key]) >= NO_PATH:
            raise Unreadable(f"{name}: no constrained path for {key}")
    for copy, figures in run["copies"].items():
        for key in COPY_FIGURES:
            if key not in figures or figures[key] == "none":
                raise Unreadable(f"{name}: no path found for {key} of {copy}")
            figures[key] = number(figures[key], f"{name} {key} {copy}")

    for key in ["clock_top", "clock_slice"]:
        if run[key] == "ideal":
            run[key] = None
            continue
        fields = run[key].split()
        if len(fields) != 4:
            raise Unreadable(f"{name}: {path}: {key} is '{run[key]}'")
        run[key] = [number(field, f"{name} {key}") for field in fields]

    for report in REPORTS:
        report_path = os.path.join(folder, report)
        if report not in run["reports"]:
            raise Unreadable(f"{name}: {path} does not list {report}")
        if not os.path.isfile(report_path) or os.path.getsize(report_path) == 0:
            raise Unreadable(f"{name}: {report_path} is missing or empty")
    return run


# The first figure of a pending row's reason, the miss that it stands for
ROW_FIGURE = re.compile(r"(-\d+(?:\.\d+)?) ps\b")


# Own keys have no colon, and may hold '*'.
def pending_keys(path):
    keys = []
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key = line.split()[0]
            if ":" not in key:
                keys.append((key, line))
    return keys


def flat(args):
    runs = {}
    problems = []
    for item in args.run:
        name, _, folder = item.partition("=")
        if not folder:
            print(f"FAIL: --run takes NAME=FOLDER, not '{item}'")
            return 1
        try:
            runs[name] = read_run(name, folder)
        except Unreadable as error:
            problems.append(str(error))

    try:
        pending = pending_keys(args.pending)
    except OSError as error:
        problems.append(f"cannot read {args.pending}: {error.strerror}")
        pending = []

    lines = []
    header = ["run", "clocks", "setup", "setup TNS", "hold", "hold TNS",
              "t>s setup", "s>t setup", "t>s hold", "s>t hold"]
    lines.append("Flat timing of sge_top with every slice copy, slack in ps "
                 "(t>s: top to slice registers, s>t: slice to top registers).")
    lines.append("")
    lines.append("  ".join(f"{title:>10}" for title in header))
    for name, run in runs.items():
        cells = [name, run["clocks"]] + [f"{run[key]:.2f}" for key in FIGURES]
        lines.append("  ".join(f"{cell:>10}" for cell in cells))

    hold_runs = [name for name, run in runs.items() if run["corner"] in JUDGED["hold"][0]]
    if hold_runs:
        lines.append("")
        lines.append("Hold slack in ps between top and slice registers, by slice copy.")
        lines.append("")
        titles = ["copy"] + [f"t>s {name}" for name in hold_runs] + [f"s>t {name}" for name in hold_runs]
        width = max(len(title) for title in titles + list(runs[hold_runs[0]]["copies"]))
        lines.append("  ".join(f"{title:>{width}}" for title in titles))
        for copy in sorted(runs[hold_runs[0]]["copies"]):
            cells = [copy]
            for key in ["copy_top_to_slice_hold", "copy_slice_to_top_hold"]:
                for name in hold_runs:
                    figures = runs[name]["copies"].get(copy)
                    cells.append(f"{figures[key]:.2f}" if figures else "absent")
            lines.append("  ".join(f"{cell:>{width}}" for cell in cells))

    clocked = [name for name, run in runs.items() if run["clock_top"] and run["clock_slice"]]
    if clocked:
        lines.append("")
        lines.append("Core clock arrival in ps at the clock pins of top and slice registers, "
                     "midway between early and late.")
        lines.append("")
        titles = ["run", "top min", "top mean", "top max", "slice min", "slice mean", "slice max", "slice-top"]
        lines.append("  ".join(f"{title:>10}" for title in titles))
        for name in clocked:
            top, inside = runs[name]["clock_top"], runs[name]["clock_slice"]
            cells = [name] + [f"{value:.2f}" for value in top[1:] + inside[1:] + [inside[2] - top[2]]]
            lines.append("  ".join(f"{cell:>10}" for cell in cells))

    # Verdicts
    lines.append("")
    failed = bool(problems)
    for name, run in runs.items():
        if run["clocks"] != "propagated":
            lines.append(f"note: {name} ran with {run['clocks']} clocks, which is no sign-off result")
        if int(number(run["unannotated"], name)) != 0:
            failed = True
            drivers = ", ".join(run["unannotated_nets"])
            lines.append(f"FAIL: {name} has {run['unannotated']} loaded nets without parasitics "
                         f"(first drivers: {drivers})")
        for corners, keys in JUDGED.values():
            if run["corner"] not in corners:
                continue
            for key in keys:
                if run[key] >= 0:
                    continue
                item = f"{LEVEL}_flat_{key}_{run['mode']}_{run['corner']}"
                rows = [row for pattern, row in pending if fnmatch.fnmatchcase(item, pattern)]
                if not rows:
                    failed = True
                    lines.append(f"FAIL: {item} {run[key]:.2f} ps, not listed in {args.pending}")
                    continue
                # A row excuses a miss only down to the first figure that it gives.
                bound = ROW_FIGURE.search(rows[0].split(None, 1)[1] if " " in rows[0] else "")
                if not bound:
                    failed = True
                    lines.append(f"FAIL: {item} {run[key]:.2f} ps, listed without a figure: {rows[0]}")
                elif run[key] < float(bound.group(1)) - 0.005:
                    failed = True
                    lines.append(f"FAIL: {item} {run[key]:.2f} ps, beyond the listed {bound.group(1)} ps: {rows[0]}")
                else:
                    lines.append(f"open: {item} {run[key]:.2f} ps, listed: {rows[0]}")
    for problem in problems:
        lines.append(f"FAIL: {problem}")
    lines.append("flat timing: " + ("FAIL" if failed else "pass"))

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    return 1 if failed else 0


# ============================================================================
# Clock reports
# ============================================================================
CLOCK_ROW = re.compile(r"^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)" + r"\s+(-?[0-9.]+)" * 5 + r"\s*$")


def clock(args):
    rows = []
    problems = []
    for path in args.report:
        try:
            with open(path) as report:
                lines = [line.rstrip("\n") for line in report]
        except OSError as error:
            problems.append(f"cannot read {path}: {error.strerror}")
            continue
        if not lines or lines[-1].strip() != "end":
            problems.append(f"{path} is cut short (no closing 'end' line)")
            continue
        found = []
        for line in lines[:-1]:
            if not line.strip() or line.startswith("#") or line.split()[0] == "level":
                continue
            match = CLOCK_ROW.match(line)
            if not match:
                problems.append(f"{path}: cannot read '{line}'")
                continue
            found.append(match.groups())
        if not any(row[2] == "clk" and row[3] == "registers" for row in found):
            problems.append(f"{path} has no row for the registers on clk")
        rows.extend(found)

    lines = ["Clock arrival at clock pins in ps, midway between early and late, "
             "with skew (max - min) and the largest distance from the mean of "
             "all registers on the clock.", ""]
    titles = ["level", "corner", "clock", "group", "pins", "min", "mean", "max", "skew", "off mean"]
    widths = [9, 6, 8, 14, 7, 9, 9, 9, 9, 9]
    lines.append("  ".join(f"{title:<{width}}" if index < 4 else f"{title:>{width}}"
                           for index, (title, width) in enumerate(zip(titles, widths))))
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" if index < 4 else f"{cell:>{width}}"
                               for index, (cell, width) in enumerate(zip(row, widths))))
    for problem in problems:
        lines.append(f"FAIL: {problem}")
    lines.append("clock report: " + ("FAIL" if problems else "pass"))

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    flat_parser = commands.add_parser("flat", help="judge flat timing runs")
    flat_parser.add_argument("--run", action="append", required=True,
                             help="MODE_CORNER=FOLDER of one run, once for each run expected")
    flat_parser.add_argument("--pending", default="signoff/pending")
    flat_parser.add_argument("--out")

    clock_parser = commands.add_parser("clock", help="gather clock reports")
    clock_parser.add_argument("report", nargs="+", help="clock.txt of each level and corner")
    clock_parser.add_argument("--out")

    args = parser.parse_args()
    return flat(args) if args.command == "flat" else clock(args)


if __name__ == "__main__":
    sys.exit(main())
