#!/usr/bin/env python3
"""Path classes of a timing run."""

import argparse
import csv
import re
import sys
from collections import OrderedDict

# Classes by unit, in the order of the data flow
# Each rule names the class of an endpoint by its register or pin; the first rule that matches wins.
ENDPOINT_CLASSES = [
    ("ports", r"^(steer_|fwd_out|prdata|pready|pslverr|irq|scan_out)"),
    ("derotation: sequence phase", r"^u_derotation\.u_zc_phase\."),
    ("derotation: multipliers", r"^u_derotation\.g_stream\[\d+\]\.u_multiplier\."),
    ("derotation: other", r"^u_derotation\."),
    ("lane: rotation", r"^g_lane\[\d+\]\.u_lane\.rotated_"),
    ("lane: scaling", r"^g_lane\[\d+\]\.u_lane\.(multiple_five_|scaled_)"),
    ("lane: sum and accumulate", r"^g_lane\[\d+\]\.u_lane\.(summed_|accumulator\[)"),
    ("lane: squarer", r"^g_lane\[\d+\]\.u_lane\.(square_|product_|partial_)"),
    ("lane: output buffer", r"^g_lane\[\d+\]\.u_lane\.slot\["),
    ("lane: other", r"^g_lane\[\d+\]\."),
    ("bank: read-modify-write into the SRAM", r"^g_bank\[\d+\]\.u_bank\.u_set_[ab]\.(u_macro/|held_write_data)"),
    ("bank: list compare and insert", r"^g_bank\[\d+\]\.u_bank\.set\[\d+\]\."),
    ("bank: other", r"^g_bank\[\d+\]\."),
    ("selector: merge", r"^u_selector\."),
    ("control", r"^u_control\."),
    ("register file and bridge", r"^(u_register_file|u_apb_bridge)\."),
    ("other", r"."),
]

# Decision rule: sizing and SLVT can give back about a tenth of a path
SIZING_SHARE = 0.10


def classify(endpoint, startpoint):
    """Class of a path by its endpoint, or ports where it starts at an input."""
    if "/" not in startpoint and "." not in startpoint and startpoint != "clk":
        return "ports"
    for name, pattern in ENDPOINT_CLASSES:
        if re.search(pattern, endpoint):
            return name
    return "other"


def read_reports(path):
    """Data path delay and setup time of each endpoint in a full report with clock paths."""
    paths = {}
    with open(path) as report:
        text = report.read()
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        match = re.search(r"\nEndpoint: (\S+)", block)
        if not match or "Path Group: clk" not in block:
            continue
        end = match.group(1)
        lines = block.splitlines()
        launch = None
        arrival = None
        setup = 0.0
        end_pin = None
        for line in lines:
            fields = line.split()
            if launch is None and start + "/" in line and len(fields) >= 3:
                launch = float(fields[1])
            if "data arrival time" in line and arrival is None:
                arrival = float(fields[0])
            if "library setup time" in line:
                setup = -float(fields[0])
            if arrival is None and end + "/" in line and len(fields) >= 4:
                end_pin = fields[3]
        if arrival is None:
            raise ValueError(f"no data arrival time for the path to {end} in {path}")
        if launch is None:
            launch = 0.0
        paths[end_pin or end] = {"data_path": arrival - launch, "setup": setup}
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--endpoints", required=True, help="endpoints.tsv of scripts/paths_at_period.tcl")
    parser.add_argument("--report", required=True, help="the full report written beside it")
    parser.add_argument("--margin", type=float, default=20.0, help="setup margin aimed at, in ps")
    parser.add_argument("--csv", help="table of the classes to write")
    arguments = parser.parse_args()

    try:
        with open(arguments.endpoints) as table:
            rows = list(csv.DictReader(table, delimiter="\t"))
        reports = read_reports(arguments.report)
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"path classes: {error}")
    if not rows:
        sys.exit(f"path classes: no endpoints in {arguments.endpoints}")

    classes = OrderedDict((name, []) for name, _ in ENDPOINT_CLASSES)
    for row in rows:
        try:
            slack = float(row["slack_ps"])
        except (KeyError, ValueError):
            sys.exit(f"path classes: unreadable line {row}")
        start = re.sub(r"/CLK$", "", row["startpoint"])
        end = row["endpoint"]
        classes[classify(end, start)].append((slack, end, start))

    table = []
    for name, paths in classes.items():
        if not paths:
            continue
        paths.sort()
        worst, end, start = paths[0]
        detail = reports.get(end)
        data_path = detail["data_path"] + detail["setup"] if detail else None
        cut = arguments.margin - worst
        share = cut / data_path if data_path else None
        table.append({
            "class": name,
            "failing": sum(1 for slack, _, _ in paths if slack < 0),
            "below_margin": len(paths),
            "worst_ps": f"{worst:.1f}",
            "path_ps": f"{data_path:.0f}" if data_path else "",
            "cut_ps": f"{cut:.0f}",
            "cut_share": f"{100 * share:.1f}" if share is not None else "",
            "needs": ("sizing and SLVT" if share is not None and share <= SIZING_SHARE else "pipeline stage")
                     if share is not None else "not in the report",
            "worst_start": start,
            "worst_end": end,
        })
        print(f"{name:42s} {table[-1]['failing']:5d} {len(paths):5d} {worst:8.1f} {table[-1]['path_ps']:>6s} "
              f"{table[-1]['cut_ps']:>5s} {table[-1]['cut_share']:>5s}%  {table[-1]['needs']}")
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as output:
            writer = csv.DictWriter(output, fieldnames=list(table[0]))
            writer.writeheader()
            writer.writerows(table)
        print(f"path classes: wrote {arguments.csv}")


if __name__ == "__main__":
    main()
