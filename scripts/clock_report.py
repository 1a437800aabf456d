# Clock tree report at every corner

import argparse
import csv
import os
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

COLUMNS = ["corner", "clock", "part", "pins", "earliest_ps", "mean_ps", "latest_ps", "skew_ps", "port_registers",
           "port_offset_ps", "port_pin", "slew_ps", "slew_pin", "over_slew_limit"]
NUMBERS = ["pins", "earliest_ps", "mean_ps", "latest_ps", "skew_ps", "port_registers", "port_offset_ps", "slew_ps",
           "over_slew_limit"]
REQUIRED_PARTS = [("clk", "registers"), ("clk", "forward_registers"), ("clk", "srams"), ("clk", "clock_gates"),
                  ("clk", "tree"), ("clk", "forward_tree"), ("pclk", "registers"), ("pclk", "tree")]


def parse_arguments():
    parser = argparse.ArgumentParser(description="Measure the clock trees of a routed layout, one session a corner.")
    parser.add_argument("--tool", required=True, help="command that runs an OpenROAD Tcl script given last")
    parser.add_argument("--script", default="scripts/clock_report.tcl")
    parser.add_argument("--layout", required=True, help="routed DEF, or a database the tool can read")
    spef = parser.add_mutually_exclusive_group(required=True)
    spef.add_argument("--spef-dir", help="folder with SS.spef, TT.spef and FF.spef")
    spef.add_argument("--spef", help="one SPEF for every corner")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--out", default="build/clock_report")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--slew-limit", type=float, default=60.0, help="ps of clock-pin slew at the slew corners")
    parser.add_argument("--slew-corners", nargs="+", default=["TT"])
    parser.add_argument("--port-window", type=float, default=30.0, help="ps from the mean for registers on port paths")
    parser.add_argument("--jobs", type=int, default=3, help="sessions side by side")
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds a session may take")
    parser.add_argument("--spread", type=float, default=60.0, help="um of spread from which a gated branch is listed")
    parser.add_argument("--spread-corner", default="SS", help="corner whose latest arrivals the list gives")
    parser.add_argument("--hold-branches", help="hold cells by the branch they capture in (scripts/hold_cells.py "
                        "--branches), of the same layout")
    return parser.parse_args()


def spef_of(arguments, corner):
    if arguments.spef:
        return arguments.spef
    return os.path.join(arguments.spef_dir, f"{corner}.spef")


def run_corner(arguments, corner):
    """Run one session and return its exit status and wall time."""
    output = Path(arguments.out)
    log = output / f"clock_{corner}.log"
    for stale in (output / f"clock_{corner}.csv", output / f"clock_{corner}.txt", output / f"clock_branches_{corner}.csv"):
        stale.unlink(missing_ok=True)
    environment = dict(os.environ)
    environment.update({
        "CLOCK_REPORT_LAYOUT": arguments.layout,
        "CLOCK_REPORT_CORNER": corner,
        "CLOCK_REPORT_SPEF": spef_of(arguments, corner),
        "CLOCK_REPORT_SDC": arguments.sdc,
        "CLOCK_REPORT_DIR": arguments.out,
        "CLOCK_SLEW_LIMIT": str(arguments.slew_limit),
        "CLOCK_SLEW_CORNERS": " ".join(arguments.slew_corners),
        "CLOCK_PORT_WINDOW": str(arguments.port_window),
    })
    command = shlex.split(arguments.tool) + [arguments.script]
    print(f"clock report: {corner} started, log {log}", flush=True)
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    seconds = time.monotonic() - start
    print(f"clock report: {corner} ended with {status} after {seconds:.0f} s", flush=True)
    return status, seconds


def read_rows(path, corner):
    """Read a corner's table and check that every figure in it is a number."""
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames != COLUMNS:
            raise ValueError(f"{path} has the columns {reader.fieldnames}")
        rows = list(reader)
    for row in rows:
        if row["corner"] != corner:
            raise ValueError(f"{path} holds a row of corner {row['corner']}")
        for column in NUMBERS:
            try:
                if row[column] != "":
                    float(row[column])
            except ValueError:
                raise ValueError(f"{path}: {row['clock']} {row['part']} has {column} '{row[column]}', not a number")
        if not row["slew_ps"] or int(row["pins"]) == 0:
            raise ValueError(f"{path}: {row['clock']} {row['part']} has no pins or no slew")
    found = {(row["clock"], row["part"]) for row in rows}
    missing = [f"{clock} {part}" for clock, part in REQUIRED_PARTS if (clock, part) not in found]
    if missing:
        raise ValueError(f"{path} lacks the rows {', '.join(missing)}")
    for row in rows:
        if row["part"] == "registers" and (not row["mean_ps"] or not row["port_offset_ps"]):
            raise ValueError(f"{path}: {row['clock']} registers lack a mean or a port offset")
    return rows


def spread_branches(arguments, output):
    """List the gated branches whose sinks spread over the limit, with their latest arrival and hold cells."""
    path = output / f"clock_branches_{arguments.spread_corner}.csv"
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        raise ValueError(f"{path} lists no gated branch")
    hold = None
    if arguments.hold_branches:
        with open(arguments.hold_branches, newline="") as stream:
            reader = csv.DictReader(stream)
            if reader.fieldnames != ["branch", "hold_cells_across_branches"]:
                raise ValueError(f"{arguments.hold_branches} has the columns {reader.fieldnames}")
            hold = {row["branch"]: int(row["hold_cells_across_branches"]) for row in reader}
        unknown = sorted(set(hold) - {row["gate"] for row in rows} - {"free-running", "unclocked"})
        if unknown:
            raise ValueError(f"{arguments.hold_branches} names {len(unknown)} branches that the layout's tree lacks, "
                             f"such as {unknown[0]}")
    latest = max(float(row["latest_ps"]) for row in rows)
    listed = sorted((row for row in rows if float(row["spread_um"]) > arguments.spread),
                    key=lambda row: -float(row["latest_ps"]))
    lines = [f"Gated branches whose sinks spread over {arguments.spread:g} um (width plus height), latest first",
             f"{'clock':5s} {'gate':64s} {'sinks':>5s} {'spread um':>9s} {'latest ps':>9s} {'hold cells':>10s}"]
    for row in listed:
        cells = "-" if hold is None else str(hold.get(row["gate"], 0))
        lines.append(f"{row['clock']:5s} {row['gate']:64s} {int(row['sinks']):5d} {float(row['spread_um']):9.1f} "
                     f"{float(row['latest_ps']):9.1f} {cells:>10s}")
    lines.append(f"{len(listed)} of {len(rows)} gated branches; latest arrival at {arguments.spread_corner} over all "
                 f"branches {latest:.1f} ps")
    if hold is None:
        lines.append("hold cells: no table given, so the column is empty")
    else:
        lines.append("hold cells: data-path hold cells whose launch lies on another branch, counted against the "
                     "branch that captures")
    with open(output / "clock_spread_branches.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["clock", "gate", "sinks", "spread_um", "latest_ps", "hold_cells"])
        for row in listed:
            writer.writerow([row["clock"], row["gate"], row["sinks"], row["spread_um"], row["latest_ps"],
                             "" if hold is None else hold.get(row["gate"], 0)])
    return lines


def main():
    arguments = parse_arguments()
    output = Path(arguments.out)
    output.mkdir(parents=True, exist_ok=True)
    for corner in arguments.corners:
        if not Path(spef_of(arguments, corner)).is_file():
            sys.exit(f"clock report: no parasitics {spef_of(arguments, corner)} for {corner}")

    # Run the corners side by side
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = dict(zip(arguments.corners, pool.map(lambda corner: run_corner(arguments, corner),
                                                       arguments.corners)))

    # Gather the tables and reports
    problems = []
    rows = []
    texts = []
    for corner in arguments.corners:
        status, seconds = results[corner]
        table = output / f"clock_{corner}.csv"
        text = output / f"clock_{corner}.txt"
        if not table.is_file() or not text.is_file():
            problems.append(f"{corner}: the session wrote no report (exit {status}), see clock_{corner}.log")
            continue
        try:
            rows += read_rows(table, corner)
        except (ValueError, KeyError) as error:
            problems.append(f"{corner}: {error}")
        texts.append(text.read_text())
        if status != 0:
            failures = [line for line in text.read_text().splitlines() if line.startswith("FAIL ")]
            problems.append(f"{corner}: exit {status}" + (f", {len(failures)} targets missed" if failures else ""))

    # List the spread branches
    spread = []
    if arguments.spread_corner in arguments.corners and not any(p.startswith(arguments.spread_corner + ":")
                                                                   for p in problems):
        try:
            spread = spread_branches(arguments, output)
        except (OSError, ValueError, KeyError) as error:
            problems.append(f"spread branches: {error}")

    # Write the merged table and report
    with open(output / "clock_report.csv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    verdict = ["FAIL " + problem for problem in problems] or ["PASS at " + ", ".join(arguments.corners)]
    report = "\n".join(texts) + "\n" + "\n".join(spread) + ("\n\n" if spread else "") + "\n".join(verdict) + "\n"
    (output / "clock_report.txt").write_text(report)
    print(f"clock report: wrote {output / 'clock_report.txt'} and {output / 'clock_report.csv'}")
    for line in verdict:
        print(f"clock report: {line}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
