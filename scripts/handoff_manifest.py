#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py: checksums of the hand-off views and their check
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import sys

VIEWS      = ("gds", "lef", "netlist", "liberty", "spef", "sdc")
BY_CORNER  = ("liberty", "spef")
BY_MODE    = ("sdc",)
HEAD_BYTES = 1 << 20
BLOCK      = 1 << 22

# The opening of each kind of file. A Liberty view must be named after its
# level and corner, so that a view of the wrong corner is caught too.
SIGNATURES = {
    "gds":     lambda head, level, corner: head.startswith(b"\x00\x06\x00\x02"),
    "lef":     lambda head, level, corner: re.search(rb"\bMACRO\s+" + re.escape(level.encode()) + rb"\s", head),
    "netlist": lambda head, level, corner: re.search(rb"\bmodule\s+" + re.escape(level.encode()) + rb"\b", head),
    "liberty": lambda head, level, corner: re.search(
        rb"\blibrary\s*\(\s*\"?" + re.escape(f"{level}_{corner}".encode()) + rb"\"?\s*\)", head),
    "spef":    lambda head, level, corner: head.startswith(b"*SPEF")
                                           and f'*DESIGN "{level}"'.encode() in head,
    "sdc":     lambda head, level, corner: b"create_clock" in head,
}


def measure(path):
    digest = hashlib.sha256()
    size = 0
    with open(path, "rb") as handle:
        head = handle.read(HEAD_BYTES)
        digest.update(head)
        size += len(head)
        for block in iter(lambda: handle.read(BLOCK), b""):
            digest.update(block)
            size += len(block)
    return size, digest.hexdigest(), head


def rules_models(path):
    with open(path) as handle:
        return sum(1 for line in handle if re.match(r"^DensityModel\s+\d+", line))


def key_of(entry):
    return (entry["level"], entry["view"], entry.get("corner"), entry.get("mode"))


def label(key):
    level, view, corner, mode = key
    return " ".join(part for part in (level, view, corner, mode) if part)


# ============================================================================
# Writing
# ============================================================================
def write(args):
    root = args.root or os.path.dirname(os.path.abspath(args.manifest))
    try:
        models = rules_models(args.rules)
        _, rules_digest, _ = measure(args.rules)
    except OSError as error:
        print(f"handoff_manifest: FAIL, {error}")
        return 1
    if models != 1:
        print(f"handoff_manifest: FAIL, {args.rules} holds {models} models; each corner needs its own extraction then")
        return 1

    entries = []
    for level, view, corner, mode, path, rule in args.view:
        if view not in VIEWS:
            print(f"handoff_manifest: FAIL, {path}: unknown view '{view}'")
            return 1
        try:
            size, digest, _ = measure(os.path.join(root, path))
        except OSError as error:
            print(f"handoff_manifest: FAIL, {error}")
            return 1
        entries.append({
            "path":   path,
            "level":  level,
            "view":   view,
            "corner": None if corner == "-" else corner,
            "mode":   None if mode == "-" else mode,
            "bytes":  size,
            "sha256": digest,
            "rule":   rule,
        })

    manifest = {
        "extraction": {
            "rules":  args.rules,
            "sha256": rules_digest,
            "models": models,
            "note":   "The kit has one extraction rules file with one model for every corner. "
                      "Each level is extracted once, and that file is written for each corner, "
                      "so the SPEF files of a level are identical.",
        },
        "views": entries,
    }
    with open(args.manifest, "w") as handle:
        json.dump(manifest, handle, indent=2)
        handle.write("\n")
    print(f"handoff_manifest: wrote {args.manifest}, {len(entries)} views")
    return 0


# ============================================================================
# Checking
# ============================================================================
def check(args):
    root = args.root or os.path.dirname(os.path.abspath(args.manifest))
    try:
        with open(args.manifest) as handle:
            manifest = json.load(handle)
        entries = manifest["views"]
        models = manifest["extraction"]["models"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL {args.manifest}: unreadable manifest ({error})")
        print("handoff_manifest: FAIL, 1 finding")
        return 1

    findings = []
    present = {}
    paths = set()
    spef_digests = {}

    # Listed files
    for entry in entries:
        try:
            key = key_of(entry)
            path, size, digest = entry["path"], entry["bytes"], entry["sha256"]
        except (KeyError, TypeError):
            findings.append(f"{entry}: entry without path, level, view, bytes or sha256")
            continue
        level, view, corner, mode = key
        if view not in VIEWS:
            findings.append(f"{path}: unknown view '{view}'")
            continue
        if key in present:
            findings.append(f"{path}: {label(key)} listed twice, also as {present[key]}")
            continue
        present[key] = path
        if path in paths:
            findings.append(f"{path}: listed twice")
            continue
        paths.add(path)
        if os.path.isabs(path) or os.pardir in path.split("/"):
            findings.append(f"{path}: outside the hand-off folder")
            continue
        full = os.path.join(root, path)
        if not os.path.isfile(full):
            findings.append(f"{path}: missing file")
            continue
        actual, actual_digest, head = measure(full)
        if actual == 0:
            findings.append(f"{path}: empty file")
            continue
        if actual != size:
            findings.append(f"{path}: {actual} bytes, the manifest says {size}")
        if actual_digest != digest:
            findings.append(f"{path}: checksum {actual_digest[:16]}, the manifest says {digest[:16]}")
        if not SIGNATURES[view](head, level, corner or ""):
            findings.append(f"{path}: not a {view} view of {label(key)}")
        if view == "spef":
            spef_digests.setdefault(level, set()).add(actual_digest)

    # Required views
    required = []
    for level in args.levels:
        required += [(level, view, None, None) for view in ("gds", "lef", "netlist")]
        required += [(level, view, corner, None) for view in BY_CORNER for corner in args.corners]
        required += [(level, view, None, mode) for view in BY_MODE for mode in args.modes]
    for key in required:
        if key not in present:
            findings.append(f"{label(key)}: missing view")
    for key, path in present.items():
        if key not in required:
            findings.append(f"{path}: {label(key)} is not a required view")

    # One extraction serves every corner
    if models == 1:
        for level, digests in sorted(spef_digests.items()):
            if len(digests) > 1:
                findings.append(f"{level} spef: corners differ, though the rules hold one model")

    for finding in findings:
        print(f"FAIL {finding}")
    if findings:
        print(f"handoff_manifest: FAIL, {len(findings)} finding{'s' if len(findings) > 1 else ''}")
        return 1
    levels = len(args.levels)
    print(f"handoff_manifest: PASS, {len(present)} views of {levels} level{'s' if levels > 1 else ''}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="write or check the manifest of the hand-off views")
    parser.add_argument("manifest", help="manifest file, JSON")
    parser.add_argument("--check", action="store_true", help="check the manifest instead of writing it")
    parser.add_argument("--root", help="folder that the paths count from; default the manifest's")
    parser.add_argument("--rules", help="extraction rules file of the SPEF views")
    parser.add_argument("--view", nargs=6, action="append", default=[],
                        metavar=("LEVEL", "VIEW", "CORNER", "MODE", "PATH", "RULE"),
                        help="one view; '-' for no corner or mode")
    parser.add_argument("--levels", nargs="+", default=["sge_slice", "sge_top"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    args = parser.parse_args()

    if args.check:
        return check(args)
    if not args.rules or not args.view:
        parser.error("writing needs --rules and at least one --view")
    return write(args)


if __name__ == "__main__":
    sys.exit(main())
