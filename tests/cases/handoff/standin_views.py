#!/usr/bin/env python3
# ============================================================================
# standin_views.py: writes small stand-ins of the hand-off views
# ============================================================================
"""Writes a stand-in of every hand-off view, named as the hand-off names
them, and a stand-in extraction rules file with one model, into the folder
given. Each file opens as its kind of view does, and nothing else of it is
real. They are written at run time so that the cases hold no layout,
netlist or wire file of their own. The content is fixed, because the bad
manifests beside this script carry its checksums."""

import argparse
import os


def views(level, corners, modes):
    files = {
        f"{level}.gds": b"\x00\x06\x00\x02\x02\x58stand-in layout of " + level.encode() + b"\n",
        f"{level}.lef": f"VERSION 5.8 ;\nMACRO {level}\n  CLASS BLOCK ;\nEND {level}\nEND LIBRARY\n".encode(),
        f"{level}.v":   f"module {level} (clk);\n  input clk;\nendmodule\n".encode(),
    }
    for corner in corners:
        files[f"{level}_{corner}.lib"] = f"library ({level}_{corner}) {{\n}}\n".encode()
        # One extraction serves every corner, so the stand-ins are equal too.
        files[f"{level}_{corner}.spef"] = f'*SPEF "ieee 1481-1999"\n*DESIGN "{level}"\n'.encode()
    periods = {"func": 714, "shift": 10000}
    for mode in modes:
        files[f"{level}.{mode}.sdc"] = \
            f"create_clock -name clk -period {periods.get(mode, 10000)} [get_ports clk]\n".encode()
    return files


def main():
    parser = argparse.ArgumentParser(description="write stand-ins of the hand-off views")
    parser.add_argument("folder")
    parser.add_argument("--levels", nargs="+", default=["sge_slice", "sge_top"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    args = parser.parse_args()

    for level in args.levels:
        os.makedirs(os.path.join(args.folder, level), exist_ok=True)
        for name, content in views(level, args.corners, args.modes).items():
            with open(os.path.join(args.folder, level, name), "wb") as handle:
                handle.write(content)
    with open(os.path.join(args.folder, "rcx_patterns.rules"), "w") as handle:
        handle.write("Extraction Rules\n\nDensityModel 0\nEND DensityModel 0\n")


if __name__ == "__main__":
    main()
