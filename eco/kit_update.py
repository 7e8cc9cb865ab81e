#!/usr/bin/env python3
# ============================================================================
# kit_update.py: banned cells and raised wire capacitance
# ============================================================================

import argparse
import gzip
import itertools
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from decimal import Decimal
from pathlib import Path

# The rules number the routing layers from M1 up, so metal 8 is M8.
CAPACITANCE_SCALE  = Decimal("1.10")
SCALED_METALS      = range(1, 8)
MIN_COMPLEX_INPUTS = 5

FAMILIES  = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
VTS       = ("LVT", "SLVT")
EXTRA_VTS = ("RVT",)
CORNERS   = ("SS", "TT", "FF")

CLASSES = ("complex", "scan_flop", "clock_gate")
CLASS_TITLES = {
    "complex":    "AOI and OAI of five or more inputs",
    "scan_flop":  "SLVT scan flops",
    "clock_gate": "SLVT clock gates",
}

BANNED_FILE   = "banned_cells.txt"
DONT_USE_FILE = "dont_use.tcl"
RULES_FILE    = "rcx_patterns.rules"
LAYER_RC_FILE = "set_layer_rc.tcl"


# ============================================================================
# Liberty
# ============================================================================
class Cell:
    def __init__(self, name, vt):
        self.name = name
        self.vt = vt
        self.inputs = []
        self.next_state = None
        self.clock_gate = False
        self.test_cell = False
        self.scan_signals = set()


GROUP = re.compile(r"(\w+)\s*\(\s*\"?([^\")]*?)\"?\s*(?:,[^)]*)?\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;")


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(path, vt):
    """Cells of one Liberty file with the few facts that the bans need."""
    cells = {}
    stack = []
    cell = None
    in_comment = False
    with open_text(path) as text:
        for line in text:
            if in_comment or "/*" in line:
                line, in_comment = strip_comment(line, in_comment)
            if "{" not in line and "}" not in line and ":" not in line:
                continue

            # Groups
            for match in GROUP.finditer(line):
                kind, name = match.groups()
                stack.append(kind)
                if stack == ["library", "cell"]:
                    cell = cells[name] = Cell(name, vt)
                elif kind == "pin" and cell and "test_cell" not in stack:
                    current_pin = name
                elif kind == "test_cell" and cell:
                    cell.test_cell = True
            for _ in range(line.count("}")):
                if not stack:
                    raise ValueError(f"{path}: a group closes that never opened")
                kind = stack.pop()
                if kind == "cell" and len(stack) == 1:
                    cell = None

            # Attributes
            match = ATTRIBUTE.match(line)
            if not match or cell is None:
                continue
            key, value = match.groups()
            if key == "direction" and stack[-1] == "pin" and "test_cell" not in stack and value == "input":
                cell.inputs.append(current_pin)
            elif key == "next_state" and stack[-1] == "ff":
                cell.next_state = value
            elif key == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif key == "signal_type" and value.startswith("test_scan"):
                cell.scan_signals.add(value)
    if stack:
        raise ValueError(f"{path}: {len(stack)} groups left open at the end")
    return cells


def strip_comment(line, in_comment):
    kept = ""
    while line:
        if in_comment:
            end = line.find("*/")
            if end < 0:
                return kept, True
            line, in_comment = line[end + 2:], False
        else:
            start = line.find("/*")
            if start < 0:
                return kept + line, False
            kept, line, in_comment = kept + line[:start], line[start + 2:], True
    return kept, in_comment


def liberty_files(kit, families=FAMILIES, vts=VTS, extra_vts=EXTRA_VTS, corners=CORNERS):
    """(file, Vt) for every family, Vt and corner. A listed Vt must be
    there at every corner, an extra one is taken only where the kit has it."""
    folder = Path(kit) / "lib" / "NLDM"
    found = []
    for vt in list(vts) + list(extra_vts):
        for family, corner in itertools.product(families, corners):
            pattern = f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_*.lib*"
            files = sorted(folder.glob(pattern))
            if not files and vt in vts:
                raise FileNotFoundError(f"no Liberty file {folder / pattern}")
            found += [(path, vt) for path in files]
    return found


def read_kit_cells(kit, jobs=1, **selection):
    """{(name, vt): Cell} over all files, and the files read."""
    files = liberty_files(kit, **selection)
    with ProcessPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(read_liberty, *zip(*files)))
    cells = {}
    for found in results:
        for name, cell in found.items():
            cells.setdefault((name, cell.vt), cell)
    return cells, [path for path, _ in files]


# ============================================================================
# Boolean functions of Liberty
# ============================================================================
TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    """Liberty expression as a nested tuple."""
    tokens = TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"cannot read the function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    # Liberty also writes AND as a blank between factors
    def starts_factor(token):
        return token is not None and (token in ("!", "(") or token[0].isalnum() or token[0] == "_")

    def either():
        node = product()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, product())
        return node

    def product():
        node = exclusive()
        while peek() in ("*", "&") or starts_factor(peek()):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = factor()
        while peek() == "^":
            take()
            node = ("xor", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = either()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", token == "1")
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if position != len(tokens):
        raise ValueError(f"cannot read the function '{text}'")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def variables(node):
    if node[0] == "var":
        return {node[1]}
    return set().union(*(variables(child) for child in node[1:] if isinstance(child, tuple)))


def is_scan_mux(next_state, inputs):
    """True when the next state is a two-way choice, true or inverted,
    between two inputs under a third."""
    tree = parse_function(next_state)
    names = sorted(variables(tree))
    if len(names) != 3 or not set(names) <= set(inputs):
        return False
    table = {}
    for bits in itertools.product((False, True), repeat=3):
        values = dict(zip(names, bits))
        table[bits] = evaluate(tree, values)
    for select, first, second in itertools.permutations(range(3)):
        for inverted in (False, True):
            if all(table[bits] == ((bits[second] if bits[select] else bits[first]) != inverted)
                   for bits in table):
                return True
    return False


# ============================================================================
# Banned cells
# ============================================================================
def banned_class(cell):
    """The class of the update's ban that the cell falls in, or None."""
    if re.match(r"(AOI|OAI)\d", cell.name) and len(cell.inputs) >= MIN_COMPLEX_INPUTS:
        return "complex"
    if cell.vt != "SLVT":
        return None
    if cell.clock_gate:
        return "clock_gate"
    scan = cell.test_cell or cell.scan_signals or cell.name.startswith("SDF")
    try:
        if cell.next_state and (scan or is_scan_mux(cell.next_state, cell.inputs)):
            return "scan_flop"
    except ValueError as error:
        raise ValueError(f"{cell.name}: {error}") from None
    return None


def banned_cells(cells):
    """{class: sorted names}"""
    found = {kind: set() for kind in CLASSES}
    for cell in cells.values():
        kind = banned_class(cell)
        if kind:
            found[kind].add(cell.name)
    return {kind: sorted(names) for kind, names in found.items()}


def write_banned(folder, banned):
    names = sorted(itertools.chain(*banned.values()))
    lines = ["# generated by eco/kit_update.py from the kit's Liberty files"] + names
    write(folder / BANNED_FILE, "\n".join(lines) + "\n")
    body = "\n".join(f"    {name}" for name in names)
    write(folder / DONT_USE_FILE,
          "# generated by eco/kit_update.py: cells that the kit update bans\n"
          f"set eco_dont_use {{\n{body}\n}}\n")
    return names


# ============================================================================
# Numbers
# ============================================================================
def format_like(original, value):
    """value in the notation of the original token, with every digit of the
    exact product, so the scale is not rounded."""
    if value == 0:
        return "0" if "e" not in original.lower() else original
    exponent_mark = next((mark for mark in "eE" if mark in original), None)
    if exponent_mark is None:
        return format(value.normalize(), "f")
    sign, digits, exponent = value.normalize().as_tuple()
    digits = "".join(map(str, digits))
    power = exponent + len(digits) - 1
    mantissa = digits[0] + ("." + digits[1:] if len(digits) > 1 else "")
    return f"{'-' if sign else ''}{mantissa}{exponent_mark}{'-' if power < 0 else '+'}{abs(power):02d}"


def scale(token):
    return format_like(token, Decimal(token) * CAPACITANCE_SCALE)


# ============================================================================
# Extraction rules
# ============================================================================
METAL_HEADER = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b")
DIST_HEADER  = re.compile(r"^DIST count (\d+) width \S+")


def rule_rows(lines):
    """(index, metal, table kind, tokens) for each row of a DIST table.
    Rows are distance, coupling and fringe capacitance, and resistance,
    except in RESOVER tables, whose first three columns are distances."""
    metal = kind = None
    left = 0
    for index, line in enumerate(lines):
        header = METAL_HEADER.match(line)
        if header:
            metal, kind = int(header.group(1)), header.group(2)
            continue
        table = DIST_HEADER.match(line)
        if table:
            if metal is None:
                raise ValueError(f"line {index + 1}: table outside a metal")
            left = int(table.group(1))
            continue
        if left:
            tokens = line.split()
            if len(tokens) != 4:
                raise ValueError(f"line {index + 1}: a table row needs four numbers: {line.strip()}")
            left -= 1
            yield index, metal, kind, tokens


def capacitance_columns(kind):
    return () if kind == "RESOVER" else (1, 2)


def update_rules(source, target):
    lines = Path(source).read_text().splitlines(keepends=True)
    scaled = dict.fromkeys(SCALED_METALS, 0)
    for index, metal, kind, tokens in rule_rows(lines):
        if metal not in SCALED_METALS:
            continue
        for column in capacitance_columns(kind):
            if Decimal(tokens[column]) != 0:
                scaled[metal] += 1
            tokens[column] = scale(tokens[column])
        lines[index] = " ".join(tokens) + "\n"
    # The rules reader takes no comment, so the file carries no header.
    write(target, "".join(lines))
    return scaled


# ============================================================================
# Layer RC
# ============================================================================
def layer_rc_commands(path):
    """(line, command, object, {option: value}) for each command line."""
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            yield line, None, None, {}
            continue
        command, options, flags = words[0], {}, []
        position = 1
        while position < len(words):
            word = words[position]
            if word in ("-layer", "-via", "-resistance", "-capacitance", "-corner"):
                options[word] = words[position + 1]
                position += 2
            else:
                flags.append(word)
                position += 1
        target = options.get("-layer") or options.get("-via") or " ".join(flags)
        yield line, command, target, options


def layer_scaled(command, target):
    # The wire estimates stand for signal and clock wires on M2 to M7, all
    # of which are raised, so they take the same scale.
    if command == "set_wire_rc":
        return True
    match = re.fullmatch(r"M(\d+)", target or "")
    return command == "set_layer_rc" and bool(match) and int(match.group(1)) in SCALED_METALS


def update_layer_rc(source, target):
    lines = [f"# generated by eco/kit_update.py from the kit's setRC.tcl: capacitance "
             f"x{CAPACITANCE_SCALE} on M{SCALED_METALS[0]} to M{SCALED_METALS[-1]}"]
    scaled = []
    for line, command, name, options in layer_rc_commands(source):
        if command is None:
            if not line.strip():
                lines.append("")
            continue
        if "-capacitance" in options and layer_scaled(command, name):
            value = options["-capacitance"]
            line = re.sub(rf"(-capacitance\s+){re.escape(value)}(?=\s|$)",
                          lambda match: match.group(1) + scale(value), line)
            scaled.append(name)
        lines.append(line)
    write(target, "\n".join(lines) + "\n")
    return scaled


# ============================================================================
# Output
# ============================================================================
def write(path, text):
    temporary = path.with_name(path.name + ".tmp")
    temporary.write_text(text)
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description="apply the kit update to run-time copies")
    parser.add_argument("--kit", required=True, help="kit folder (lib/NLDM, rcx_patterns.rules, setRC.tcl)")
    parser.add_argument("--out", required=True, help="folder for the updated files")
    parser.add_argument("--families", nargs="+", default=FAMILIES)
    parser.add_argument("--vts", nargs="+", default=VTS, help="Vt flavours that must be there")
    parser.add_argument("--extra-vts", nargs="*", default=EXTRA_VTS, help="Vt flavours taken if there")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--jobs", type=int, default=1, help="processes reading Liberty, 4 at most")
    args = parser.parse_args()
    try:
        return update(args)
    except (OSError, ValueError) as error:
        print(f"kit_update: FAIL, {error}")
        return 1


def update(args):
    kit, out = Path(args.kit), Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    jobs = max(1, min(args.jobs, 4))

    # Banned cells
    cells, files = read_kit_cells(kit, jobs, families=args.families, vts=args.vts,
                                  extra_vts=args.extra_vts, corners=args.corners)
    banned = banned_cells(cells)
    missing = [CLASS_TITLES[kind] for kind in CLASSES if not banned[kind]]
    if missing:
        raise ValueError(f"the kit has no {', '.join(missing)}")
    names = write_banned(out, banned)
    vts = sorted({vt for _, vt in cells})
    print(f"kit_update: {len(files)} Liberty files, {len({name for name, _ in cells})} cells in {' '.join(vts)}")
    for kind in CLASSES:
        by_vt = {vt: sum((name, vt) in cells for name in banned[kind]) for vt in vts}
        counts = ", ".join(f"{count} {vt}" for vt, count in by_vt.items() if count)
        print(f"  {CLASS_TITLES[kind]:<36} {len(banned[kind]):>4}  ({counts})")
    print(f"  {'banned in all':<36} {len(names):>4}")

    # Extraction rules
    scaled = update_rules(kit / RULES_FILE, out / RULES_FILE)
    print(f"kit_update: {RULES_FILE}, capacitance values x{CAPACITANCE_SCALE}: "
          + " ".join(f"M{metal} {count}" for metal, count in scaled.items()))

    # Layer RC
    layers = update_layer_rc(kit / "setRC.tcl", out / LAYER_RC_FILE)
    print(f"kit_update: {LAYER_RC_FILE}, capacitance x{CAPACITANCE_SCALE}: {' '.join(layers)}")
    return 0

if __name__ == "__main__":
    sys.exit(main())
