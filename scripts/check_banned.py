#!/usr/bin/env python3
# ============================================================================
# check_banned.py: banned cells in a gate-level netlist
# ============================================================================

import argparse
import re
import sys
from collections import Counter

# An instance statement starts with its master and its name. Escaped names
# end at the first blank.
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "endmodule", "function", "task", "always", "initial"}


def read_banned(path):
    names = set()
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            names.add(line)
    return names


def main():
    parser = argparse.ArgumentParser(description="list instances of banned cells in a netlist")
    parser.add_argument("netlist", help="flat gate-level Verilog netlist")
    parser.add_argument("--banned", required=True, help="banned cells, one a line")
    parser.add_argument("--shown", type=int, default=50, help="instances listed at most")
    args = parser.parse_args()

    try:
        banned = read_banned(args.banned)
        text = open(args.netlist).read()
    except OSError as error:
        print(f"check_banned: FAIL, {error}")
        return 1
    if not banned:
        print(f"check_banned: FAIL, no cell in {args.banned}")
        return 1
    if "endmodule" not in text:
        print(f"check_banned: FAIL, {args.netlist} holds no whole module")
        return 1

    # Instances
    masters = Counter()
    found = []
    for match in INSTANCE.finditer(text):
        master, name = match.groups()
        if master in KEYWORDS:
            continue
        masters[master] += 1
        if master in banned:
            found.append((name, master))
    total = sum(masters.values())
    if not total:
        print(f"check_banned: FAIL, no instance in {args.netlist}")
        return 1

    # Report
    print(f"{args.netlist}: {total} instances of {len(masters)} masters, {len(banned)} cells banned")
    if not found:
        print("check_banned: PASS, no banned instance")
        return 0
    for master, count in sorted(Counter(master for _, master in found).items()):
        print(f"  {master:<28} {count:>6}")
    for name, master in found[:args.shown]:
        print(f"  {name} {master}")
    if len(found) > args.shown:
        print(f"  and {len(found) - args.shown} more")
    print(f"check_banned: FAIL, {len(found)} banned instances")
    return 1


if __name__ == "__main__":
    sys.exit(main())
