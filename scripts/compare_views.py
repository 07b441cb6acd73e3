#!/usr/bin/env python3
"""Compare two releases' hand-off views: LEF pins and Liberty arcs.

usage: compare_views.py --before DIR --after DIR [--before-name 1.3] [--after-name 1.4] [--out FILE]

LEF: every pin's direction, layer and rectangles in the two LEFs, and the
macro's size. The script fails if a pin moved, changed or is missing on
either side (the chip's routing to the block must stand).

Liberty: for each view that both folders hold (hornshark_fca_MODE_CORNER.lib),
the arcs of each port group (fail_, drn_, ts_, reg_, scan_, and the clocks,
resets and test_mode as "other"), gathered by related clock and timing
type over the group's pins:
- setup_rising and hold_rising: the largest constraint of rise and fall
- rising_edge (clock to output): the smallest and the largest delay at
  each table's first load point
- min_clock_tree_path and max_clock_tree_path (clock insertion): the
  smallest and the largest value
The tables go out as reStructuredText. An arc that only one release has is
listed with a dash on the other side and fails the script, since the ECO
keeps the ports; so does a view file that cannot be parsed or a group that
has no arcs in either release.
"""

import argparse
import glob
import os
import re
import sys

GROUPS = ["fail", "drn", "ts", "reg", "scan", "other"]


def group_of(pin):
    prefix = pin.split("_", 1)[0]
    if prefix in GROUPS and not pin.startswith(("clk_", "rst_")):
        return prefix
    return "other"


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"compare_views: {path} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT"):
                shapes.append((layer, tuple(float(v) for v in line.split()[1:5])))
        pins[name] = (direction.group(1) if direction else "", tuple(sorted(shapes)))
    if not pins:
        sys.exit(f"compare_views: {path} has no pins")
    return (size.group(1), size.group(2)), pins


def first_values(block):
    """The first value of each values(...) in a timing group's block, per table kind"""
    found = {}
    for match in re.finditer(r"(\w+)\((?:scalar|\w+)\)\s*\{(.*?)\}", block, re.S):
        kind = match.group(1)
        values = re.search(r'values\("([^"]*)"\)', match.group(2))
        if values:
            found[kind] = float(values.group(1).split(",")[0])
    return found


def read_lib(path):
    """{(group, related, type): [values]} of one Liberty view"""
    text = open(path).read()
    arcs = {}
    pins = re.split(r'\n\s*pin\("', text)[1:]
    if not pins:
        sys.exit(f"compare_views: {path} has no pins")
    for chunk in pins:
        name = chunk.split('"', 1)[0]
        group = group_of(name)
        for timing in re.split(r"\n\s*timing\(\)\s*\{", chunk)[1:]:
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            if not kind:
                sys.exit(f"compare_views: {path}: a timing group of {name} has no timing_type")
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            related = related.group(1) if related else "-"
            values = first_values(timing)
            if kind.group(1) in ("setup_rising", "hold_rising"):
                picked = [values[k] for k in ("rise_constraint", "fall_constraint") if k in values]
            else:
                picked = [values[k] for k in ("cell_rise", "cell_fall") if k in values]
            if not picked:
                sys.exit(f"compare_views: {path}: no values in a {kind.group(1)} arc of {name}")
            arcs.setdefault((group, related, kind.group(1)), []).extend(picked)
    return arcs


def summary(kind, values):
    if kind in ("setup_rising", "hold_rising"):
        return f"{max(values):.3f}"
    return f"{min(values):.3f} to {max(values):.3f}"


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--before-name", default="1.3")
    parser.add_argument("--after-name", default="1.4")
    parser.add_argument("--out")
    args = parser.parse_args()
    out = []
    failed = []

    size_b, pins_b = read_lef(os.path.join(args.before, "hornshark_fca.lef"))
    size_a, pins_a = read_lef(os.path.join(args.after, "hornshark_fca.lef"))
    moved = sorted(p for p in pins_b if p in pins_a and pins_b[p] != pins_a[p])
    only_b = sorted(set(pins_b) - set(pins_a))
    only_a = sorted(set(pins_a) - set(pins_b))
    out.append(f"LEF: release {args.before_name} has {len(pins_b)} pins, release {args.after_name} "
               f"{len(pins_a)}; macro size {size_b[0]} by {size_b[1]} um against {size_a[0]} by {size_a[1]} um. "
               f"{len(moved)} pins differ in direction, layer or shape, {len(only_b)} are only in "
               f"{args.before_name}, {len(only_a)} only in {args.after_name}.")
    if moved or only_b or only_a or size_b != size_a:
        failed.append(f"LEF differs: {moved[:5]} {only_b[:5]} {only_a[:5]}")
    out.append("")

    views = sorted(os.path.basename(p) for p in glob.glob(os.path.join(args.before, "hornshark_fca_*_*.lib")))
    views = [v for v in views if os.path.exists(os.path.join(args.after, v))]
    if not views:
        sys.exit("compare_views: no Liberty view in both folders")
    for view in views:
        mode, corner = view[len("hornshark_fca_"):-len(".lib")].split("_")
        before = read_lib(os.path.join(args.before, view))
        after = read_lib(os.path.join(args.after, view))
        rows = []
        for key in sorted(set(before) | set(after), key=lambda k: (GROUPS.index(k[0]), k[1], k[2])):
            group, related, kind = key
            b = summary(kind, before[key]) if key in before else "-"
            a = summary(kind, after[key]) if key in after else "-"
            rows.append([group, related, kind, b, a, "same" if a == b else "changed"])
            if "-" in (a, b):
                failed.append(f"{view}: {group} {related} {kind} only in one release")
        for group in GROUPS:
            if not any(row[0] == group for row in rows):
                failed.append(f"{view}: no arcs for group {group}")
        out.append(f"{mode} mode, {corner} corner (ns):")
        out.append("")
        out.append(table(rows, ["Group", "Related", "Arc", args.before_name, args.after_name, ""]))
        out.append("")
    text = "\n".join(out)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print(text)
    if failed:
        sys.exit("compare_views: " + "; ".join(failed))


if __name__ == "__main__":
    main()
