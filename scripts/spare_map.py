#!/usr/bin/env python3
"""Spare cell map"""

import argparse
import collections
import gzip
import re
import sys

from PIL import Image, ImageDraw

# Colours of each group of spare kinds
GROUPS = {
    "flop": ("SDFH", "ICG"),
    "delay": ("HB", "BUF"),
    "tie": ("TIE",),
}
COLOURS = {"flop": (230, 70, 60), "delay": (60, 170, 80), "tie": (150, 150, 150), "logic": (70, 120, 230)}


def group_of(master):
    for group, prefixes in GROUPS.items():
        if master.startswith(prefixes):
            return group
    return "logic"


def read_def(path):
    die = None
    macros = []
    spares = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = 1000
    in_components = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = component.match(line)
                if not match:
                    continue
                name, master, x, y = match.groups()
                x, y = int(x) / units, int(y) / units
                if master.startswith("fakeram"):
                    macros.append((name, x, y))
                elif name.startswith("spare_"):
                    spares.append((name, master, x, y))
    if die is None:
        sys.exit(f"spare map: {path} has no DIEAREA")
    return die, macros, spares


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_leakage(paths):
    """Leakage of each cell with its inputs low, or the mean over its states where no state says so"""
    states = collections.defaultdict(list)
    outputs = {"Y", "QN", "GCLK", "H", "L", "CON", "SN"}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            cell = match.group(1)
            end = text.find("cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            for group in re.finditer(r"leakage_power\s*\(\s*\)\s*\{(.*?)\}", body, re.S):
                value = re.search(r"value\s*:\s*([-0-9.eE+]+)", group.group(1))
                when = re.search(r"when\s*:\s*\"([^\"]*)\"", group.group(1))
                supply = re.search(r"related_pg_pin\s*:\s*(\w+)", group.group(1))
                if value and supply and supply.group(1) == "VDD":
                    states[cell].append((when.group(1) if when else "", float(value.group(1))))
    leakage = {}
    for cell, entries in states.items():
        low = [value for when, value in entries
               if not (set(re.findall(r"(?<!!)\b([A-Z][A-Z0-9]*)\b", when)) - outputs)]
        leakage[cell] = low[0] if low else sum(value for when, value in entries) / len(entries)
    return leakage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical Liberty files for leakage")
    parser.add_argument("--leakage-unit", type=float, default=1e-12, help="Liberty leakage unit in W")
    parser.add_argument("--picture", required=True)
    parser.add_argument("--csv", required=True, help="table of clusters")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--expect", type=int, help="number of spare cells the layout must hold")
    args = parser.parse_args()

    # Read the layout and the cells' data
    die, macros, spares = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    leakage = read_leakage(args.liberty)
    if not spares:
        sys.exit(f"spare map: {args.def_file} holds no spare cell")
    if args.expect is not None and len(spares) != args.expect:
        sys.exit(f"spare map: {len(spares)} spare cells, expected {args.expect}")
    print(f"spare map: {len(spares)} spare cells in {args.def_file}")

    # Sum each cluster and each kind
    clusters = collections.OrderedDict()
    kinds = collections.Counter()
    area = 0.0
    leak = 0.0
    for name, master, x, y in spares:
        match = re.match(r"spare_(.+)_([A-Z][A-Za-z0-9]+)_\d+$", name)
        if not match:
            sys.exit(f"spare map: cannot read the cluster of {name}")
        cluster = match.group(1)
        if master not in sizes or master not in leakage:
            sys.exit(f"spare map: no size or leakage for {master}")
        width, height = sizes[master]
        entry = clusters.setdefault(cluster, {"cells": 0, "x": [], "y": [], "flops": 0, "delay": 0})
        entry["cells"] += 1
        entry["x"].append(x + width / 2)
        entry["y"].append(y + height / 2)
        entry["flops"] += master.startswith("SDFH")
        entry["delay"] += master.startswith("HB")
        kinds[re.sub(r"_ASAP7_75t_\w+$", "", master)] += 1
        area += width * height
        leak += leakage[master] * args.leakage_unit
    print(f"spare map: {len(clusters)} clusters, {area:.1f} um2, {leak * 1e6:.3f} uW leakage at TT")
    for kind, count in sorted(kinds.items()):
        print(f"  {kind:10s} {count:4d}")

    # Write the table of clusters
    with open(args.csv, "w") as stream:
        stream.write("cluster,cells,flops,delay_cells,x_um,y_um,spread_um\n")
        for cluster, entry in clusters.items():
            x = sum(entry["x"]) / len(entry["x"])
            y = sum(entry["y"]) / len(entry["y"])
            spread = max(abs(a - x) + abs(b - y) for a, b in zip(entry["x"], entry["y"]))
            stream.write(f"{cluster},{entry['cells']},{entry['flops']},{entry['delay']},{x:.1f},{y:.1f},{spread:.1f}\n")
    print(f"spare map: wrote {args.csv}")

    # Draw the die, the SRAMs and every spare cell
    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale)
    image = Image.new("RGB", (args.width, height), (255, 255, 255))
    draw = ImageDraw.Draw(image)

    def point(x, y):
        return ((x - die[0]) * scale, height - (y - die[1]) * scale)

    draw.rectangle([0, 0, args.width - 1, height - 1], outline=(0, 0, 0))
    for name, x, y in macros:
        width, macro_height = sizes["fakeram7_256x32"]
        left, top = point(x, y + macro_height)
        right, bottom = point(x + width, y)
        draw.rectangle([left, top, right, bottom], fill=(215, 215, 215), outline=(120, 120, 120))
    for name, master, x, y in spares:
        cx, cy = point(x, y)
        colour = COLOURS[group_of(master)]
        draw.rectangle([cx - 2, cy - 2, cx + 2, cy + 2], fill=colour)
    for cluster, entry in clusters.items():
        cx, cy = point(max(entry["x"]) + 1.0, max(entry["y"]) + 1.0)
        draw.text((cx, cy - 10), cluster.replace("grid_", ""), fill=(0, 0, 0))
    image.save(args.picture)
    print(f"spare map: wrote {args.picture}")


if __name__ == "__main__":
    main()
