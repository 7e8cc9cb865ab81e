#!/usr/bin/env python3
# ============================================================================
# count_changes.py: instances that an ECO changed in a level
# ============================================================================

import argparse
import fnmatch
import json
import re
import sys

LIMIT_PERCENT     = 8.0
PHYSICAL_MASTERS  = ("TAPCELL*", "FILLER*", "DECAP*")
SIGNOFF_FIGURES   = ("cells_added", "cells_removed", "cells_resized", "cells_moved")

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


# ============================================================================
# Readers
# ============================================================================
class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.instances = {}


def read_def(path):
    """Design name, units and {instance: (master, place)} of a DEF, where
    place is (x, y, orientation) or None when unplaced."""
    layout = Layout(path)
    statement = []
    declared = None
    inside = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not inside:
                if words[:1] == ["DESIGN"] and len(words) > 1:
                    layout.design = words[1]
                elif words[:2] == ["UNITS", "DISTANCE"]:
                    layout.units = words[3]
                elif words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(" ".join(statement).strip())
            statement = []
            if not match:
                raise ValueError(f"{path}: cannot read a component near '{line.strip()}'")
            name, master, rest = match.groups()
            placed = PLACEMENT.search(rest)
            layout.instances[name] = (master, placed.groups() if placed else None)
    if declared is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    if declared != len(layout.instances):
        raise ValueError(f"{path}: {len(layout.instances)} components read, {declared} declared")
    return layout


def physical_masters_of_lef(paths):
    """Masters whose pins are all supplies: fill, decap and taps."""
    physical = set()
    for path in paths:
        master = None
        signal = False
        pin_use = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master, signal = words[1], False
            elif words[:1] == ["PIN"]:
                pin_use = "SIGNAL"
            elif words[:1] == ["USE"] and pin_use is not None:
                pin_use = words[1].rstrip(";")
            elif words[:1] == ["END"] and len(words) > 1 and pin_use is not None and words[1] != master:
                signal |= pin_use not in ("POWER", "GROUND")
                pin_use = None
            elif words[:1] == ["END"] and master and words[1:2] == [master]:
                if not signal:
                    physical.add(master)
                master = None
    return physical


# ============================================================================
# Comparison
# ============================================================================
def split_physical(layout, physical):
    design, fill = {}, {}
    for name, (master, place) in layout.instances.items():
        is_physical = master in physical or any(fnmatch.fnmatchcase(master, pattern) for pattern in PHYSICAL_MASTERS)
        (fill if is_physical else design)[name] = (master, place)
    return design, fill


def compare(before, after):
    common = before.keys() & after.keys()
    changes = {
        "added":   sorted(after.keys() - before.keys()),
        "removed": sorted(before.keys() - after.keys()),
        "resized": sorted(name for name in common if before[name][0] != after[name][0]),
        "moved":   sorted(name for name in common if before[name][1] != after[name][1]),
    }
    changed = set().union(*changes.values())
    return changes, changed


def describe(instance, kind):
    if instance is None:
        return "-"
    master, place = instance
    if kind != "moved":
        return master
    return " ".join(place) if place else "unplaced"


def signoff_figures(path):
    figures = json.load(open(path)).get("figures", {})
    return {name: figures.get(name) for name in SIGNOFF_FIGURES}


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="count the instances that an ECO changed")
    parser.add_argument("frozen", help="DEF of the frozen level")
    parser.add_argument("eco", help="DEF of the same level after the ECO")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT,
                        help="highest share of the frozen instances that may change, in percent")
    parser.add_argument("--lef", nargs="*", default=[], help="cell LEFs that tell physical-only masters")
    parser.add_argument("--signoff-report", help="report.json of the ECO's sign-off, for its [frozen] figures")
    parser.add_argument("--kept", nargs="*", default=[],
                        help="masters whose instances must keep their master and place, such as hardened blocks")
    parser.add_argument("--shown", type=int, default=10, help="instances listed of each kind")
    args = parser.parse_args()

    try:
        frozen, eco = read_def(args.frozen), read_def(args.eco)
    except (OSError, ValueError) as error:
        print(f"count_changes: FAIL, {error}")
        return 1
    if frozen.design != eco.design or frozen.units != eco.units:
        print(f"count_changes: FAIL, {args.frozen} holds {frozen.design} at {frozen.units} units, "
              f"{args.eco} {eco.design} at {eco.units}")
        return 1

    # Filler, decap and tap cells carry no logic and are laid again around
    # every changed cell, so they would measure the fill pass and not the
    # design change. They are counted apart, as the sign-off's figures do.
    physical = physical_masters_of_lef(args.lef)
    frozen_design, frozen_fill = split_physical(frozen, physical)
    eco_design, eco_fill = split_physical(eco, physical)
    if not frozen_design:
        print(f"count_changes: FAIL, {args.frozen} holds no design instance")
        return 1
    changes, changed = compare(frozen_design, eco_design)
    fill_changes, fill_changed = compare(frozen_fill, eco_fill)

    # Report
    share = 100 * len(changed) / len(frozen_design)
    print(f"level {frozen.design}: {len(frozen_design)} design instances frozen, {len(eco_design)} after the ECO")
    print(f"{'':<16} {'design':>8} {'physical':>9}")
    for kind in changes:
        print(f"{kind:<16} {len(changes[kind]):>8} {len(fill_changes[kind]):>9}")
    print(f"{'changed':<16} {len(changed):>8} {len(fill_changed):>9}")
    print(f"share of the frozen design instances: {share:.2f}% (limit {args.limit:g}%)")
    for kind, names in changes.items():
        for name in names[:args.shown]:
            before, after = frozen_design.get(name), eco_design.get(name)
            print(f"  {kind:<8} {name}: {describe(before, kind)} to {describe(after, kind)}")
        if len(names) > args.shown:
            print(f"  {kind:<8} and {len(names) - args.shown} more")

    if args.signoff_report:
        try:
            figures = signoff_figures(args.signoff_report)
        except (OSError, ValueError) as error:
            print(f"count_changes: FAIL, {error}")
            return 1
        print("sign-off [frozen]: " + ", ".join(f"{name} {value if value is not None else 'absent'}"
                                                for name, value in figures.items()))

    # Blocks that the ECO must not move. The sign-off's [frozen] check has
    # no item for them alone when the placement of other cells may change.
    kept = sorted(name for name, (master, place) in frozen_design.items() if master in args.kept)
    missing = [master for master in args.kept if not any(frozen_design[name][0] == master for name in kept)]
    if missing:
        print(f"count_changes: FAIL, no instance of {', '.join(missing)} in {args.frozen}")
        return 1
    kept_changed = [name for name in kept if frozen_design[name] != eco_design.get(name)]
    if args.kept:
        print(f"kept instances of {', '.join(args.kept)}: {len(kept)}, changed {len(kept_changed)}")
    if kept_changed:
        for name in kept_changed[:args.shown]:
            print(f"  kept     {name}: {frozen_design[name]} to {eco_design.get(name)}")
        print(f"count_changes: FAIL, {len(kept_changed)} kept instances changed or moved")
        return 1

    if share > args.limit:
        print(f"count_changes: FAIL, {len(changed)} of {len(frozen_design)} instances changed ({share:.2f}%)")
        return 1
    print(f"count_changes: PASS, {len(changed)} of {len(frozen_design)} instances changed ({share:.2f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
