#!/usr/bin/env python3
# ============================================================================
# cell_mix.py: cells by unit, Vt mix and banned cells
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

SLVT_LIMIT = 0.32

# Cell instances of the kit, by master and instance name. Escaped names end
# at the first blank.
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(L|SL|R))\s+(\\\S+|\w+)\s*\(", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPLEX = re.compile(r"^(AOI|OAI)(\d+)x")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")


def unit_of(name):
    name = name.lstrip("\\")
    for separator in "./":
        if separator in name:
            head = name.split(separator, 1)[0]
            return re.sub(r"\[\d+\]$", "", head)
    return "(top)"


def banned_kind(master, vt):
    match = COMPLEX.match(master)
    if match and sum(int(digit) for digit in match.group(2)) >= 5:
        return f"{match.group(1)} of 5+ inputs"
    if vt == "SL" and SCAN_FLOP.match(master):
        return "SLVT scan flop"
    if vt == "SL" and CLOCK_GATE.match(master):
        return "SLVT clock gate"
    return None


def main():
    parser = argparse.ArgumentParser(description="cells by unit, Vt mix and banned cells")
    parser.add_argument("netlist", help="flat Verilog netlist")
    parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT,
                        help="highest share of SLVT cells")
    args = parser.parse_args()

    text = open(args.netlist).read()
    units = defaultdict(Counter)
    banned = Counter()
    for match in INSTANCE.finditer(text):
        master, vt, name = match.groups()
        if PHYSICAL.match(master):
            continue
        unit = units[unit_of(name)]
        unit["cells"] += 1
        unit[vt] += 1
        kind = banned_kind(master, vt)
        if kind:
            banned[kind] += 1
            unit["banned"] += 1

    total = Counter()
    for counts in units.values():
        total.update(counts)
    if not total["cells"]:
        print(f"cell_mix: no kit cells in {args.netlist}")
        return 1

    # Units
    print(f"{'unit':<16} {'cells':>8} {'share':>7} {'SLVT':>7} {'banned':>7}")
    for name, counts in sorted(units.items(), key=lambda item: -item[1]["cells"]):
        print(f"{name:<16} {counts['cells']:>8} {100 * counts['cells'] / total['cells']:>6.1f}% "
              f"{100 * counts['SL'] / counts['cells']:>6.1f}% {counts['banned']:>7}")
    print(f"{'total':<16} {total['cells']:>8}")

    # Vt mix
    share = total["SL"] / total["cells"]
    print()
    print(f"{'LVT':<24} {total['L']:>8} {100 * total['L'] / total['cells']:>6.1f}%")
    print(f"{'SLVT':<24} {total['SL']:>8} {100 * share:>6.1f}%  (limit {100 * args.slvt_limit:.0f}%)")
    if total["R"]:
        print(f"{'RVT':<24} {total['R']:>8} {100 * total['R'] / total['cells']:>6.1f}%")

    # Cells the kit update bans
    print()
    for kind in ("AOI of 5+ inputs", "OAI of 5+ inputs", "SLVT scan flop", "SLVT clock gate"):
        print(f"{'banned ' + kind:<24} {banned[kind]:>8}")
    print(f"{'banned total':<24} {sum(banned.values()):>8} "
          f"{100 * sum(banned.values()) / total['cells']:>6.1f}%")

    if share > args.slvt_limit:
        print(f"cell_mix: FAIL, SLVT share {100 * share:.1f}% over {100 * args.slvt_limit:.0f}%")
        return 1
    print("cell_mix: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
