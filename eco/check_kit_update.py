#!/usr/bin/env python3
# ============================================================================
# check_kit_update.py: updated kit files against the kit's own
# ============================================================================

import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path

import kit_update

SCALE         = Decimal("1.1")
RESOLUTION    = Decimal("1e-4")
SCALED_LAYERS = {f"M{number}" for number in range(1, 8)}
BANNED_VT     = "_SL"

# The classes by the kit's naming, which the update derives from Liberty
# instead. The two must name the same cells.
COMPLEX_NAME    = re.compile(r"^(AOI|OAI)(\d+)x")
SCAN_FLOP_NAME  = re.compile(r"^SDF")
CLOCK_GATE_NAME = re.compile(r"^ICG")


class Findings:
    def __init__(self):
        self.failures = []

    def fail(self, what, text):
        self.failures.append(f"{what}: {text}")

    def some(self, what, items, text, shown=8):
        if items:
            listed = ", ".join(items[:shown]) + (f" and {len(items) - shown} more" if len(items) > shown else "")
            self.fail(what, f"{text}: {listed}")


# ============================================================================
# Numbers
# ============================================================================
def half_unit(token):
    """Half a unit in the last printed digit of a number."""
    return Decimal(1).scaleb(Decimal(token).as_tuple().exponent) / 2


# A value printed with too few digits can round the whole update away, as
# M1's placeholder of 1e-10 would if printed alike, so a raised value must
# also be right to one part in 10,000.
def scaled_right(old, new):
    exact = Decimal(old) * SCALE
    error = abs(Decimal(new) - exact)
    return error <= half_unit(new) and (exact == 0 or error / abs(exact) <= RESOLUTION)


def same_value(old, new):
    return Decimal(old) == Decimal(new)


# ============================================================================
# Extraction rules
# ============================================================================
# Only the test cases carry comment lines, which the rules reader would not
# take, so they are left out on both sides.
def uncommented(path):
    """Lines without comments, and the number of each in the file."""
    kept = [(number, line) for number, line in enumerate(Path(path).read_text().splitlines(), 1)
            if not line.startswith("#")]
    return [line for _, line in kept], [number for number, _ in kept]


def check_rules(kit_file, new_file, findings):
    what = f"rules {new_file}"
    old_lines, _ = uncommented(kit_file)
    new_lines, numbers = uncommented(new_file)
    if len(old_lines) != len(new_lines):
        findings.fail(what, f"{len(new_lines)} lines, the kit's have {len(old_lines)}")
        return
    try:
        old_rows = {index: (metal, kind, tokens) for index, metal, kind, tokens in kit_update.rule_rows(old_lines)}
        new_rows = {index: tokens for index, _, _, tokens in kit_update.rule_rows(new_lines)}
    except ValueError as error:
        findings.fail(what, str(error))
        return
    if old_rows.keys() != new_rows.keys():
        findings.fail(what, "the tables differ in shape from the kit's")
        return

    # Text outside the tables
    other = [str(numbers[index]) for index, (old, new) in enumerate(zip(old_lines, new_lines))
             if index not in old_rows and old.split() != new.split()]
    findings.some(what, other, "lines outside the tables differ from the kit's")

    # Table rows, by metal
    checked = {}
    wrong = []
    for index, (metal, kind, old) in sorted(old_rows.items()):
        new = new_rows[index]
        counts = checked.setdefault(metal, [0, 0])
        for column, (old_value, new_value) in enumerate(zip(old, new)):
            capacitance = kind != "RESOVER" and column in (1, 2)
            if capacitance and f"M{metal}" in SCALED_LAYERS:
                right = scaled_right(old_value, new_value)
                counts[0] += Decimal(old_value) != 0
            else:
                right = same_value(old_value, new_value)
                counts[1] += 1
            if not right:
                wrong.append(f"line {numbers[index]} column {column + 1} ({old_value} to {new_value})")
    findings.some(what, wrong, "values off the update")

    print(f"rules: {len(old_rows)} table rows")
    for metal, (scaled, kept) in sorted(checked.items()):
        rule = f"x{SCALE}" if f"M{metal}" in SCALED_LAYERS else "kept"
        print(f"  metal {metal:<3} {rule:<5} {scaled:>5} capacitance values raised, {kept:>5} values kept")
    if not any(checked.get(int(layer[1:]), [0])[0] for layer in SCALED_LAYERS):
        findings.fail(what, "the kit's rules hold no capacitance to raise")


# ============================================================================
# Layer RC
# ============================================================================
def commands(path):
    found = {}
    for _, command, target, options in kit_update.layer_rc_commands(path):
        if command:
            found[(command, target)] = options
    return found


def check_layer_rc(kit_file, new_file, findings):
    what = f"layer RC {new_file}"
    old, new = commands(kit_file), commands(new_file)
    findings.some(what, [" ".join(key) for key in old.keys() - new.keys()], "commands missing")
    findings.some(what, [" ".join(key) for key in new.keys() - old.keys()], "commands not in the kit")
    for key in sorted(old.keys() & new.keys()):
        command, target = key
        raised = command == "set_wire_rc" or target in SCALED_LAYERS
        if old[key].keys() != new[key].keys():
            findings.fail(what, f"{command} {target} has other options than the kit's")
            continue
        for option, value in old[key].items():
            if option == "-capacitance" and raised:
                right = scaled_right(value, new[key][option])
            elif option in ("-capacitance", "-resistance"):
                right = same_value(value, new[key][option])
            else:
                right = value == new[key][option]
            if not right:
                rule = f"x{SCALE}" if option == "-capacitance" and raised else "kept"
                findings.fail(what, f"{command} {target} {option} {new[key][option]}, from {value} ({rule})")
        print(f"  {command:<13} {target:<8} {'raised' if raised and '-capacitance' in old[key] else 'kept'}")


# ============================================================================
# Banned cells
# ============================================================================
def expected_bans(cells):
    """{class: names} by the kit's naming and the Liberty input count."""
    expected = {kind: set() for kind in kit_update.CLASSES}
    mismatched = []
    for (name, _), cell in cells.items():
        complex_gate = COMPLEX_NAME.match(name)
        if complex_gate:
            named_inputs = sum(int(digit) for digit in complex_gate.group(2))
            if named_inputs != len(cell.inputs):
                mismatched.append(f"{name} ({len(cell.inputs)} inputs)")
            if len(cell.inputs) >= kit_update.MIN_COMPLEX_INPUTS:
                expected["complex"].add(name)
        elif name.endswith(BANNED_VT) and SCAN_FLOP_NAME.match(name):
            expected["scan_flop"].add(name)
        elif name.endswith(BANNED_VT) and CLOCK_GATE_NAME.match(name):
            expected["clock_gate"].add(name)
    return expected, mismatched


def read_list(path, findings):
    lines = Path(path).read_text().splitlines()
    names = [line.strip() for line in lines if line.strip() and not line.startswith("#")]
    if names != sorted(set(names)):
        findings.fail(f"banned list {path}", "names are not sorted and unique")
    return names


def read_dont_use(path, findings):
    match = re.search(r"^set eco_dont_use \{([^}]*)\}", Path(path).read_text(), re.M)
    if not match:
        findings.fail(f"dont-use {path}", "no 'set eco_dont_use {...}'")
        return []
    return match.group(1).split()


def check_banned(cells, banned_file, dont_use_file, findings):
    what = f"banned list {banned_file}"
    expected, mismatched = expected_bans(cells)
    findings.some("kit", mismatched, "AOI or OAI cells whose name and Liberty disagree on inputs")
    listed = read_list(banned_file, findings)
    all_expected = set().union(*expected.values())
    findings.some(what, sorted(all_expected - set(listed)), "banned cells missing")
    findings.some(what, sorted(set(listed) - all_expected), "cells listed that no class bans")
    for kind in kit_update.CLASSES:
        present = sorted(set(listed) & expected[kind])
        print(f"  {kit_update.CLASS_TITLES[kind]:<36} {len(present):>4} listed of {len(expected[kind]):>4}")
        if not present:
            findings.fail(what, f"no cell of the class '{kit_update.CLASS_TITLES[kind]}'")

    dont_use = read_dont_use(dont_use_file, findings)
    if sorted(dont_use) != sorted(listed):
        findings.fail(f"dont-use {dont_use_file}", f"{len(dont_use)} cells, not the {len(listed)} of the banned list")


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="check the updated kit files against the kit")
    parser.add_argument("--kit", required=True, help="kit folder")
    parser.add_argument("--update", required=True, help="folder that kit_update.py wrote")
    parser.add_argument("--banned", help="banned list in place of the folder's")
    parser.add_argument("--dont-use", help="dont-use file in place of the folder's")
    parser.add_argument("--rules", help="extraction rules in place of the folder's")
    parser.add_argument("--layer-rc", help="layer RC file in place of the folder's")
    parser.add_argument("--families", nargs="+", default=kit_update.FAMILIES)
    parser.add_argument("--vts", nargs="+", default=kit_update.VTS)
    parser.add_argument("--extra-vts", nargs="*", default=kit_update.EXTRA_VTS)
    parser.add_argument("--corners", nargs="+", default=kit_update.CORNERS)
    parser.add_argument("--jobs", type=int, default=1, help="processes reading Liberty, 4 at most")
    args = parser.parse_args()

    kit, update = Path(args.kit), Path(args.update)
    files = {
        "banned":       Path(args.banned or update / kit_update.BANNED_FILE),
        "dont_use":     Path(args.dont_use or update / kit_update.DONT_USE_FILE),
        "rules":        Path(args.rules or update / kit_update.RULES_FILE),
        "layer_rc":     Path(args.layer_rc or update / kit_update.LAYER_RC_FILE),
        "kit rules":    kit / kit_update.RULES_FILE,
        "kit layer RC": kit / "setRC.tcl",
    }
    missing = [str(path) for path in files.values() if not path.is_file()]
    if missing:
        print(f"check_kit_update: FAIL, missing {', '.join(missing)}")
        return 1

    findings = Findings()
    check_rules(files["kit rules"], files["rules"], findings)
    print("layer RC:")
    check_layer_rc(files["kit layer RC"], files["layer_rc"], findings)
    print("banned cells:")
    try:
        cells, _ = kit_update.read_kit_cells(kit, max(1, min(args.jobs, 4)), families=args.families,
                                             vts=args.vts, extra_vts=args.extra_vts, corners=args.corners)
    except (OSError, ValueError) as error:
        findings.fail("kit", str(error))
    else:
        check_banned(cells, files["banned"], files["dont_use"], findings)

    for failure in findings.failures:
        print(f"FAIL {failure}")
    if findings.failures:
        print(f"check_kit_update: FAIL, {len(findings.failures)} findings")
        return 1
    print("check_kit_update: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
