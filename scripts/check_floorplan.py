#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py: placed level against floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import math
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

METAL = re.compile(r"^M(\d+)$")
# Highest utilization at which a placed level is taken as routable
CEILING = 0.80
# Floorplan checkpoints of the slice and top flows. Both come before the
# scan swap, so the target is held to the area after the swap: every flop
# that has a scan twin and is not excluded from the chains counts at its
# twin's area.
FLOORPLAN_NAMES = ("2_1_floorplan.def", "floorplan.def")


# ============================================================================
# Readers
# ============================================================================
SETTINGS_DUMP = r"""
source [lindex $argv 0]
foreach name [lsort [info globals]] {
    if {[array exists ::$name] || [string match tcl* $name] || $name in {argc argv argv0 auto_path errorCode errorInfo}} {
        continue
    }
    set value [set ::$name]
    puts "[string length $value] $name"
    puts $value
}
"""


def read_settings(path):
    """Evaluates the level's settings, and the kit settings they source, in Tcl."""
    environment = dict(os.environ)
    for name in set(re.findall(r"env\((\w+)\)", open(path).read())):
        environment.setdefault(name, "")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(SETTINGS_DUMP)
    try:
        output = subprocess.run(["tclsh", script.name, os.path.abspath(path)], env=environment,
                                capture_output=True, text=True, check=True).stdout
    finally:
        os.unlink(script.name)
    settings = {}
    position = 0
    while position < len(output):
        end = output.index("\n", position)
        length, name = output[position:end].split(" ", 1)
        settings[name] = output[end + 1:end + 1 + int(length)]
        position = end + 2 + int(length)
    return settings


def read_limits(path):
    limits = {}
    section = ""
    for line in open(path):
        line = line.split("#")[0].strip()
        if line.startswith("["):
            section = line.strip("[]")
        elif "=" in line:
            key, value = (part.strip() for part in line.split("=", 1))
            limits[f"{section}.{key}"] = value.strip('"')
    return limits


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": ""}
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = words[1].rstrip(";")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def def_statements(path, section):
    text = open(path).read()
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {"units": float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    scale = design["units"]
    points = [float(v) / scale for v in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text).group(1))]
    design["die"] = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
    design["name"] = re.search(r"^DESIGN\s+(\S+)", text, re.M).group(1)

    design["rows"] = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = (int(v) for v in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale, count_y))

    design["components"] = {}
    for statement in def_statements(path, "COMPONENTS"):
        words = statement.split()
        entry = {"master": words[2], "placed": False, "orient": "N", "at": (0.0, 0.0)}
        match = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if match:
            entry.update(placed=True, at=(int(match.group(2)) / scale, int(match.group(3)) / scale), orient=match.group(4))
        design["components"][words[1]] = entry

    design["pins"] = {}
    for statement in def_statements(path, "PINS"):
        words = statement.split()
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        design["pins"][words[1]] = {
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "net": net.group(1) if net else words[1],
        }

    design["regions"] = {}
    for statement in def_statements(path, "REGIONS"):
        words = statement.split()
        points = [float(v) / scale for pair in re.findall(r"\(([^)]*)\)", statement.split("+")[0])
                  for v in pair.split()]
        design["regions"][words[1]] = [tuple(points[i:i + 4]) for i in range(0, len(points) - 3, 4)]
    design["groups"] = {}
    for statement in def_statements(path, "GROUPS"):
        words = statement.split("+")[0].split()
        region = re.search(r"\+\s+REGION\s+(\S+)", statement)
        design["groups"][words[1]] = {"members": words[2:], "region": region.group(1) if region else None}

    design["nets"] = {}
    design["wires"] = []
    for section in ("NETS", "SPECIALNETS"):
        for statement in def_statements(path, section):
            words = statement.split()
            name = words[1]
            head = statement.split("+")[0]
            members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            if section == "NETS":
                design["nets"][name] = members
            # A segment runs to the next NEW. Its points may carry '*' for
            # a value kept from the point before, and special wires put a
            # SHAPE between the width and the points.
            for layer, body in re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(M\d+)\s+(.*?)(?=\sNEW\s|$)",
                                          statement, re.S):
                coords, previous = [], ["0", "0"]
                for point in re.findall(r"\(([^)]*)\)", body):
                    values = point.split()[:2]
                    values = [old if new == "*" else new for new, old in zip(values, previous)]
                    previous = values
                    coords += [float(v) / scale for v in values]
                if len(coords) >= 2:
                    design["wires"].append((section, name, layer, coords))
    return design


# ============================================================================
# Checks
# ============================================================================
class Result:
    def __init__(self):
        self.failures = []

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {detail}")
        if not ok:
            self.failures.append(name)


def layer_number(name):
    match = METAL.match(name or "")
    return int(match.group(1)) if match else 0


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def component_box(entry, masters):
    width, height = masters.get(entry["master"], {"size": (0.0, 0.0)})["size"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = entry["at"]
    return (x, y, x + width, y + height)


def pin_edge(pin, die, tolerance=1.0):
    x, y = pin["at"]
    edges = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
    edge, distance = min(edges.items(), key=lambda item: item[1])
    return edge if distance <= tolerance else None


def row_area(rows, box, row_height):
    left, low, right, high = box
    return sum(max(0.0, min(x1, right) - max(x0, left)) * count * row_height
               for x0, y, x1, count in rows if low <= y < high)


def master_area(masters, name):
    width, height = masters.get(name, {"size": (0.0, 0.0)})["size"]
    return width * height


def is_standard_cell(masters, name):
    """Logic cells and taps, but no filler, decap or macro."""
    master = masters.get(name)
    return bool(master) and master["class"] != "BLOCK" and not re.match(r"(FILLER|DECAP)", name)


def cell_area(design, masters, box):
    left, low, right, high = box
    area = 0.0
    for entry in design["components"].values():
        if not entry["placed"] or not is_standard_cell(masters, entry["master"]):
            continue
        x, y = entry["at"]
        if left <= x < right and low <= y < high:
            area += master_area(masters, entry["master"])
    return area


def clipped(box, other):
    return max(0.0, min(box[2], other[2]) - max(box[0], other[0])) * \
        max(0.0, min(box[3], other[3]) - max(box[1], other[1]))


def scan_twins(settings):
    """Plain flop to scan twin, and the instance patterns kept out of the chains."""
    words = settings.get("kit_scan_twins", "").split()
    return dict(zip(words[0::2], words[1::2])), settings.get("scan_exclude", "").split()


def swapped_master(twins, name, master):
    plain, excluded = twins
    if master in plain and not any(fnmatch.fnmatch(name, pattern) for pattern in excluded):
        return plain[master]
    return master


def core_utilization(design, masters, row_height, twins=({}, [])):
    """Cells, taps and macros over the core, the box of the rows. A cell
    counts whether it is placed or not, so that a floorplan can be judged."""
    rows = design["rows"]
    if not rows:
        return None
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + row_height)
    used = 0.0
    for name, entry in design["components"].items():
        if is_standard_cell(masters, entry["master"]):
            used += master_area(masters, swapped_master(twins, name, entry["master"]))
        elif masters.get(entry["master"], {}).get("class") == "BLOCK" and entry["placed"]:
            used += clipped(component_box(entry, masters), core)
    area = (core[2] - core[0]) * (core[3] - core[1])
    return used / area


def fence_utilization(design, masters, twins=({}, [])):
    """Members' area over each fence's area, by group."""
    figures = {}
    for name, group in design["groups"].items():
        boxes = design["regions"].get(group["region"], [])
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        used = sum(master_area(masters, swapped_master(twins, member, design["components"][member]["master"]))
                   for member in group["members"] if member in design["components"])
        figures[name] = used / area if area else float("inf")
    return figures


def format_figures(figures):
    values = [100 * v for v in figures.values() if v is not None]
    if not values:
        return "none measured"
    return f"{min(values):.1f}% to {max(values):.1f}%"


def grid_up(value, step):
    return math.ceil(value / step - 1e-6) * step


# ============================================================================
# Scan chains
# ============================================================================
# A chain may pass buffers and inverters that repair put on a functional
# net, so every net is searched through its whole buffer tree. Exactly one
# scan element must hang on each tree.
PASS_THROUGH = re.compile(r"(BUF|HB|INV|CKINV)")
LATCH = re.compile(r"(DLL|DHL)")


def chain_steps(design, masters, loads, nets_of, net, out_pins):
    steps, queue, seen = [], [net], {net}
    while queue:
        current = queue.pop()
        for inst, pin in loads[current]:
            if inst == "PIN":
                if pin in out_pins:
                    steps.append(("end", pin, None))
                continue
            master = design["components"].get(inst, {}).get("master", "")
            if pin == "SI" and master.startswith("SDF"):
                steps.append(("flop", inst, "QN" if "QN" in nets_of[inst] else "Q"))
            elif pin == "D" and LATCH.match(master):
                steps.append(("latch", inst, "Q"))
            elif pin.startswith("scan_in") and masters.get(master, {}).get("class") == "BLOCK":
                steps.append(("block", inst, pin.replace("scan_in", "scan_out")))
            elif pin == "A" and PASS_THROUGH.match(master):
                following = nets_of[inst].get("Y")
                if following and following not in seen:
                    seen.add(following)
                    queue.append(following)
    return steps


def net_index(design):
    loads = defaultdict(list)
    nets_of = defaultdict(dict)
    for net, members in design["nets"].items():
        for inst, pin in members:
            loads[net].append((inst, pin))
            nets_of[inst][pin] = net
    return loads, nets_of


def trace_chain(design, masters, index, start_pin, out_pins, limit):
    """Follows a chain from its input port and returns what it passed."""
    loads, nets_of = index
    chain = {"flops": [], "latches": [], "segments": [], "end": None}
    net = nets_of["PIN"].get(start_pin)
    visited = set()
    for _ in range(limit):
        if net is None:
            return chain
        if net in visited:
            chain["end"] = "a loop"
            return chain
        visited.add(net)
        steps = chain_steps(design, masters, loads, nets_of, net, out_pins)
        if len(steps) != 1:
            chain["end"] = f"{len(steps)} scan loads on {net}" if steps else None
            return chain
        kind, inst, out_pin = steps[0]
        if kind == "end":
            chain["end"] = inst
            return chain
        chain[{"flop": "flops", "latch": "latches", "block": "segments"}[kind]].append(
            f"{inst}/{out_pin}" if kind == "block" else inst)
        net = nets_of[inst].get(out_pin)
    chain["end"] = "too long"
    return chain


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the placed level")
    parser.add_argument("--floorplan", help="the level's floorplan, before the scan swap; by default "
                        "the checkpoint that the flow writes beside the placed level")
    parser.add_argument("--config", required=True, help="the level's flow settings")
    parser.add_argument("--limits", required=True, help="the level's locked limits")
    parser.add_argument("--pending", help="pending list whose LEVEL_TARGET rows excuse a failed target")
    parser.add_argument("--level", help="the level's name in the pending list (default: the DEF's design)")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF files beyond the kit's, which come from the settings")
    args = parser.parse_args()

    settings = read_settings(args.config)
    limits = read_limits(args.limits)
    kit_lefs = settings.get("kit_cell_lefs", "").split() + settings.get("kit_macro_lefs", "").split()
    masters = read_lef(kit_lefs + args.lef)
    design = read_def(args.def_file)
    die = design["die"]
    result = Result()
    row_height = float(settings.get("kit_row_height", 0.27))
    is_top = "slice_master" in settings
    blocks = {name: entry for name, entry in design["components"].items()
              if is_top and entry["master"] == settings["slice_master"]}

    unplaced = [name for name, entry in design["components"].items() if not entry["placed"]]
    result.check("placed", not unplaced, f"{len(unplaced)} unplaced of {len(design['components'])}")

    # Utilization. The target holds at the floorplan with the flops counted
    # at their scan twins' area. Repair and buffers then add area, which the
    # placed level may carry up to the routability ceiling.
    target = float(settings["target_util"])
    tolerance = float(settings["util_tolerance"])
    ceiling = min(CEILING, float(settings.get("util_ceiling", CEILING)))
    floorplan_file = args.floorplan or next(
        (path for path in (os.path.join(os.path.dirname(args.def_file), name) for name in FLOORPLAN_NAMES)
         if os.path.exists(path)), None)
    band = f"against {100 * target:.0f}% +- {100 * tolerance:.0f}"
    if not floorplan_file or not os.path.exists(floorplan_file):
        result.check("start utilization", False, f"no floorplan checkpoint beside {args.def_file}")
    else:
        start = read_def(floorplan_file)
        twins = scan_twins(settings)
        if is_top:
            figures = fence_utilization(start, masters, twins)
        else:
            figures = {"core": core_utilization(start, masters, row_height, twins)}
        # Fences that the plan sizes (the strips) hold the band. The others
        # only help placement and may start emptier, never fuller.
        held = settings.get("util_band_fences", "*").split()
        outside = {name: used for name, used in figures.items()
                   if used is None or used > target + tolerance + 1e-9
                   or (any(fnmatch.fnmatchcase(name, pattern) for pattern in held)
                       and used < target - tolerance - 1e-9)}
        result.check("start utilization", bool(figures) and not outside,
                     f"{len(figures)} {'fences' if is_top else 'core'} {band}: "
                     f"{format_figures(figures)}; outside {sorted(outside)[:4]}")

    if is_top and blocks:
        boxes = [component_box(entry, masters) for entry in blocks.values()]
        left, right = min(box[0] for box in boxes), max(box[2] for box in boxes)
        figures = fence_utilization(design, masters)
        for label, box in (("south strip", (left, die[1], right, min(box[1] for box in boxes))),
                           ("north strip", (left, max(box[3] for box in boxes), right, die[3]))):
            rows = row_area(design["rows"], box, row_height)
            figures[label] = cell_area(design, masters, box) / rows if rows else float("inf")
    else:
        figures = {"core": core_utilization(design, masters, row_height)}
    over = {name: used for name, used in figures.items() if used is None or used > ceiling + 1e-9}
    result.check("placed utilization", not over,
                 f"{len(figures)} areas at most {100 * ceiling:.0f}%: {format_figures(figures)}; "
                 f"over {sorted(over)[:4]}")

    # Keep-out, with its side rounded up to whole rows as the floorplan does
    if is_top:
        side = grid_up((die[3] - die[1]) * float(settings["keepout_share"]), row_height)
        square = (die[2] - side, die[3] - side, die[2], die[3])
        cells = [name for name, entry in design["components"].items()
                 if entry["placed"] and overlaps(component_box(entry, masters), square)]
        pins = [name for name, pin in design["pins"].items()
                if pin["at"] and square[0] <= pin["at"][0] <= square[2] and square[1] <= pin["at"][1] <= square[3]]
        shapes = []
        for section, net, layer, coords in design["wires"]:
            if 1 <= layer_number(layer) <= 7:
                xs, ys = coords[0::2], coords[1::2]
                if overlaps((min(xs), min(ys), max(xs) + 1e-3, max(ys) + 1e-3), square):
                    shapes.append(f"{net} {layer}")
        result.check("keep-out", not (cells or pins or shapes),
                     f"{side:.3f} um square: {len(cells)} cells {cells[:3]}, {len(pins)} pins {pins[:3]}, "
                     f"{len(shapes)} M1-M7 shapes {shapes[:3]}")

    # Pin sides
    misplaced = []
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS") or pin["at"] is None:
            continue
        edge = pin_edge(pin, die)
        match = re.match(r"(mem|res)(\d*)_", name)
        want = {"mem": "bottom", "res": "top"}[match.group(1)] if match else "left"
        # The top's clock enters mid-way along the south edge, at its tree's root
        if is_top and name == "clk":
            want = "bottom"
        ok = edge == want
        if ok and is_top and match:
            column = next((entry for inst, entry in blocks.items()
                           if re.search(r"_(\d+)$", inst) and re.search(r"_(\d+)$", inst).group(1) == match.group(2)),
                          None)
            if column:
                box = component_box(column, masters)
                ok = box[0] <= pin["at"][0] <= box[2]
        if not ok:
            misplaced.append(f"{name} on {edge}")
    result.check("pin sides", not misplaced, f"{len(misplaced)} misplaced {misplaced[:4]}")

    # Macro orientation: slices unrotated, banks mirrored on the west side
    wrong = []
    if is_top:
        for name, entry in blocks.items():
            if entry["orient"] != "N":
                wrong.append(f"{name} {entry['orient']}")
    else:
        centre = (die[0] + die[2]) / 2
        for name, entry in design["components"].items():
            if entry["master"] != settings.get("bank_master"):
                continue
            box = component_box(entry, masters)
            want = "FN" if (box[0] + box[2]) / 2 < centre else "N"
            if entry["orient"] != want:
                wrong.append(f"{name} {entry['orient']} (want {want})")
    result.check("macro orientation", not wrong, f"{len(wrong)} wrong {wrong[:4]}")

    # Channels
    if is_top:
        boxes = sorted(component_box(entry, masters) for entry in blocks.values())
        gaps = [round(b[0] - a[2], 3) for a, b in zip(boxes, boxes[1:])]
        limit = float(settings["channel_max"])
        one_row = len({round(box[1], 3) for box in boxes}) == 1
        result.check("channels", one_row and all(0 <= gap <= limit for gap in gaps) and
                     len(boxes) == int(settings["slice_count"]),
                     f"{len(boxes)} slices, gaps {sorted(set(gaps))} um, at most {limit}")

    # Routing layers
    route_top = limits.get("routing.top_layer", "")
    supply_top = limits.get("routing.top_supply_layer", "")
    signal_layers = {layer for section, _, layer, _ in design["wires"] if section == "NETS"}
    supply_layers = {layer for section, _, layer, _ in design["wires"] if section == "SPECIALNETS"}
    result.check("routing layers",
                 layer_number(settings.get("route_top")) <= layer_number(route_top) and
                 all(layer_number(layer) <= layer_number(route_top) for layer in signal_layers) and
                 all(layer_number(layer) <= layer_number(supply_top) for layer in supply_layers),
                 f"settings {settings.get('route_top')}, signal {sorted(signal_layers)}, supply "
                 f"{sorted(supply_layers)}; limits {route_top} and {supply_top}")

    # Scan chains, each followed from its input to its own output
    count = int(settings["scan_chains"])
    in_port, out_port = settings["scan_in_port"], settings["scan_out_port"]
    out_pins = {f"{out_port}[{k}]" for k in range(count)}
    longest = int(settings.get("scan_max_length", 10**9))
    excluded = settings.get("scan_exclude", "").split()
    problems, lengths = [], []
    if is_top:
        segments = int(settings["scan_slice_chains"]) * int(settings["slice_count"]) // count
    index = net_index(design)
    for k in range(count):
        start = f"{in_port}[{k}]"
        if start not in design["pins"]:
            problems.append(f"{start} missing")
            continue
        chain = trace_chain(design, masters, index, start, out_pins, 200000)
        flops = len(chain["flops"])
        lengths.append(flops)
        if chain["end"] != f"{out_port}[{k}]":
            problems.append(f"chain {k} ends at {chain['end']} after {flops} flops")
        if flops > longest:
            problems.append(f"chain {k} has {flops} flops")
        if is_top and len(chain["segments"]) != segments:
            problems.append(f"chain {k} passes {len(chain['segments'])} slice chains, not {segments}")
        kept = [inst for inst in chain["flops"] if any(fnmatch.fnmatch(inst, p) for p in excluded)]
        if kept:
            problems.append(f"chain {k} holds {len(kept)} synchronizer stages, first {kept[0]}")
        print(f"      chain {k:2d}  {flops:5d} flops  {len(chain['latches'])} latches  "
              f"{len(chain['segments'])} slice chains  ends at {chain['end']}")
    extra = [pin for pin in design["pins"] if re.match(rf"{in_port}\[(\d+)\]", pin)
             and int(re.match(rf"{in_port}\[(\d+)\]", pin).group(1)) >= count]
    result.check("scan chains", not problems and not extra,
                 f"{len(lengths)} of {count}, lengths {min(lengths, default=0)}-{max(lengths, default=0)}; "
                 f"{problems[:4]}")

    # A failed target is excused only by a row of its own in the pending
    # list, named LEVEL_TARGET with the target's words joined by '_'. An ECO
    # database keeps its frozen level's design name, so it is checked under
    # a level name of its own.
    level = args.level or design["name"]
    listed = []
    if result.failures and args.pending:
        try:
            keys = pending_keys(args.pending)
        except OSError as error:
            print(f"floorplan check: FAIL, cannot read {args.pending}: {error.strerror}")
            return 1
        for name in result.failures:
            key = f"{level}_{name.replace(' ', '_')}"
            if key in keys:
                listed.append(name)
                print(f"      {name}: listed in {args.pending} as {key}")
    unlisted = [name for name in result.failures if name not in listed]
    print("floorplan check:", "FAIL" if unlisted else "PASS", level,
          f"({len(listed)} listed in pending)" if listed else "")
    return 1 if unlisted else 0


def pending_keys(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


if __name__ == "__main__":
    sys.exit(main())
