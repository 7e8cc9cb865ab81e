#!/usr/bin/env python3
# ============================================================================
# scan_shift.py: scan shift testbench from a level's netlist
# ============================================================================
"""Traces the scan chains of a netlist and writes a self-checking shift
testbench for them, or breaks one chain in a copy of a netlist."""

import argparse
import re
import sys
from pathlib import Path

# ============================================================================
# Cell kinds on a chain
# ============================================================================
# Chains are followed backwards from their output, through the cells that
# may stand on a scan path: scan flops, the buffers and inverters that repair
# and the clock tree builder add, and lockup latches.
BUFFER   = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH    = re.compile(r"^(DLL|DHL)")
FLOP_OUT = ("QN", "Q")

KIT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")

# Flops and latches of the cell models switch this long after their clock
# edge (ns). The netlist's clock tree is simulated without delay, so a
# flop that sits a few buffers or a clock gate deeper could otherwise take
# its neighbour's new value in the same edge.
CLOCK_TO_OUTPUT = 0.1

# Galois feedback of a maximal 32-bit sequence. Any 32 bits in a row fix its
# state, so a window of 32 bits or more can't match at a length other than
# the traced one.
FEEDBACK = 0x80200003


class NetlistError(Exception):
    pass


# ============================================================================
# Structural Verilog
# ============================================================================
TOKEN   = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][\w?]+|\d+|[^\s\w]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DIRECTIONS = ("input", "output", "inout")


def plain(name):
    """An escaped name that is a simple identifier is that identifier."""
    if name[0] == "\\" and re.fullmatch(r"[A-Za-z_][\w$]*", name[1:]):
        return name[1:]
    return name


def constant_bits(text):
    """Bits of a sized or plain number, most significant first."""
    if "'" not in text:
        width, base, digits = 32, "d", text
    else:
        size, rest = text.split("'")
        rest = rest.lstrip("sS")
        width, base, digits = int(size) if size else 32, rest[0].lower(), rest[1:].replace("_", "")
    if base == "d":
        bits = bin(int(digits))[2:]
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit.lower() in "xz?":
                bits += ("x" if digit.lower() == "x" else "z") * step
            else:
                bits += bin(int(digit, 16))[2:].zfill(step)
    bits = bits[-width:].rjust(width, "0")
    return [f"1'b{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # in header order
        self.directions = {}     # port: input, output or inout
        self.ranges = {}         # vector: (msb, lsb)
        self.instances = []      # Instance
        self.assigns = []        # (left items, right items)

    def bits(self, name):
        """Bits of a whole net or port, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction
                for bit in self.bits(port)]


class Instance:
    __slots__ = ("master", "name", "pins", "span")

    def __init__(self, master, name, pins, span):
        self.master = master
        self.name = name
        self.pins = pins         # pin: list of expression items, most significant first
        self.span = span         # token span of the statement


class Parser:
    def __init__(self, text):
        self.original = text
        self.text = COMMENT.sub(lambda match: " " * len(match.group(0)), text)
        self.tokens = TOKEN.findall(self.text)
        self.tokens.append(None)
        self.position = 0

    def peek(self, ahead=0):
        return self.tokens[min(self.position + ahead, len(self.tokens) - 1)]

    def take(self, expected=None):
        token = self.tokens[self.position]
        if token is None:
            raise NetlistError("netlist ends early")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' at {self.where()}")
        self.position += 1
        return token

    def where(self):
        nearby = self.tokens[max(0, self.position - 6):self.position + 2]
        return "'... " + " ".join(token for token in nearby if token) + "'"

    def offsets(self):
        """Character offset of every token, for edits of the text."""
        return [match.start() for match in TOKEN.finditer(self.text)]

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"expected a number, found '{token}' at {self.where()}")
        return int(token)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    # An expression item is a constant bit, a net bit, or a whole net
    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            if self.peek() and self.peek().isdigit() and self.peek(1) == "{":
                count = self.number()
                inner = self.expression()
                self.take("}")
                return inner * count
            items = self.expression()
            while self.peek() == ",":
                self.take()
                items += self.expression()
            self.take("}")
            return items
        if token[0].isdigit() or token.startswith("'"):
            return [("bit", bit) for bit in constant_bits(self.take())]
        name = plain(self.take())
        if self.peek() == "[":
            self.take()
            msb = self.number()
            if self.peek() == ":":
                self.take()
                lsb = self.number()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [("bit", f"{name}[{index}]") for index in range(msb, lsb + step, step)]
            self.take("]")
            return [("bit", f"{name}[{msb}]")]
        return [("net", name)]

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(plain(self.take()))
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token in DIRECTIONS:
                    self.declaration(module, token, ")")
                    continue
                if token != ",":
                    module.ports.append(plain(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token is None:
                raise NetlistError(f"module {module.name} has no endmodule")
            if token == "endmodule":
                self.take()
                break
            start = self.position
            self.take()
            if token in DIRECTIONS or token in ("wire", "tri", "supply0", "supply1", "reg", "logic"):
                self.declaration(module, token, ";")
                self.take(";")
            elif token == "assign":
                while True:
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    module.assigns.append((left, right))
                    if self.take() == ";":
                        break
            else:
                self.instance(module, token, start)
        return module

    def declaration(self, module, kind, stops):
        vector = None
        while self.peek() in ("wire", "reg", "logic", "signed", "tri"):
            self.take()
        if self.peek() == "[":
            vector = self.range()
        while self.peek() not in tuple(stops) + DIRECTIONS:
            token = self.take()
            if token == ",":
                continue
            name = plain(token)
            if kind in DIRECTIONS:
                module.directions[name] = kind
                if name not in module.ports:
                    module.ports.append(name)
            if vector is not None:
                module.ranges[name] = vector

    def instance(self, module, master, start):
        if self.peek() == "#":
            self.take()
            self.skip_group()
        name = plain(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            if self.take() != ".":
                raise NetlistError(f"{master} {name}: only named connections are read ({self.where()})")
            pin = plain(self.take())
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
        self.take(")")
        self.take(";")
        end = self.position
        module.instances.append(Instance(master, name, pins, (start, end)))

    def skip_group(self):
        self.take("(")
        depth = 1
        while depth:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token, 0)


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise NetlistError(f"{path}: {error.strerror}")
    parser = Parser(text)
    modules = parser.modules()
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules, parser


def expand(module, items):
    bits = []
    for kind, value in items:
        bits.extend(module.bits(value) if kind == "net" else [value])
    return bits


# ============================================================================
# Cell models
# ============================================================================
MODEL_MODULE = re.compile(r"^module\s+(\w+)\s*(?:\(.*?\))?\s*;.*?^endmodule", re.S | re.M)
MODEL_UDP    = re.compile(r"`ifdef\s+(_udp_def_\w+)\s*`else.*?^`endif", re.S | re.M)


class Library:
    """Kit cell models by their RVT name, with each cell's pin directions."""

    def __init__(self, files):
        self.modules = {}
        self.primitives = {}
        self.pin_cache = {}
        for path in files:
            text = Path(path).read_text()
            for match in MODEL_MODULE.finditer(text):
                name = match.group(1)
                if name in self.modules:
                    raise NetlistError(f"{path}: {name} is defined twice among the cell models")
                self.modules[name] = match.group(0)
            for match in MODEL_UDP.finditer(text):
                self.primitives.setdefault(match.group(1), match.group(0))

    @staticmethod
    def kit_name(master):
        return KIT_SUFFIX.sub("_ASAP7_75t_R", master)

    def has(self, master):
        return bool(KIT_SUFFIX.search(master)) and self.kit_name(master) in self.modules

    def directions(self, master):
        if master in self.pin_cache:
            return self.pin_cache[master]
        body = self.modules[self.kit_name(master)]
        found = self.pin_cache[master] = {}
        for kind, names in re.findall(r"^\s*(input|output|inout)\s+([^;]*);", body, re.M):
            for name in names.split(","):
                found[name.strip()] = kind
        return found

    def model(self, master):
        """The kit's model renamed to the flavour used, with a clock-to-output delay."""
        text = self.modules[self.kit_name(master)]
        text = re.sub(r"^module\s+\w+", f"module {master}", text, count=1, flags=re.M)
        if re.search(r"\baltos_(dff|latch)", text):
            outputs = [pin for pin, kind in self.directions(master).items() if kind == "output"]
            for pin in outputs:
                if pin not in FLOP_OUT:
                    continue
                text, count = re.subn(rf"\bbuf\s*\(\s*{pin}\s*,", f"buf #({CLOCK_TO_OUTPUT}) ({pin},", text)
                if count != 1:
                    raise NetlistError(f"{master}: output {pin} of the model has no single buffer to delay")
        return text

    def write(self, masters, path, source):
        lines = [
            "// Generated at run time by scripts/scan_shift.py from the kit's cell models",
            f"// in {source}, renamed to the flavours that the netlist uses. Flops and",
            f"// latches switch {CLOCK_TO_OUTPUT} ns after their clock edge.",
            "`timescale 1ns/10ps",
            "",
        ]
        lines += list(self.primitives.values())
        lines.append("")
        for master in sorted(masters):
            lines += ["`celldefine", self.model(master), "`endcelldefine", ""]
        Path(path).write_text("\n".join(lines))


def macro_directions(path):
    """Port directions of every module in a behavioural model."""
    text = COMMENT.sub(" ", Path(path).read_text())
    found = {}
    for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
        directions = {}
        declarations = r"\b(input|output|inout)\b([^;]*?)(?=;|\binput\b|\boutput\b|\binout\b|\)\s*;)"
        for kind, names in re.findall(declarations, match.group(2)):
            names = re.sub(r"\[[^\]]*\]", " ", names)
            for name in re.findall(r"[A-Za-z_]\w*", names):
                if name not in ("logic", "wire", "reg", "signed"):
                    directions[name] = kind
        found[match.group(1)] = directions
    return found


# ============================================================================
# Design
# ============================================================================
class Design:
    """One level's module, the blocks that it instantiates, and its drivers."""

    def __init__(self, module, library, blocks, macros):
        self.module = module
        self.library = library
        self.blocks = blocks         # block module name: Module
        self.macros = macros         # macro name: pin directions
        self.drivers = {}
        self.masters = set()
        for bit in module.port_bits("input"):
            self.drivers[bit] = ("port", bit, None)
        for left, right in module.assigns:
            left_bits, right_bits = expand(module, left), expand(module, right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{module.name}: assignment of {len(right_bits)} bits to {len(left_bits)}")
            for target, source in zip(left_bits, right_bits):
                self.drivers[target] = ("alias", source, None)
        self.by_name = {}
        for instance in module.instances:
            self.by_name[instance.name] = instance
            directions = self.directions(instance.master)
            for pin, items in instance.pins.items():
                if directions.get(pin) != "output":
                    continue
                nets = expand(module, items)
                for pin_bit, net in zip(self.pin_bits(instance.master, pin, len(nets)), nets):
                    if net in self.drivers:
                        raise NetlistError(f"{module.name}: net {net} has two drivers")
                    self.drivers[net] = ("cell", instance, pin_bit)

    def directions(self, master):
        if master in self.blocks:
            return self.blocks[master].directions
        if master in self.macros:
            return self.macros[master]
        if self.library.has(master):
            self.masters.add(master)
            return self.library.directions(master)
        raise NetlistError(f"{self.module.name}: no model for cell {master}")

    def pin_bits(self, master, pin, width):
        if master in self.blocks:
            return self.blocks[master].bits(pin)
        if width == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]

    def net_on(self, instance, pin_bit):
        pin, _, index = pin_bit.partition("[")
        items = instance.pins.get(pin)
        if not items:
            return None
        nets = expand(self.module, items)
        if not index:
            return nets[0] if len(nets) == 1 else None
        names = self.pin_bits(instance.master, pin, len(nets))
        return nets[names.index(pin_bit)] if pin_bit in names else None


# ============================================================================
# Chain trace
# ============================================================================
class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.invert = 0
        self.flops = []          # own scan flops, from scan input to output
        self.latches = []
        self.segments = []       # (block instance, block chain)
        self.problem = None


def is_scan_flop(design, master):
    pins = design.directions(master)
    return master not in design.blocks and "SI" in pins and "SE" in pins


def trace(design, index, in_port, out_port, block_chains):
    """Follows chain `index` backwards from its output port to its input."""
    chain = Chain(index)
    net = f"{out_port}[{index}]"
    start = f"{in_port}[{index}]"
    seen = set()
    path = []
    while True:
        if net in seen:
            chain.problem = f"loops at net {net}"
            break
        seen.add(net)
        driver = design.drivers.get(net)
        if driver is None:
            chain.problem = f"net {net} has no driver"
            break
        kind, source, pin = driver
        if kind == "port":
            if source != start:
                chain.problem = f"starts at input {source}, not {start}"
            break
        if kind == "alias":
            if source.startswith("1'b"):
                chain.problem = f"is tied to {source}"
                break
            net = source
            continue
        instance, master = source, source.master
        if master in block_chains:
            block_pin = re.fullmatch(rf"{re.escape(out_port)}\[(\d+)\]", pin)
            if not block_pin:
                chain.problem = f"passes block {instance.name} at its output {pin}"
                break
            inner = block_chains[master][int(block_pin.group(1))]
            path.append(("segment", instance.name, inner.index))
            chain.length += inner.length
            chain.invert ^= inner.invert
            net = design.net_on(instance, f"{in_port}[{inner.index}]")
        elif pin in FLOP_OUT and is_scan_flop(design, master):
            path.append(("flop", instance.name, None))
            chain.length += 1
            chain.invert ^= pin == "QN"
            net = design.net_on(instance, "SI")
        # A lockup latch adds no stage, because both clocks shift in phase
        # and it passes its data before the next rising edge.
        elif pin == "Q" and LATCH.match(master):
            path.append(("latch", instance.name, None))
            net = design.net_on(instance, "D")
        elif pin == "Y" and BUFFER.match(master):
            net = design.net_on(instance, "A")
        elif pin == "Y" and INVERTER.match(master):
            chain.invert ^= 1
            net = design.net_on(instance, "A")
        else:
            chain.problem = f"reaches {master} {instance.name}/{pin} on net {net}"
            break
        if net is None:
            chain.problem = f"{instance.name} has an open scan input"
            break
    for kind, name, inner in reversed(path):
        if kind == "flop":
            chain.flops.append(name)
        elif kind == "latch":
            chain.latches.append(name)
        else:
            chain.segments.append((name, inner))
    return chain


def trace_all(design, in_port, out_port, block_chains):
    module = design.module
    outputs = [bit for bit in module.port_bits("output") if bit.startswith(f"{out_port}[")]
    inputs = [bit for bit in module.port_bits("input") if bit.startswith(f"{in_port}[")]
    if not outputs or len(outputs) != len(inputs):
        raise NetlistError(f"{module.name}: {len(inputs)} {in_port} and {len(outputs)} {out_port} bits")
    chains = [trace(design, index, in_port, out_port, block_chains) for index in range(len(outputs))]

    # Every scan flop must stand on exactly one whole chain
    owner = {}
    for chain in chains:
        if chain.problem:
            continue
        for flop in chain.flops:
            if flop in owner:
                chain.problem = f"shares flop {flop} with chain {owner[flop]}"
            owner.setdefault(flop, chain.index)
    stray = [instance.name for instance in module.instances
             if instance.name not in owner and is_scan_flop(design, instance.master)]
    return chains, stray


# ============================================================================
# Outputs
# ============================================================================
def seeds(base, count):
    values = []
    state = (base * 0x9E3779B9 + 0x7F4A7C15) & 0xFFFFFFFF
    for _ in range(count):
        state = (state * 1664525 + 1013904223) & 0xFFFFFFFF
        value = (state ^ (state >> 16) ^ 0x5A5A5A5A) & 0xFFFFFFFF
        values.append(value or 1)
    return values


def chain_report(chains, stray, path, level):
    with open(path, "w") as report:
        report.write(f"{'chain':>5} {'length':>7} {'invert':>6} {'flops':>6} {'latches':>7}  segments\n")
        for chain in chains:
            segments = " ".join(f"{name}:{inner}" for name, inner in chain.segments) or "-"
            report.write(f"{chain.index:>5} {chain.length:>7} {chain.invert:>6} {len(chain.flops):>6} "
                         f"{len(chain.latches):>7}  {segments}\n")
            if chain.problem:
                report.write(f"{'':>5} broken: {chain.problem}\n")
        report.write(f"{level}: {sum(len(c.flops) for c in chains)} own scan flops on chains, "
                     f"{len(stray)} off every chain\n")
        for name in stray[:20]:
            report.write(f"  off every chain: {name}\n")


def testbench(module, chains, options, notes, path):
    count = len(chains)
    lengths = ", ".join(str(chain.length) for chain in chains)
    inverts = ", ".join(f"1'b{chain.invert}" for chain in chains)
    chain_seeds = ", ".join(f"32'h{value:08x}" for value in seeds(options.seed, count))
    cycles = max(chain.length for chain in chains) + options.window
    half = options.period_ns / 2
    holds = dict(options.hold)
    clocks = options.clock

    lines = [
        "// ============================================================================",
        "// scan_shift_tb.sv: generated scan shift testbench",
        "// ============================================================================",
        f"// Generated by scripts/scan_shift.py from {options.netlist}. A build",
        "// product, rewritten on every run.",
        "",
        "`timescale 1ns/10ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int WINDOW = {options.window};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit INVERT [CHAINS] = '{{{inverts}}};",
        f"  localparam logic [31:0] SEED [CHAINS] = '{{{chain_seeds}}};",
        "",
    ]
    if options.window < 32:
        raise NetlistError("the window must hold at least the 32 bits of the sequence's state")
    inputs = [port for port in module.ports if module.directions[port] == "input"]
    for name in [*holds, *clocks, options.scan_in]:
        if name not in inputs:
            raise NetlistError(f"{module.name} has no input {name}")
    for name, value in holds.items():
        if value not in ("0", "1"):
            raise NetlistError(f"{name} can only be held at 0 or 1, not {value}")

    lines.append("  // Ports")
    for port in module.ports:
        vector = module.ranges.get(port)
        width = f" [{vector[0]}:{vector[1]}]" if vector else ""
        if port not in inputs:
            lines.append(f"  wire{width} {port};")
        elif port in holds:
            lines.append(f"  logic{width} {port} = 1'b{holds[port]};")
        else:
            lines.append(f"  logic{width} {port} = '0;")
    lines.append("")
    lines.append("  // Shift clocks, in phase")
    for clock in clocks:
        lines.append(f"  always #{half:g} {clock} = ~{clock};")
    lines += [
        "",
        f"  {module.name} dut (",
        ",\n".join(f"    .{port}({port})" for port in module.ports),
        "  );",
        "",
        "  // Sequences",
        "  function automatic logic [31:0] advance(logic [31:0] state);",
        f"    return {{1'b0, state[31:1]}} ^ (state[0] ? 32'h{FEEDBACK:08x} : 32'h0);",
        "  endfunction",
        "",
        "  logic [31:0] source   [CHAINS];",
        "  logic [31:0] expected [CHAINS];",
        "  int          matched  [CHAINS];",
        "  int          missed   [CHAINS];",
        "  int          failed;",
        "  logic        want;",
        "",
        "  // Shift and compare",
        "  // Bit n enters before rising edge n + 1 and must leave the chain after",
        "  // edge n + LENGTH, so the output is compared at each falling edge, before",
        "  // the next input bit is applied.",
        "  initial begin",
    ]
    for note in notes:
        text = note.replace("\\", "\\\\").replace('"', '\\"').replace("%", "%%")
        lines.append(f'    $display("scan shift: {text}");')
    lines += [
        "    for (int k = 0; k < CHAINS; k++) begin",
        "      source[k]   = SEED[k];",
        "      expected[k] = SEED[k];",
        "      matched[k]  = 0;",
        "      missed[k]   = 0;",
        f"      {options.scan_in}[k] = source[k][0];",
        "      source[k]   = advance(source[k]);",
        "    end",
        "    for (int cycle = 1; cycle <= CYCLES; cycle++) begin",
        f"      @(negedge {clocks[0]});",
        "      for (int k = 0; k < CHAINS; k++) begin",
        "        if (cycle >= LENGTH[k] && cycle < LENGTH[k] + WINDOW) begin",
        "          want = expected[k][0] ^ INVERT[k];",
        f"          if ({options.scan_out}[k] === want) begin",
        "            matched[k]++;",
        "          end else begin",
        "            missed[k]++;",
        "            if (missed[k] <= 3)",
        f"              $display(\"scan shift: chain %0d, edge %0d: {options.scan_out} %b, expected %b\",",
        f"                       k, cycle, {options.scan_out}[k], want);",
        "          end",
        "          expected[k] = advance(expected[k]);",
        "        end",
        f"        {options.scan_in}[k] = source[k][0];",
        "        source[k] = advance(source[k]);",
        "      end",
        "    end",
        "",
        "    // Summary",
        "    failed = 0;",
        '    $display("scan shift: chain  length  invert  matched  missed");',
        "    for (int k = 0; k < CHAINS; k++) begin",
        '      $display("scan shift: %5d  %6d  %6d  %7d  %6d  %s", k, LENGTH[k], INVERT[k], matched[k],',
        '               missed[k], missed[k] == 0 && matched[k] == WINDOW ? "ok" : "BROKEN");',
        "      if (missed[k] != 0 || matched[k] != WINDOW) begin",
        f'        $display("scan shift: {module.name} chain %0d is broken", k);',
        "        failed++;",
        "      end",
        "    end",
        "    if (failed != 0) begin",
        '      $error("scan shift: %0d of %0d chains broken", failed, CHAINS);',
        '      $display("SCAN SHIFT FAIL");',
        "    end else begin",
        '      $display("SCAN SHIFT PASS");',
        "    end",
        "    $finish;",
        "  end",
        "",
        "  // Watchdog",
        "  initial begin",
        f"    #({options.period_ns} * (CYCLES + 10));",
        '    $error("scan shift: the shift did not finish");',
        '    $display("SCAN SHIFT FAIL");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


# ============================================================================
# Testbench command
# ============================================================================
def pick_module(modules, name, path):
    if name:
        if name not in modules:
            raise NetlistError(f"{path}: no module {name}")
        return modules[name]
    return list(modules.values())[-1]


def broken_chains(chains):
    return [chain for chain in chains if chain.problem or chain.length == 0]


def trace_level(design, options, block_chains, out):
    """Traces and reports one module's chains, and lists what is broken."""
    name = design.module.name
    chains, stray = trace_all(design, options.scan_in, options.scan_out, block_chains)
    chain_report(chains, stray, out / f"{name}_chains.rpt", name)
    problems = [f"{name} chain {chain.index} is broken: {chain.problem or 'it holds no flop'}"
                for chain in broken_chains(chains)]
    if stray:
        problems.append(f"{name} has {len(stray)} scan flops off every chain, first {stray[0]}")
    return chains, problems


def command_testbench(options):
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    library = Library(options.kit_model)
    macros = {}
    for path in options.macro_model:
        macros.update(macro_directions(path))

    # Every netlist is read once and simulated from a copy of the text that
    # was traced, because the flow may rewrite it in the meantime.
    copies = []

    # Blocks first, each traced in its own netlist
    block_chains, block_modules, block_files, masters, problems = {}, {}, {}, set(), []
    for path in options.block:
        modules, parser = read_netlist(path)
        block = list(modules.values())[-1]
        copies.append((out / f"{block.name}.v", parser.original))
        design = Design(block, library, {}, macros)
        chains, found = trace_level(design, options, {}, out)
        problems += found
        block_chains[block.name] = chains
        block_modules[block.name] = block
        block_files[block.name] = path
        masters |= design.masters

    modules, parser = read_netlist(options.netlist)
    module = pick_module(modules, options.top, options.netlist)
    copies.append((out / f"{module.name}.v", parser.original))
    design = Design(module, library, block_modules, macros)
    chains, found = trace_level(design, options, block_chains, out)
    problems += found
    masters |= design.masters

    notes = [f"{module.name} at gate level from {options.netlist}"]
    for name, inner in block_chains.items():
        count = sum(1 for instance in module.instances if instance.master == name)
        notes.append(f"{name} at gate level from {block_files[name]}, {count} instances, "
                     f"chains of {min(c.length for c in inner)} to {max(c.length for c in inner)} flops")
    for chain in chains:
        segments = ", ".join(f"{name}:{inner}" for name, inner in chain.segments)
        print(f"scan shift: chain {chain.index:2d}, {chain.length:5d} flops, invert {chain.invert}, "
              f"{len(chain.flops)} own, {len(chain.latches)} latches"
              + (f", through {segments}" if segments else ""))
    for problem in problems:
        print(f"scan shift: {problem}")
    if problems:
        print("scan shift: FAIL in the trace, no testbench written")
        return 1

    # Files for the simulator, in compile order
    model_folders = ", ".join(sorted({str(Path(path).parent) for path in options.kit_model}))
    library.write(masters, out / "cells.v", model_folders)
    testbench(module, chains, options, notes, out / "scan_shift_tb.sv")
    for path, text in copies:
        path.write_text(text)
    files = [out / "cells.v", *options.macro_model, *[path for path, _ in copies], out / "scan_shift_tb.sv"]
    (out / "files.f").write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    for note in notes:
        print(f"scan shift: {note}")
    print(f"scan shift: testbench {out / 'scan_shift_tb.sv'}, "
          f"{max(c.length for c in chains) + options.window} shift cycles")
    return 0


# ============================================================================
# Break command
# ============================================================================
# A copy of the netlist with one chain broken at its middle flop, either by
# moving that flop's scan input to a flop of the next chain or by tying its
# scan enable low.
def command_break(options):
    library = Library(options.kit_model)
    macros = {}
    for path in options.macro_model:
        macros.update(macro_directions(path))
    modules, parser = read_netlist(options.netlist)
    module = pick_module(modules, options.top, options.netlist)
    design = Design(module, library, {}, macros)
    chains, _ = trace_all(design, options.scan_in, options.scan_out, {})
    victim_chain = chains[options.chain]
    if victim_chain.problem or len(victim_chain.flops) < 2:
        raise NetlistError(f"chain {options.chain} can't be broken: it is not a whole chain")
    victim = design.by_name[victim_chain.flops[len(victim_chain.flops) // 2]]

    offsets = parser.offsets()
    text = parser.original
    if options.kind == "si":
        other = chains[(options.chain + 1) % len(chains)]
        donor = design.by_name[other.flops[len(other.flops) // 2]]
        replacement = f".SI({connection(text, offsets, donor, 'QN')})"
    else:
        replacement = ".SE(1'b0)"
    start, end = statement_span(offsets, victim)
    pin = "SI" if options.kind == "si" else "SE"
    # Net names may be escaped identifiers, so the replacement is taken as
    # literal text, not as a template with backslash escapes.
    statement, count = re.subn(rf"\.{pin}\s*\((?:[^()\\]|\\\S+\s)*\)", lambda match: replacement,
                               text[start:end])
    if count != 1:
        raise NetlistError(f"{victim.name}: its {pin} pin was not found once")
    Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    Path(options.out).write_text(text[:start] + statement + text[end:])
    print(f"scan break: chain {options.chain}, flop {victim.name}: {replacement}")
    return 0


def statement_span(offsets, instance):
    start, end = instance.span
    return offsets[start], offsets[end - 1] + 1


def connection(text, offsets, instance, pin):
    """The connection of a pin as written in the netlist."""
    start, end = statement_span(offsets, instance)
    match = re.search(rf"\.{pin}\s*\(((?:[^()\\]|\\\S+\s)*)\)", text[start:end])
    if not match or not match.group(1).strip():
        raise NetlistError(f"{instance.name}/{pin} is not connected")
    return match.group(1).strip() + " "


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    def common(command):
        command.add_argument("--netlist", required=True, help="the level's netlist")
        command.add_argument("--top", help="the level's module (default: the netlist's last)")
        command.add_argument("--kit-model", action="append", default=[], required=True,
                             help="a file of the kit's cell models (repeated)")
        command.add_argument("--macro-model", action="append", default=[],
                             help="a behavioural model of a macro (repeated)")
        command.add_argument("--scan-in", default="scan_in")
        command.add_argument("--scan-out", default="scan_out")

    bench = commands.add_parser("testbench", help="trace the chains and write the testbench")
    common(bench)
    bench.add_argument("--block", action="append", default=[],
                       help="netlist of a block that the level instantiates (repeated)")
    bench.add_argument("--out", required=True, help="folder for the testbench and its files")
    bench.add_argument("--clock", action="append", required=True,
                       help="a clock input, all in phase; the first one paces the checks")
    bench.add_argument("--hold", action="append", default=[], type=lambda text: tuple(text.split("=")),
                       help="PORT=VALUE for an input held at 1 or 0; others are held at 0")
    bench.add_argument("--period-ns", type=float, default=10.0, help="shift clock period")
    bench.add_argument("--window", type=int, default=128, help="bits checked at each output")
    bench.add_argument("--seed", type=int, default=1)

    broken = commands.add_parser("break", help="break one chain in a copy of the netlist")
    common(broken)
    broken.add_argument("--out", required=True, help="the broken copy")
    broken.add_argument("--chain", type=int, default=0)
    broken.add_argument("--kind", choices=("si", "se"), default="si",
                        help="si: scan input from the next chain; se: scan enable tied low")

    options = parser.parse_args()
    try:
        if options.command == "testbench":
            return command_testbench(options)
        return command_break(options)
    except NetlistError as error:
        print(f"scan shift: FAIL: {error}")
        return 1
    except OSError as error:
        print(f"scan shift: FAIL: {error.filename}: {error.strerror}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
