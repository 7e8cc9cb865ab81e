#!/usr/bin/env python3
# ============================================================================
# stand_in.py: writes the stand-in tops of the scan hop cases
# ============================================================================
"""Writes two stand-ins for the top into the folder given, both with every
port of the top's RTL. In stitched.v, chain 0 runs from scan_in[0] through
two APB flops, the lockup latch and a buffer to two core flops, and a
synchronizer stage on each clock takes a functional crossing. In
unstitched.v the same flops are plain and nothing is stitched, as after
synthesis. They are written at run time so that the cases hold no netlist."""

import argparse
import os
import re
import sys

PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[\d+:\d+\])?\s*(\w+)\s*,?\s*$")

CELLS = {
    "stitched": '''\
  BUFx2_ASAP7_75t_L    scan_in_buffer (.A(scan_in[0]), .Y(scan_in_0_buffered));
  SDFHx1_ASAP7_75t_L   apb_first      (.CLK(apb_pclk), .D(apb_pwdata[0]), .SE(scan_en), .SI(scan_in_0_buffered), .QN(apb_first_qn));
  SDFHx1_ASAP7_75t_L   apb_second     (.CLK(apb_pclk), .D(apb_first_qn), .SE(scan_en), .SI(apb_first_qn), .QN(apb_second_qn));
  DLLx1_ASAP7_75t_L    scan_lockup_0  (.CLK(apb_pclk), .D(apb_second_qn), .Q(lockup_q));
  BUFx2_ASAP7_75t_L    lockup_buffer  (.A(lockup_q), .Y(lockup_buffered));
  DFFHQNx1_ASAP7_75t_L core_stage_1   (.CLK(clk), .D(apb_second_qn), .QN(core_stage_qn));
  SDFHx1_ASAP7_75t_L   core_first     (.CLK(clk), .D(core_stage_qn), .SE(scan_en), .SI(lockup_buffered), .QN(core_first_qn));
  SDFHx1_ASAP7_75t_L   core_second    (.CLK(clk), .D(core_first_qn), .SE(scan_en), .SI(core_first_qn), .QN(scan_out[0]));
  DFFHQNx1_ASAP7_75t_L apb_stage_1    (.CLK(apb_pclk), .D(core_first_qn), .QN(apb_prdata[0]));
''',
    "unstitched": '''\
  DFFHQNx1_ASAP7_75t_L apb_first      (.CLK(apb_pclk), .D(apb_pwdata[0]), .QN(apb_first_qn));
  DFFHQNx1_ASAP7_75t_L apb_second     (.CLK(apb_pclk), .D(apb_first_qn), .QN(apb_second_qn));
  DFFHQNx1_ASAP7_75t_L core_stage_1   (.CLK(clk), .D(apb_second_qn), .QN(core_stage_qn));
  DFFHQNx1_ASAP7_75t_L core_first     (.CLK(clk), .D(core_stage_qn), .QN(core_first_qn));
  DFFHQNx1_ASAP7_75t_L core_second    (.CLK(clk), .D(core_first_qn), .QN(core_second_qn));
  DFFHQNx1_ASAP7_75t_L apb_stage_1    (.CLK(apb_pclk), .D(core_first_qn), .QN(apb_prdata[0]));
  TIELOx1_ASAP7_75t_L  scan_out_tie   (.L(scan_out[0]));
''',
}

WIRES = {
    "stitched": ["scan_in_0_buffered", "apb_first_qn", "apb_second_qn", "lockup_q", "lockup_buffered",
                 "core_stage_qn", "core_first_qn"],
    "unstitched": ["apb_first_qn", "apb_second_qn", "core_stage_qn", "core_first_qn", "core_second_qn"],
}


def top_ports(rtl):
    with open(rtl) as handle:
        text = handle.read()
    header = re.search(r"module\s+sge_top\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"stand_in: no module sge_top in {rtl}")
    ports = []
    for line in header.group(1).splitlines():
        line = line.split("//")[0]
        if not line.strip():
            continue
        port = PORT.match(line)
        if not port:
            sys.exit(f"stand_in: port line not read in {rtl}: '{line.strip()}'")
        ports.append((port.group(1), port.group(2) or "", port.group(3)))
    return ports


def netlist(kind, ports):
    lines = [
        "// " + "=" * 76,
        f"// {kind}.v: stand-in top for the scan hop cases",
        "// " + "=" * 76,
        "",
        "module sge_top (",
        ",\n".join(f"  {name}" for _, _, name in ports),
        ");",
    ]
    lines += [f"  {direction}{' ' + width if width else ''} {name};" for direction, width, name in ports]
    lines.append("")
    lines += [f"  wire {name};" for name in WIRES[kind]]
    lines.append("")
    lines.append(CELLS[kind].rstrip("\n"))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Writes the stand-in tops of the scan hop cases.")
    parser.add_argument("--rtl", required=True, help="the top's RTL, for its ports")
    parser.add_argument("folder")
    arguments = parser.parse_args()

    ports = top_ports(arguments.rtl)
    names = {name for _, _, name in ports}
    for needed in ("clk", "apb_pclk", "scan_en", "scan_in", "scan_out", "apb_pwdata", "apb_prdata"):
        if needed not in names:
            sys.exit(f"stand_in: the top has no port {needed}")
    os.makedirs(arguments.folder, exist_ok=True)
    for kind in CELLS:
        with open(os.path.join(arguments.folder, f"{kind}.v"), "w") as handle:
            handle.write(netlist(kind, ports))


if __name__ == "__main__":
    main()
