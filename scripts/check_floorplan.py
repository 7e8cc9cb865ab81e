#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py: placed level against floorplan and scan targets
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

METAL = re.compile(r"^M(\d+)$")


# ============================================================================
# Readers
# ============================================================================
def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*(;#.*)?$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}\" ")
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
            for layer, body in re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(M\d+)\s+([^N+]*)", statement):
                coords = [float(v) / scale for v in re.findall(r"-?\d+", body.split("(", 1)[-1]) if v != "*"]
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


def row_area(rows, low, high, row_height):
    return sum((x1 - x0) * count * row_height for x0, y, x1, count in rows if low <= y < high)


def cell_area(design, masters, low, high, row_height):
    area = 0.0
    for entry in design["components"].values():
        master = masters.get(entry["master"])
        if not master or master["class"] == "BLOCK" or not entry["placed"]:
            continue
        if re.match(r"(FILLER|DECAP)", entry["master"]):
            continue
        if low <= entry["at"][1] < high:
            area += master["size"][0] * master["size"][1]
    return area


def trace_chain(design, masters, start_pin, out_pins, limit):
    """Follows a scan chain from an input port; returns (flops, segments, end)."""
    loads = defaultdict(list)
    for net, members in design["nets"].items():
        for inst, pin in members:
            loads[net].append((inst, pin))
    nets_of = defaultdict(dict)
    for net, members in design["nets"].items():
        for inst, pin in members:
            nets_of[inst][pin] = net
    net = next((name for name, members in design["nets"].items() if ("PIN", start_pin) in members), None)
    flops, segments, seen = 0, [], set()
    for _ in range(limit):
        if net is None:
            return flops, segments, None
        if net in seen:
            return flops, segments, "loop"
        seen.add(net)
        for inst, pin in loads[net]:
            if inst == "PIN" and pin in out_pins:
                return flops, segments, pin
        # A scan input wins over a buffer, which may lead into the function.
        steps = []
        for inst, pin in loads[net]:
            if inst == "PIN":
                continue
            master = design["components"].get(inst, {}).get("master", "")
            if pin == "SI" and master.startswith("SDF"):
                steps.append((0, inst, "QN" if "QN" in nets_of[inst] else "Q", "flop"))
            elif masters.get(master, {}).get("class") == "BLOCK" and pin.startswith("scan_in"):
                steps.append((0, inst, pin.replace("scan_in", "scan_out"), "block"))
            elif re.match(r"(BUF|HB)", master) and pin == "A":
                steps.append((1, inst, "Y", "buffer"))
        step = min(steps)[1:] if steps else None
        if not step:
            return flops, segments, None
        inst, out_pin, kind = step
        if kind == "flop":
            flops += 1
        elif kind == "block":
            segments.append(f"{inst}/{out_pin}")
        net = nets_of[inst].get(out_pin)
        if net is None:
            return flops, segments, None
    return flops, segments, "too long"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the level's flow settings")
    parser.add_argument("--limits", required=True, help="the level's locked limits")
    parser.add_argument("--lef", action="append", default=[], help="LEF files with every master")
    args = parser.parse_args()

    settings = read_settings(args.config)
    limits = read_limits(args.limits)
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    die = design["die"]
    result = Result()
    row_height = 0.27
    blocks = {name: entry for name, entry in design["components"].items()
              if masters.get(entry["master"], {}).get("class") == "BLOCK"}
    is_top = bool(blocks)

    unplaced = [name for name, entry in design["components"].items() if not entry["placed"]]
    result.check("placed", not unplaced, f"{len(unplaced)} unplaced of {len(design['components'])}")

    # Utilization
    target = float(settings["target_util"])
    tolerance = float(settings["util_tolerance"])
    if is_top:
        slice_low = min(entry["at"][1] for entry in blocks.values())
        slice_high = max(component_box(entry, masters)[3] for entry in blocks.values())
        strips = {"south strip": (die[1], slice_low), "north strip": (slice_high, die[3])}
    else:
        strips = {"core": (die[1], die[3])}
    for label, (low, high) in strips.items():
        rows = row_area(design["rows"], low, high, row_height)
        used = cell_area(design, masters, low, high, row_height) / rows if rows else 0.0
        result.check(f"utilization {label}", abs(used - target) <= tolerance,
                     f"{100 * used:.1f}% against {100 * target:.0f}% +- {100 * tolerance:.0f}")

    # Keep-out
    if is_top:
        side = (die[3] - die[1]) * float(settings["keepout_share"])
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
                     f"{side:.2f} um square: {len(cells)} cells {cells[:3]}, {len(pins)} pins {pins[:3]}, "
                     f"{len(shapes)} M1-M7 shapes {shapes[:3]}")

    # Pin sides
    misplaced = []
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS") or pin["at"] is None:
            continue
        edge = pin_edge(pin, die)
        match = re.match(r"(mem|res)(\d*)_", name)
        want = {"mem": "bottom", "res": "top"}[match.group(1)] if match else "left"
        ok = edge == want
        if ok and is_top and match:
            column = next((entry for entry in blocks.values() if entry["master"] == settings["slice_master"]
                           and re.search(rf"_{match.group(2)}$", "_" + inst_index(blocks, entry))), None)
            if column:
                box = component_box(column, masters)
                ok = box[0] <= pin["at"][0] <= box[2]
        if not ok:
            misplaced.append(f"{name} on {edge}")
    result.check("pin sides", not misplaced, f"{len(misplaced)} misplaced {misplaced[:4]}")

    # Macro orientation
    wrong = []
    centre = (die[0] + die[2]) / 2
    for name, entry in blocks.items() if is_top else []:
        if entry["orient"] != "N":
            wrong.append(f"{name} {entry['orient']}")
    if not is_top:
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

    # Scan chains
    count = int(settings["scan_chains"])
    in_port, out_port = settings["scan_in_port"], settings["scan_out_port"]
    out_pins = {f"{out_port}[{k}]" for k in range(count)}
    longest = int(settings.get("scan_max_length", 10**9))
    problems, lengths = [], []
    for k in range(count):
        start = f"{in_port}[{k}]"
        if start not in design["pins"]:
            problems.append(f"{start} missing")
            continue
        flops, segments, end = trace_chain(design, masters, start, out_pins, 200000)
        lengths.append(flops)
        if end != f"{out_port}[{k}]":
            problems.append(f"chain {k} ends at {end}")
        if flops > longest:
            problems.append(f"chain {k} has {flops} flops")
        if is_top and len(segments) != 4:
            problems.append(f"chain {k} passes {len(segments)} slice chains")
    extra = [pin for pin in design["pins"] if re.match(rf"{in_port}\[(\d+)\]", pin)
             and int(re.match(rf"{in_port}\[(\d+)\]", pin).group(1)) >= count]
    result.check("scan chains", not problems and not extra,
                 f"{len(lengths)} of {count}, lengths {min(lengths, default=0)}-{max(lengths, default=0)}; "
                 f"{problems[:4]}")

    print("floorplan check:", "FAIL" if result.failures else "PASS", design["name"])
    return 1 if result.failures else 0


def inst_index(blocks, entry):
    for name, other in blocks.items():
        if other is entry:
            match = re.search(r"(\d+)$", name)
            return match.group(1) if match else ""
    return ""


if __name__ == "__main__":
    sys.exit(main())
