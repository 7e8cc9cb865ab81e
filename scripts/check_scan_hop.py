#!/usr/bin/env python3
# ============================================================================
# check_scan_hop.py: chain 0's lockup latch hop timed in shift
# ============================================================================

import argparse
import re
import sys
from decimal import Decimal

LAUNCH_CLOCK  = "apb_pclk"
CAPTURE_CLOCK = "clk"

# Report lines, each with its delay and time columns or the time alone
NUMBER     = r"(-?\d+\.\d+)"
TWO_VALUES = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+(.*\S)\s*$")
ONE_VALUE  = re.compile(rf"^\s*{NUMBER}\s+(.*\S)\s*$")
PIN        = re.compile(r"^[\^v] \S+ \(\S+\)$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
TERMS = {
    "clock network delay (ideal)", "clock network delay (propagated)", "clock uncertainty",
    "clock reconvergence pessimism", "clock source latency", "library setup time", "library hold time",
    "data arrival time", "data required time", "slack (MET)", "slack (VIOLATED)",
    "time borrowed from startpoint", "time given to startpoint", "max_delay", "min_delay",
}
# A long name puts the kind of start or end point on a line of its own.
HEADERS = {
    "start": re.compile(r"^Startpoint: (\S+)(?: \((.+)\))?$"),
    "end":   re.compile(r"^Endpoint: (\S+)(?: \((.+)\))?$"),
    "group": re.compile(r"^Path Group: (.+)$"),
    "type":  re.compile(r"^Path Type: (max|min)$"),
}
POINT_KIND = re.compile(r"^\s+\((.+)\)$")
RULE    = re.compile(r"^-+$")
COLUMNS = re.compile(r"^\s*Delay\s+Time\s+Description\s*$")
CLOCK_ROW = re.compile(rf"^(\S+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}$")


def read_lines(path, problems):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        problems.append(f"cannot read {path}: {error.strerror}")
        return None


# ============================================================================
# Chain and clocks
# ============================================================================
def read_chain(path, problems):
    lines = read_lines(path, problems)
    if lines is None:
        return None
    chain = {}
    known = len(problems)
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 2 or fields[0] not in ("apb_flops", "latch", "head") or fields[0] in chain:
            problems.append(f"{path} line {number} is not read: '{line}'")
            continue
        chain[fields[0]] = fields[1]
    for key in ("apb_flops", "latch", "head"):
        if key not in chain:
            problems.append(f"{path} names no {key}")
    if len(problems) > known:
        return None
    if not chain["apb_flops"].isdigit() or int(chain["apb_flops"]) < 1:
        problems.append(f"{path}: chain 0 meets its lockup latch after {chain['apb_flops']} APB flops, not one or more")
    return chain


def read_clocks(path, problems):
    lines = read_lines(path, problems)
    if lines is None:
        return None
    clocks = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or RULE.match(line) or line.split() == ["Clock", "Period", "Waveform"]:
            continue
        row = CLOCK_ROW.match(line)
        if not row:
            problems.append(f"{path} line {number} is not read: '{line}'")
            continue
        clocks[row.group(1)] = tuple(Decimal(value) for value in row.groups()[1:])
    for name in (LAUNCH_CLOCK, CAPTURE_CLOCK):
        if name not in clocks:
            problems.append(f"{path} has no clock {name}")
    return clocks


# ============================================================================
# Path reports
# ============================================================================
def read_path(path, problems):
    lines = read_lines(path, problems)
    if lines is None:
        return None
    found = {"headers": {}, "clock_edges": [], "terms": {}, "paths": 0, "arrival_seen": False}
    waiting = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if waiting:
            kind = POINT_KIND.match(line)
            if kind:
                found["headers"][waiting] = (found["headers"][waiting][0], kind.group(1))
                waiting = None
                continue
            problems.append(f"{path} line {number} should give the kind of the {waiting} point: '{line}'")
            waiting = None
        if not text or RULE.match(text) or COLUMNS.match(line):
            continue
        if text == "No paths found.":
            continue
        header = next((key for key, pattern in HEADERS.items() if pattern.match(text)), None)
        if header:
            if header == "start":
                found["paths"] += 1
            found["headers"][header] = HEADERS[header].match(text).groups()
            if header in ("start", "end") and found["headers"][header][1] is None:
                waiting = header
            continue
        values = TWO_VALUES.match(line)
        if values:
            time, description = Decimal(values.group(2)), values.group(3)
        else:
            values = ONE_VALUE.match(line)
            if not values:
                problems.append(f"{path} line {number} is not read: '{line}'")
                continue
            time, description = Decimal(values.group(1)), values.group(2)
        edge = CLOCK_EDGE.match(description)
        if edge:
            side = "capture" if found["arrival_seen"] else "launch"
            found["clock_edges"].append((side, edge.group(1), edge.group(2), time))
        elif description in TERMS:
            found["terms"].setdefault(description, time)
            if description == "data arrival time":
                found["arrival_seen"] = True
        elif not PIN.match(description):
            problems.append(f"{path} line {number} is not read: '{line}'")
    if waiting:
        problems.append(f"{path} ends before the kind of the {waiting} point")
    return found


def judge(check, found, chain, half_period, path, problems):
    kind = {"setup": "max", "hold": "min"}[check]
    if found["paths"] != 1:
        problems.append(f"{path}: {found['paths']} {check} paths from {chain['latch']} to {chain['head']}, "
                        "not one, so the hop is unconstrained or false")
        return None
    headers = found["headers"]
    start, start_kind = headers["start"]
    end, end_kind = headers.get("end", ("", ""))
    start_kind, end_kind = start_kind or "", end_kind or ""
    if start != chain["latch"] or f"level-sensitive latch clocked by {LAUNCH_CLOCK}" not in start_kind:
        problems.append(f"{path}: starts at {start} ({start_kind}), not at the latch {chain['latch']} on {LAUNCH_CLOCK}")
    if end != chain["head"] or f"flip-flop clocked by {CAPTURE_CLOCK}" not in end_kind:
        problems.append(f"{path}: ends at {end} ({end_kind}), not at the flop {chain['head']} on {CAPTURE_CLOCK}")
    if headers.get("type", ("",))[0] != kind:
        problems.append(f"{path}: path type is not {kind}")
    if headers.get("group", ("",))[0] == "path delay" or {"max_delay", "min_delay"} & found["terms"].keys():
        problems.append(f"{path}: the {check} path is bounded by an exception, not by the clocks")
    for term in (f"library {check} time", "data arrival time", "data required time"):
        if term not in found["terms"]:
            problems.append(f"{path}: no '{term}' line")
    if not any(term.startswith("slack") for term in found["terms"]):
        problems.append(f"{path}: no slack line")

    launch = [edge for edge in found["clock_edges"] if edge[0] == "launch"]
    capture = [edge for edge in found["clock_edges"] if edge[0] == "capture"]
    if len(launch) != 1 or launch[0][1] != LAUNCH_CLOCK:
        problems.append(f"{path}: launched by {[edge[1] for edge in launch]}, not by {LAUNCH_CLOCK} alone")
        return None
    if len(capture) != 1 or capture[0][1] != CAPTURE_CLOCK or capture[0][2] != "rise":
        problems.append(f"{path}: captured by {[edge[1:3] for edge in capture]}, not by the rising edge of {CAPTURE_CLOCK}")
        return None

    # The latch opens half a period before the rising edge that takes its bit.
    window = capture[0][3] - launch[0][3] if check == "setup" else launch[0][3] - capture[0][3]
    if window != half_period:
        problems.append(f"{path}: {LAUNCH_CLOCK} {launch[0][2]} at {launch[0][3]} and {CAPTURE_CLOCK} rise at "
                        f"{capture[0][3]} leave {window} ps for {check}, not half the period ({half_period:.3f} ps)")
    slack = next((time for term, time in found["terms"].items() if term.startswith("slack")), None)
    return window, slack


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Judges the shift timing of chain 0's lockup latch hop.")
    parser.add_argument("folder", help="the folder that flow/scan_hop.tcl wrote")
    folder = parser.parse_args().folder

    problems = []
    chain = read_chain(f"{folder}/chain.txt", problems)
    clocks = read_clocks(f"{folder}/clocks.rpt", problems)
    reports = {check: read_path(f"{folder}/{check}.rpt", problems) for check in ("setup", "hold")}

    results = {}
    if chain and clocks and CAPTURE_CLOCK in clocks and None not in reports.values():
        half_period = clocks[CAPTURE_CLOCK][0] / 2
        for check, found in reports.items():
            results[check] = judge(check, found, chain, half_period, f"{folder}/{check}.rpt", problems)

    for check, result in results.items():
        if result:
            window, slack = result
            print(f"{check:5s}  {chain['latch']} ({LAUNCH_CLOCK}) to {chain['head']} ({CAPTURE_CLOCK}): "
                  f"{window} ps between the edges, slack {slack} ps")
    for problem in problems:
        print(f"FAIL  {problem}")
    print("scan hop: " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
