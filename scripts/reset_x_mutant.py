#!/usr/bin/env python3
# ============================================================================
# reset_x_mutant.py: RTL copy with one reset removed
# ============================================================================

import argparse
import re
import shutil
import sys
from pathlib import Path

RESET_BRANCH = re.compile(r"^\s*if \(!rst_n\) begin\s*$")
ASSIGNMENT   = re.compile(r"^\s*\w+\s*<=.*;\s*$")


def read_cases(path):
    cases = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"{path}:{number}: expected four tab-separated fields")
        name, rtl_file, reset_line, output = (field.strip() for field in fields)
        cases[name] = (rtl_file, reset_line, output)
    return cases


def in_reset_arm(lines, index):
    above = index - 1
    while above >= 0 and ASSIGNMENT.match(lines[above]):
        above -= 1
    return above >= 0 and RESET_BRANCH.match(lines[above]) is not None


# The line must stand once in the reset arms of the file, so that removing
# it loses exactly that flop's reset.
def remove_reset(path, reset_line):
    lines = path.read_text().splitlines(keepends=True)
    original_count = len(lines)
    hits = [index for index, line in enumerate(lines)
            if line.strip() == reset_line and in_reset_arm(lines, index)]
    if len(hits) != 1:
        sys.exit(f"{path}: '{reset_line}' found {len(hits)} times in reset arms, expected once")

    index = hits[0]
    del lines[index]
    path.write_text("".join(lines))

    edited = path.read_text().splitlines(keepends=True)
    left = [index for index, line in enumerate(edited)
            if line.strip() == reset_line and in_reset_arm(edited, index)]
    if left or len(edited) != original_count - 1:
        sys.exit(f"{path}: the edit did not apply")
    return index + 1


def main():
    parser = argparse.ArgumentParser(description="Build an RTL copy with one reset removed.")
    parser.add_argument("name", nargs="?", help="mutant to build")
    parser.add_argument("--cases", type=Path, default=Path("tests/cases/reset_x/mutants.tsv"))
    parser.add_argument("--list", type=Path, default=Path("tb/sge_reset_x_tb.f"))
    parser.add_argument("--rtl", type=Path, default=Path("rtl"))
    parser.add_argument("--out", type=Path, default=Path("build/reset_x"))
    parser.add_argument("--names", action="store_true", help="print the mutants' names and stop")
    arguments = parser.parse_args()

    cases = read_cases(arguments.cases)
    if arguments.names:
        print(" ".join(cases))
        return
    if arguments.name not in cases:
        sys.exit(f"unknown mutant '{arguments.name}', known: {' '.join(cases)}")
    rtl_file, reset_line, output = cases[arguments.name]

    # fresh copy of the RTL
    folder = arguments.out / arguments.name
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(arguments.rtl, folder / "rtl")

    line_number = remove_reset(folder / "rtl" / rtl_file, reset_line)

    # source list pointing at the copy
    prefix = arguments.rtl.as_posix().rstrip("/") + "/"
    entries = []
    for line in arguments.list.read_text().splitlines():
        if line.startswith(prefix):
            line = (folder / "rtl").as_posix() + "/" + line[len(prefix):]
        entries.append(line)
    mutated = (folder / "rtl" / rtl_file).as_posix()
    if mutated not in entries:
        sys.exit(f"{arguments.list}: {rtl_file} is not listed")
    (folder / "sge_reset_x_tb.f").write_text("\n".join(entries) + "\n")

    (folder / "expect.txt").write_text(output + "\n")
    print(f"{arguments.name}: removed '{reset_line}' at {rtl_file}:{line_number}, "
          f"{output} must turn unknown", file=sys.stderr)
    print(output)


if __name__ == "__main__":
    main()
