#!/usr/bin/env python3
# ============================================================================
# equiv_netlist.py: netlist copy for the equivalence check
# ============================================================================

import argparse
import re
import sys


def split_top_level(text):
    items = []
    depth = 0
    start = 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            items.append(text[start:index])
            start = index + 1
    items.append(text[start:])
    return [item.strip() for item in items if item.strip()]


def expression_width(expression):
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        return sum(expression_width(item) for item in split_top_level(expression[1:-1]))
    constant = re.fullmatch(r"(\d+)'[bBhHdD][0-9a-fA-FxXzZ_]+", expression)
    if constant:
        return int(constant.group(1))
    part = re.search(r"\[(\d+):(\d+)\]$", expression)
    if part:
        return abs(int(part.group(1)) - int(part.group(2))) + 1
    return 1


def find_module(text, top):
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not match:
        sys.exit(f"equiv_netlist: module {top} not found")
    end = text.find("endmodule", match.end())
    return match.start(), end


# ----------------------------------------------------------------------------
# Output ports made internal wires
# ----------------------------------------------------------------------------
def drop_ports(module, ports):
    header_end = module.find(";")
    header = module[:header_end]
    open_paren = header.find("(")
    names = split_top_level(header[open_paren + 1:header.rfind(")")])
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"equiv_netlist: no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    header = header[:open_paren + 1] + ", ".join(kept) + ")"
    body = module[header_end:]
    for port in ports:
        declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(\[[^\]]+\])?\s*)" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(lambda match: "wire" + match.group(1) + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"equiv_netlist: {port} is not declared as an output")
    return header + body


# ----------------------------------------------------------------------------
# Box input pins held at zero
# ----------------------------------------------------------------------------
def tie_pins(module, cell, pins):
    instance = re.compile(r"(?m)^\s*" + re.escape(cell) + r"\s+(\\\S+|\w+)\s*\(")
    pin_pattern = re.compile(r"\.(\\\S+\s|\w+)\s*\(")
    pieces = []
    position = 0
    tied = 0
    for match in instance.finditer(module):
        end = module.find(");", match.end())
        connections = module[match.end():end]
        rebuilt = []
        cursor = 0
        for pin in pin_pattern.finditer(connections):
            name = pin.group(1).strip().lstrip("\\")
            base = re.sub(r"\[\d+\]$", "", name)
            depth = 1
            close = pin.end()
            while depth:
                if connections[close] == "(":
                    depth += 1
                elif connections[close] == ")":
                    depth -= 1
                close += 1
            if base in pins:
                width = expression_width(connections[pin.end():close - 1]) if connections[pin.end():close - 1].strip() else 1
                rebuilt.append(connections[cursor:pin.end()] + f"{width}'b0)")
                tied += width
                cursor = close
        rebuilt.append(connections[cursor:])
        pieces.append(module[position:match.end()] + "".join(rebuilt))
        position = end
    pieces.append(module[position:])
    return "".join(pieces), tied


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop-port", action="append", default=[])
    parser.add_argument("--tie-cell", default="")
    parser.add_argument("--tie-pin", action="append", default=[])
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    start, end = find_module(text, args.top)
    module = text[start:end]

    if args.drop_port:
        module = drop_ports(module, args.drop_port)
        print(f"equiv_netlist: {' '.join(args.drop_port)} made internal in {args.top}")
    if args.tie_cell and args.tie_pin:
        module, tied = tie_pins(module, args.tie_cell, set(args.tie_pin))
        if tied == 0:
            sys.exit(f"equiv_netlist: no pin {' '.join(args.tie_pin)} on any {args.tie_cell}")
        print(f"equiv_netlist: {tied} bits of {' '.join(args.tie_pin)} on {args.tie_cell} held at 0")

    with open(args.output, "w") as target:
        target.write(text[:start] + module + text[end:])


if __name__ == "__main__":
    main()
