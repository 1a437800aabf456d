# Hand-off views against flat timing

import argparse
import csv
import os
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# Port groups: name, clock, direction, ports, bit count and title
GROUPS = [
    ("re", "clk", "in", "re_valid re_sos re_last re_data[*]", 99, "RE input"),
    ("fwd_in", "clk", "in", "fwd_in[*]", 256, "forward bus in"),
    ("fwd_out", "clk", "out", "fwd_out[*]", 256, "forward bus out"),
    ("slot_strobe", "clk", "in", "slot_strobe", 1, "slot strobe"),
    ("steer", "clk", "out", "steer_valid steer_access_beam[*] steer_donor_beam[*] steer_window[*]", 17, "steering"),
    ("apb_in", "pclk", "in", "paddr[*] psel penable pwrite pwdata[*]", 47, "APB inputs"),
    ("apb_out", "pclk", "out", "prdata[*] pready pslverr", 34, "APB outputs"),
    ("irq", "pclk", "out", "irq", 1, "interrupt"),
]
CHECKS = {"in": ["setup", "hold"], "out": ["output_max", "output_min"]}
TITLES = {"setup": "setup", "hold": "hold", "output_max": "clock to output, max",
          "output_min": "clock to output, min"}

# Ports that reach no register
UNREAD = {
    "paddr[0]": "registers are word aligned, so the two low address bits are not read",
    "paddr[1]": "registers are word aligned, so the two low address bits are not read",
}

# Group checks that may differ by more than the tolerance, with the reason
LISTED = {}

COLUMNS = ["kind", "corner", "group", "port", "clock", "check", "figure_ps", "slack_ps", "start", "end"]


def parse_arguments():
    parser = argparse.ArgumentParser(description="Time every port group through the Liberty view and through the "
                                                 "routed netlist, one session a corner, and compare the figures.")
    parser.add_argument("--tool", required=True, help="command that runs an OpenROAD Tcl script given last")
    parser.add_argument("--script", default="scripts/view_timing.tcl")
    parser.add_argument("--views", default="build/views", help="folder with the netlist, SPEF and Liberty views")
    parser.add_argument("--top", default="sculptor_bse")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--tolerance", type=float, default=3.0, help="ps by which a port's figures may differ")
    parser.add_argument("--out", default="build/view_check")
    parser.add_argument("--jobs", type=int, default=4, help="sessions side by side")
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds a session may take")
    return parser.parse_args()


def run_session(arguments, kind, corner):
    """Run one session and return its exit status."""
    output = Path(arguments.out)
    table = output / f"{kind}_{corner}.csv"
    log = output / f"{kind}_{corner}.log"
    table.unlink(missing_ok=True)
    views = Path(arguments.views)
    environment = dict(os.environ)
    environment.update({
        "VIEW_CHECK_KIND": kind,
        "VIEW_CHECK_CORNER": corner,
        "VIEW_CHECK_NETLIST": str(views / f"{arguments.top}.v"),
        "VIEW_CHECK_SPEF": str(views / f"{arguments.top}_{corner}.spef"),
        "VIEW_CHECK_LIBERTY": str(views / f"{arguments.top}_{corner}.lib"),
        "VIEW_CHECK_SDC": arguments.sdc,
        "VIEW_CHECK_GROUPS": " ".join(f"{{{name} {clock} {direction} {{{ports}}}}}"
                                      for name, clock, direction, ports, _, _ in GROUPS),
        "VIEW_CHECK_OUTPUT": str(table),
    })
    command = shlex.split(arguments.tool) + [arguments.script]
    print(f"view check: {kind} {corner} started, log {log}", flush=True)
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    print(f"view check: {kind} {corner} ended with {status} after {time.monotonic() - start:.0f} s", flush=True)
    return status


def read_rows(path, kind, corner):
    """Read a session's table, checking its columns, groups and figures."""
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames != COLUMNS:
            raise ValueError(f"{path} has the columns {reader.fieldnames}")
        rows = list(reader)
    figures = {}
    for row in rows:
        if row["kind"] != kind or row["corner"] != corner:
            raise ValueError(f"{path} holds a row of {row['kind']} {row['corner']}")
        key = (row["group"], row["port"], row["check"])
        if key in figures:
            raise ValueError(f"{path} gives {row['port']} {row['check']} twice")
        if row["figure_ps"] == "":
            figures[key] = None
            continue
        try:
            figures[key] = (float(row["figure_ps"]), row["start"], row["end"])
        except ValueError:
            raise ValueError(f"{path}: {row['port']} {row['check']} has '{row['figure_ps']}', not a number")
    for name, _, direction, _, bits, _ in GROUPS:
        for check in CHECKS[direction]:
            count = sum(1 for group, _, found in figures if group == name and found == check)
            if count != bits:
                raise ValueError(f"{path} times {count} ports of {name} for {check}, not {bits}")
    return figures


def worst(check, values):
    return min(values) if check == "output_min" else max(values)


def main():
    arguments = parse_arguments()
    output = Path(arguments.out)
    output.mkdir(parents=True, exist_ok=True)
    views = Path(arguments.views)
    needed = [views / f"{arguments.top}.v"]
    for corner in arguments.corners:
        needed += [views / f"{arguments.top}_{corner}.spef", views / f"{arguments.top}_{corner}.lib"]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        sys.exit(f"view check: FAIL, missing {', '.join(missing)}")

    # Run the flat and view sessions of each corner side by side
    sessions = [(kind, corner) for corner in arguments.corners for kind in ("flat", "view")]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        statuses = dict(zip(sessions, pool.map(lambda session: run_session(arguments, *session), sessions)))

    # Gather the figures
    problems = []
    figures = {}
    for kind, corner in sessions:
        table = output / f"{kind}_{corner}.csv"
        if statuses[(kind, corner)] != 0 or not table.is_file():
            problems.append(f"{kind} {corner}: the session failed (exit {statuses[(kind, corner)]}), "
                            f"see {kind}_{corner}.log")
            continue
        try:
            figures[(kind, corner)] = read_rows(table, kind, corner)
        except (ValueError, KeyError) as error:
            problems.append(f"{kind} {corner}: {error}")
    if problems:
        for problem in problems:
            print(f"view check: FAIL {problem}")
        sys.exit(1)

    # Compare each port's figures
    lines = [f"Views in {views} against flat timing of {views / (arguments.top + '.v')}",
             "Figures in ps for the worst port of each group, with every port switching at its clock edge at the "
             "block's pins, no uncertainty and the derates of " + arguments.sdc + ".",
             f"A port's view and flat figures may differ by {arguments.tolerance:.1f} ps.", ""]
    header = f"{'ports':<16} {'clock':<5} {'check':<22}"
    for corner in arguments.corners:
        header += f" {corner + ' view':>9} {corner + ' flat':>9} {corner + ' diff':>9}"
    lines.append(header)
    summary = []
    notes = set()
    for name, clock, direction, _, _, title in GROUPS:
        for check in CHECKS[direction]:
            line = f"{title:<16} {clock:<5} {TITLES[check]:<22}"
            record = {"group": name, "clock": clock, "check": check}
            for corner in arguments.corners:
                view = figures[("view", corner)]
                flat = figures[("flat", corner)]
                pairs = []
                for key, flat_value in flat.items():
                    group, port, found = key
                    if group != name or found != check:
                        continue
                    view_value = view.get(key)
                    if flat_value is None or view_value is None:
                        if port in UNREAD and flat_value is None and view_value is None:
                            continue
                        problems.append(f"{corner} {port} {check}: no path in the "
                                        + ("flat" if flat_value is None else "view") + " session")
                        continue
                    pairs.append((view_value[0] - flat_value[0], port, view_value[0], flat_value[0]))
                if not pairs:
                    problems.append(f"{corner} {name} {check}: no port was timed")
                    line += f" {'-':>9} {'-':>9} {'-':>9}"
                    continue
                view_worst = worst(check, [pair[2] for pair in pairs])
                flat_worst = worst(check, [pair[3] for pair in pairs])
                difference, port, _, _ = max(pairs, key=lambda pair: abs(pair[0]))
                line += f" {view_worst:9.1f} {flat_worst:9.1f} {difference:+9.1f}"
                record.update({f"{corner}_view_ps": f"{view_worst:.2f}", f"{corner}_flat_ps": f"{flat_worst:.2f}",
                               f"{corner}_difference_ps": f"{difference:.2f}", f"{corner}_port": port})
                if abs(difference) > arguments.tolerance and (name, check) not in LISTED:
                    problems.append(f"{corner} {title}, {TITLES[check]}: {port} differs by {difference:+.1f} ps")
                worst_port = [pair for pair in pairs if pair[3] == flat_worst][0][1]
                start = flat[(name, worst_port, check)][1]
                if direction == "out" and "/" not in start:
                    notes.add(f"The worst path of the {title} for {TITLES[check]} starts at the input {start}, "
                              f"not at a register.")
            lines.append(line)
            summary.append(record)

    # Report the ports left out and the listed differences
    lines.append("")
    lines += sorted(notes)
    for port, reason in UNREAD.items():
        lines.append(f"{port} has no timing path, because {reason}.")
    for (name, check), reason in LISTED.items():
        lines.append(f"{name} {TITLES[check]} may differ: {reason}.")
    verdict = ["FAIL " + problem for problem in problems] or [
        f"PASS, every port within {arguments.tolerance:.1f} ps at " + ", ".join(arguments.corners)]
    lines += [""] + verdict
    report = "\n".join(lines) + "\n"
    (output / "view_timing.txt").write_text(report)
    columns = ["group", "clock", "check"] + [f"{corner}_{field}" for corner in arguments.corners
                                             for field in ("view_ps", "flat_ps", "difference_ps", "port")]
    with open(output / "view_timing.csv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=columns, extrasaction="ignore")
        writer.writeheader()
        writer.writerows(summary)
    print(report, end="")
    print(f"view check: wrote {output / 'view_timing.txt'} and {output / 'view_timing.csv'}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
