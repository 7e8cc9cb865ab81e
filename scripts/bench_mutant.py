#!/usr/bin/env python3
# ============================================================================
# bench_mutant.py: RTL copy with one line mutated, for the testbench
# ============================================================================
# Each case of tests/cases/bench_mutants/mutants.tsv names a line of the RTL
# and the line that replaces it. The copy is written under --out/NAME with a
# source list that reads the mutated file in place of the project's, and
# case.txt gives the bench test that must fail (first line) and the text
# that its log must show (second line).

import argparse
import shutil
import sys
from pathlib import Path


def read_cases(path):
    cases = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"{path}:{number}: expected six tab-separated fields, found {len(fields)}")
        name, rtl_file, old, new, test, expect = (field.strip() for field in fields)
        if not all((name, rtl_file, old, new, test, expect)) or old == new:
            sys.exit(f"{path}:{number}: empty field, or a line that the mutant does not change")
        if name in cases:
            sys.exit(f"{path}:{number}: mutant '{name}' is listed twice")
        cases[name] = (rtl_file, old, new, test, expect)
    if not cases:
        sys.exit(f"{path}: no mutant listed")
    return cases


# The line must stand once in the file, so that the copy differs from the
# RTL in exactly that line.
def mutate(path, old, new):
    lines = path.read_text().splitlines(keepends=True)
    hits = [index for index, line in enumerate(lines) if line.strip() == old]
    if len(hits) != 1:
        sys.exit(f"{path}: '{old}' found {len(hits)} times, expected once")
    index = hits[0]
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + new + "\n"
    path.write_text("".join(lines))

    edited = path.read_text().splitlines()
    changed = [k for k, line in enumerate(edited) if line.strip() == new]
    if len(edited) != len(lines) or index not in changed or any(line.strip() == old for line in edited):
        sys.exit(f"{path}: the edit did not apply")
    return index + 1


def main():
    parser = argparse.ArgumentParser(description="Build an RTL copy with one line mutated.")
    parser.add_argument("name", nargs="?", help="mutant to build")
    parser.add_argument("--cases", type=Path, default=Path("tests/cases/bench_mutants/mutants.tsv"))
    parser.add_argument("--list", type=Path, default=Path("tb/sge_tb.f"))
    parser.add_argument("--rtl", type=Path, default=Path("rtl"))
    parser.add_argument("--out", type=Path, default=Path("build/bench_mutants"))
    parser.add_argument("--names", action="store_true", help="print the mutants' names and stop")
    arguments = parser.parse_args()

    cases = read_cases(arguments.cases)
    if arguments.names:
        print(" ".join(cases))
        return
    if arguments.name not in cases:
        sys.exit(f"unknown mutant '{arguments.name}', known: {' '.join(cases)}")
    rtl_file, old, new, test, expect = cases[arguments.name]

    # fresh copy of the RTL
    folder = arguments.out / arguments.name
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(arguments.rtl, folder / "rtl")
    line_number = mutate(folder / "rtl" / rtl_file, old, new)

    # source list reading the copy
    prefix = arguments.rtl.as_posix().rstrip("/") + "/"
    entries = []
    for line in arguments.list.read_text().splitlines():
        if line.startswith(prefix):
            line = (folder / "rtl").as_posix() + "/" + line[len(prefix):]
        entries.append(line)
    mutated = (folder / "rtl" / rtl_file).as_posix()
    if mutated not in entries:
        sys.exit(f"{arguments.list}: {rtl_file} is not listed")
    (folder / "files.f").write_text("\n".join(entries) + "\n")

    (folder / "case.txt").write_text(f"{test}\n{expect}\n")
    print(f"{arguments.name}: {rtl_file}:{line_number} now reads '{new}'; "
          f"test {test} must fail with '{expect}'", file=sys.stderr)


if __name__ == "__main__":
    main()
