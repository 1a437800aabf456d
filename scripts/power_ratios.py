#!/usr/bin/env python3
# Power figures and ratios

import argparse
import csv
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# Workloads and their bench tests
WORKLOADS = {
    "load": "workload",
    "idle": "idle",
    "prach16": "prach16",
    "prach16_strided": "prach16_strided",
}

# Limits of the specification, in percent of the load
BARS = {"idle": 15.0, "prach16": 40.0, "prach16_strided": 40.0}

# Scope of the design under test in the dump
SCOPE = ("sculptor_bse_tb", "dut")

# Parts of a structural netlist
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
DECLARATIONS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


class PowerError(Exception):
    pass


def say(text):
    print(text, flush=True)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:16]


# Netlist

def read_connections(path):
    """Return the port bits and [(instance, [(pin, net)])] of a flat netlist, bus pins split into bits."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    ports = []
    instances = []
    for statement in text.split(";"):
        words = statement.split(None, 1)
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            match = re.match(r"\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*$", words[1])
            if not match:
                raise PowerError(f"{path}: unreadable port declaration {statement.strip()}")
            if match.group(1) is None:
                ports.append(match.group(3))
            else:
                high, low = sorted((int(match.group(1)), int(match.group(2))), reverse=True)
                ports.extend(f"{match.group(3)}[{bit}]" for bit in range(low, high + 1))
            continue
        if words[0] in DECLARATIONS:
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise PowerError(f"{path}: unreadable statement {statement.strip()[:80]}")
        instance = match.group(2)
        if instance.startswith("\\"):
            instance = instance[1:]
        pins = []
        for pin, net in CONNECTION.findall(match.group(3)):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins.append((f"{pin}[{len(bits) - 1 - index}]", bit))
            elif net:
                pins.append((pin, net))
        instances.append((instance, pins))
    if not instances or not ports:
        raise PowerError(f"{path}: no ports or no instances found")
    return ports, instances


# Activity over the window

def window_activity(vcd_path, start_ns, end_ns):
    """Read a dump of the design's nets and return ({net: (t0, t1, tx, toggles)}, tick in ns)."""
    variables = {}
    scope = []
    tick_ns = None
    with open(vcd_path) as stream:

        # Header
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                unit = " ".join(words[1:-1]) if words[-1] == "$end" else " ".join(words[1:])
                if not unit:
                    unit = next(stream).strip()
                match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", unit)
                if not match:
                    raise PowerError(f"{vcd_path}: unreadable timescale {unit}")
                scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
                tick_ns = int(match.group(1)) * scale
            elif words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and tuple(scope) == SCOPE:
                width = int(words[2])
                code = words[3]
                name = words[4]
                if width == 1:
                    variables[code] = [name]
                else:
                    match = re.match(r"\[(\d+):(\d+)\]", words[5]) if len(words) > 6 else None
                    if not match:
                        raise PowerError(f"{vcd_path}: vector {name} without a range")
                    high, low = int(match.group(1)), int(match.group(2))
                    step = -1 if high >= low else 1
                    variables[code] = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            elif words[0] == "$enddefinitions":
                break
        if tick_ns is None:
            raise PowerError(f"{vcd_path}: no timescale")
        if not variables:
            raise PowerError(f"{vcd_path}: nothing dumped under {'.'.join(SCOPE)}")

        # Value changes, settled at the end of each time step
        # A net counts its time at 0, 1 and X and its toggles between 0 and 1 over [start, end). Only the value
        # at the end of a time step counts, so zero-width glitches of the zero-delay run are not counted.
        start = round(start_ns / tick_ns)
        end = round(end_ns / tick_ns)
        keys = {}
        for code, bits in variables.items():
            if len(bits) == 1:
                keys[code] = bits[0]
            else:
                for index, name in enumerate(bits):
                    keys[f"{code}:{index}"] = name
        value = dict.fromkeys(keys, "x")
        since = dict.fromkeys(keys, 0)
        durations = {key: [0, 0, 0] for key in keys}
        toggles = dict.fromkeys(keys, 0)
        slot = {"0": 0, "1": 1}
        time_now = 0
        pending = {}

        def settle():
            inside = start <= time_now < end
            for key, new in pending.items():
                old = value.get(key)
                if new == old or old is None:
                    continue
                begin = since[key]
                if begin < start:
                    begin = start
                finish = time_now if time_now < end else end
                if finish > begin:
                    durations[key][slot.get(old, 2)] += finish - begin
                if inside and old in slot and new in slot:
                    toggles[key] += 1
                value[key] = new
                since[key] = time_now
            pending.clear()

        for line in stream:
            head = line[0]
            if head == "#":
                settle()
                time_now = int(line[1:])
                if time_now >= end:
                    break
            elif head == "0" or head == "1":
                pending[line[1:-1]] = head
            elif head in "xXzZ":
                pending[line[1:-1]] = "x"
            elif head in "bB":
                vector, code = line[1:].split()
                bits = variables.get(code)
                if bits:
                    vector = vector.lower().replace("z", "x")
                    if len(vector) < len(bits):
                        pad = "x" if vector[0] == "x" else "0"
                        vector = pad * (len(bits) - len(vector)) + vector
                    for index, bit in enumerate(vector[-len(bits):]):
                        pending[f"{code}:{index}"] = bit
        else:
            settle()
            if time_now < end:
                raise PowerError(f"{vcd_path}: the dump ends at {time_now * tick_ns:.0f} ns, before the window ends at {end_ns} ns")

        # Close the window
        for key in keys:
            begin = max(since[key], start)
            if end > begin:
                durations[key][slot.get(value[key], 2)] += end - begin
    nets = {name: (*durations[key], toggles[key]) for key, name in keys.items()}
    return nets, tick_ns


def write_saif(path, ports, instances, nets, duration, tick_ns):
    """Write the activity of every pin that sits on a dumped net, in SAIF."""
    tick_ps = round(tick_ns * 1000)
    if tick_ps not in (1, 10, 100, 1000, 10000, 100000):
        raise PowerError(f"dump tick of {tick_ns} ns has no SAIF timescale")
    unit = f"{tick_ps} ps" if tick_ps <= 100 else f"{tick_ps // 1000} ns"

    def states(net):
        t0, t1, tx, toggles = nets[net]
        return f"(T0 {t0}) (T1 {t1}) (TX {tx}) (TC {toggles}) (IG 0)"

    pins = 0
    missing = set()
    with open(path, "w") as stream:
        stream.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n')
        stream.write(f"(TIMESCALE {unit})\n(DURATION {duration})\n")
        stream.write(f"(INSTANCE {SCOPE[0]}\n (INSTANCE {SCOPE[1]}\n  (NET\n")
        for port in ports:
            if port not in nets:
                raise PowerError(f"port {port} was not dumped")
            stream.write(f"   ({escape(port)} {states(port)})\n")
        stream.write("  )\n")
        for instance, connections in instances:
            entries = []
            for pin, net in connections:
                if net in nets:
                    entries.append(f"    ({escape(pin)} {states(net)})\n")
                else:
                    missing.add(net)
            if entries:
                stream.write(f"  (INSTANCE {escape(instance)}\n   (NET\n")
                stream.writelines(entries)
                stream.write("   )\n  )\n")
                pins += len(entries)
        stream.write(" )\n)\n)\n")
    return pins, missing


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# Runs

def read_figures(log_path):
    figures = {}
    passed = False
    for line in Path(log_path).read_text(errors="replace").splitlines():
        match = re.match(r"FIGURE (\w+) (-?\d+)", line)
        if match:
            figures[match.group(1)] = int(match.group(2))
        if line.startswith("BENCH PASS"):
            passed = True
    return figures, passed


def simulate(arguments, workload, test, connections):
    """Run one workload on the netlist and turn its window into SAIF; return the origin of the activity."""
    power_dir = Path(arguments.power_dir)
    log_path = power_dir / f"{test}.log"
    say(f"{workload}: simulating +test={test} with seed {arguments.seed}, log {log_path}")
    started = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run([arguments.simulator, arguments.netlist, test, str(power_dir), str(arguments.threads),
                                     str(arguments.seed)],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise PowerError(f"{workload}: the simulation ran past {arguments.timeout} s")
    simulation_seconds = time.time() - started
    figures, passed = read_figures(log_path)
    if result.returncode != 0 or not passed:
        raise PowerError(f"{workload}: the bench did not pass on the netlist (exit {result.returncode}), see {log_path}")
    if "activity_start_ns" not in figures or "activity_end_ns" not in figures:
        raise PowerError(f"{workload}: the bench printed no activity window, see {log_path}")
    start_ns = figures["activity_start_ns"]
    end_ns = figures["activity_end_ns"]
    if end_ns <= start_ns:
        raise PowerError(f"{workload}: empty activity window {start_ns} to {end_ns} ns")
    say(f"{workload}: bench passed in {simulation_seconds:.0f} s, window {start_ns} to {end_ns} ns")

    # Activity of the window
    started = time.time()
    vcd_path = power_dir / f"{test}.vcd"
    nets, tick_ns = window_activity(vcd_path, start_ns, end_ns)
    duration = round((end_ns - start_ns) / tick_ns)
    unknown = sum(1 for t0, t1, tx, toggles in nets.values() if tx > 0)
    unknown_pct = 100.0 * unknown / len(nets)
    say(f"{workload}: {len(nets)} nets dumped, {unknown} ({unknown_pct:.2f}%) unknown at some time in the window")
    if unknown_pct > arguments.max_unknown:
        raise PowerError(f"{workload}: {unknown_pct:.2f}% of nets are unknown in the window, over {arguments.max_unknown}%")

    # Clock period seen in the window
    clock_toggles = nets[arguments.clock][3]
    if clock_toggles == 0:
        raise PowerError(f"{workload}: {arguments.clock} does not toggle in the window")
    period_ns = 2.0 * (end_ns - start_ns) / clock_toggles
    if abs(period_ns / arguments.clock_period - 1.0) > 0.01:
        raise PowerError(f"{workload}: {arguments.clock} runs at {period_ns:.4f} ns, not {arguments.clock_period} ns")
    saif_path = power_dir / f"{workload}.saif"
    ports, instances = connections
    pins, missing = write_saif(saif_path, ports, instances, nets, duration, tick_ns)
    if missing:
        raise PowerError(f"{workload}: {len(missing)} nets of the netlist were not dumped, such as {sorted(missing)[:5]}")
    say(f"{workload}: {pins} pins written to {saif_path} in {time.time() - started:.0f} s, {arguments.clock} period {period_ns:.4f} ns")
    if not arguments.keep_dumps:
        vcd_path.unlink()

    # Origin of the activity
    simulator_path = power_dir / f"{test}.simulator"
    simulator = simulator_path.read_text().strip() if simulator_path.is_file() else "unknown"
    origin = {
        "test": test,
        "seed": arguments.seed,
        "simulator": simulator,
        "netlist": arguments.netlist,
        "netlist_sha256": digest(arguments.netlist),
        "window_start_ns": start_ns,
        "window_end_ns": end_ns,
        "window_ns": end_ns - start_ns,
        "simulation_s": round(simulation_seconds),
        "unknown_nets_pct": round(unknown_pct, 3),
    }
    write_pairs(power_dir / f"{workload}.origin.tsv", origin)
    return origin


def snapshot(source, power_dir):
    """Copy an input into the build folder, so that a rebuild of the layout during the run can't mix inputs."""
    target = power_dir / "inputs" / Path(source).name
    if target.resolve() != Path(source).resolve():
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        say(f"copied {source} to {target}")
    return str(target)


def write_pairs(path, pairs):
    with open(path, "w") as stream:
        for key, value in pairs.items():
            stream.write(f"{key}\t{value}\n")


def read_pairs(path):
    if not Path(path).is_file():
        raise PowerError(f"{path} is missing")
    pairs = {}
    for line in Path(path).read_text().splitlines():
        key, _, value = line.partition("\t")
        pairs[key] = value
    return pairs


def measure(arguments, workloads):
    """Run the power analysis over every workload's SAIF."""
    power_dir = Path(arguments.power_dir)
    log_path = power_dir / "power.log"
    environment = dict(os.environ)
    environment.update({
        "POWER_NETLIST": arguments.netlist,
        "POWER_SPEF": arguments.spef,
        "POWER_SDC": arguments.sdc,
        "POWER_DIR": str(power_dir),
        "POWER_ACTIVITIES": " ".join(f"{workload}={power_dir / (workload + '.saif')}" for workload in workloads),
        "POWER_MIN_ANNOTATED": str(arguments.min_annotated),
    })
    for workload in workloads:
        for suffix in ("summary.tsv", "instances.tsv"):
            (power_dir / f"{workload}.{suffix}").unlink(missing_ok=True)
    say(f"power analysis of {len(workloads)} workloads, log {log_path}")
    started = time.time()
    command = arguments.openroad.split() + ["-no_init", "-no_splash", "-exit", "-threads", str(arguments.threads),
                                            "scripts/power_figures.tcl"]
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=environment)
        for line in process.stdout:
            log.write(line)
            if line.startswith(("[", "workload", "POWER", "Error", "forward")) and "STA-1212" not in line:
                say("  " + line.rstrip())
        process.wait()
    say(f"power analysis finished in {time.time() - started:.0f} s with exit {process.returncode}")
    return process.returncode == 0


# Figures and verdict

UNIT_GROUPS = [
    (r"g_lane\[\d+\]", "beam lanes"),
    (r"g_bank\[\d+\]", "accumulator banks"),
    (r"u_\w+_reset", "reset synchronisers"),
    (r"root_clk", "clk tree root"),
    (r"root_pclk", "pclk tree root"),
]

ROLE_CLASSES = {
    "clock_buffer": "clock tree",
    "clock_gate": "clock gates",
    "register": "flops",
    "logic": "logic",
}


def unit_group(unit):
    for pattern, group in UNIT_GROUPS:
        if re.fullmatch(pattern, unit):
            return group
    return unit


def breakdown(power_dir, workload):
    """Return {(unit, class): mW} over the standard cells outside the forward pipe, leakage as its own class."""
    table = power_dir / f"{workload}.instances.tsv"
    if not table.is_file():
        raise PowerError(f"{table} is missing")
    sums = {}
    with open(table) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["role"] == "macro" or row["forward"] == "1":
                continue
            unit = unit_group(row["unit"])
            dynamic = float(row["internal_mw"]) + float(row["switching_mw"])
            key = (unit, ROLE_CLASSES[row["role"]])
            sums[key] = sums.get(key, 0.0) + dynamic
            sums[(unit, "leakage")] = sums.get((unit, "leakage"), 0.0) + float(row["leakage_mw"])
    return sums


def print_breakdown(power_dir, workloads, reference):
    """Print and write the power of each unit and cell class."""
    classes = ["clock tree", "clock gates", "flops", "logic", "leakage"]
    tables = {workload: breakdown(power_dir, workload) for workload in workloads}
    output = power_dir / "power_breakdown.csv"
    with open(output, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["workload", "unit"] + [name.replace(" ", "_") + "_mw" for name in classes] + ["total_mw"])
        for workload, sums in tables.items():
            for unit in sorted({unit for unit, _ in sums}):
                values = [sums.get((unit, name), 0.0) for name in classes]
                writer.writerow([workload, unit] + [f"{value:.4f}" for value in values] + [f"{sum(values):.4f}"])
    say(f"breakdown by unit and cell class written to {output}")
    for workload in workloads:
        sums = tables[workload]
        total = sum(sums.values())
        say(f"{workload}: {total:.3f} mW by unit and class (percent of the load's {reference:.3f} mW)")
        say(f"  {'unit':22s}" + "".join(f"{name:>13s}" for name in classes) + f"{'total':>10s}")
        units = sorted({unit for unit, _ in sums}, key=lambda unit: -sum(sums.get((unit, name), 0.0) for name in classes))
        units = [unit for unit in units if sum(sums.get((unit, name), 0.0) for name in classes) >= 0.0005]
        for unit in units:
            values = [sums.get((unit, name), 0.0) for name in classes]
            say(f"  {unit:22s}" + "".join(f"{value:9.3f} mW " for value in values)[:-1] + f"{sum(values):7.3f} mW")
        values = [sum(value for (unit, name), value in sums.items() if name == cls) for cls in classes]
        say(f"  {'all units':22s}" + "".join(f"{value:9.3f} mW " for value in values)[:-1] + f"{sum(values):7.3f} mW")
        say(f"  {'share of the load':22s}" + "".join(f"{100.0 * value / reference:11.1f} % " for value in values)[:-1])


def stage_of(rows):
    """Return {instance: clock branch} with logic placed in the branch of the register or gate that it feeds."""
    own = {}
    for row in rows.values():
        if row["role"] == "clock_gate":
            own[row["instance"]] = row["instance"]
        elif row["role"] in ("register", "clock_buffer"):
            own[row["instance"]] = row["branch"] or "unclocked"
        elif row["role"] == "macro":
            own[row["instance"]] = "SRAM inputs"
    stages = {}
    for name, row in rows.items():
        if name in own:
            stages[name] = own[name]
        else:
            stages[name] = own.get(row["sink"], row["sink"] or "ports")
    return stages


def print_stages(power_dir, workloads, count=16):
    """Print the power of each clock branch, with the logic that feeds it, across the workloads."""
    sums = {}
    for workload in workloads:
        with open(power_dir / f"{workload}.instances.tsv") as stream:
            rows = {row["instance"]: row for row in csv.DictReader(stream, delimiter="\t")}
        stages = stage_of(rows)
        for name, row in rows.items():
            if row["role"] == "macro" or row["forward"] == "1":
                continue
            stage = re.sub(r"\[\d+\]", "[]", stages[name])
            entry = sums.setdefault(stage, {})
            entry[workload] = entry.get(workload, 0.0) + float(row["total_mw"])
    output = power_dir / "power_branches.csv"
    with open(output, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["branch"] + [f"{workload}_mw" for workload in workloads])
        for stage, entry in sorted(sums.items(), key=lambda item: -item[1].get(workloads[0], 0.0)):
            writer.writerow([stage] + [f"{entry.get(workload, 0.0):.4f}" for workload in workloads])
    say(f"power by clock branch, with the logic that feeds each branch, written to {output}")
    say(f"  {'clock branch':48s}" + "".join(f"{workload:>17s}" for workload in workloads))
    for stage, entry in sorted(sums.items(), key=lambda item: -max(item[1].values()))[:count]:
        say(f"  {stage:48s}" + "".join(f"{entry.get(workload, 0.0):14.3f} mW" for workload in workloads))


# Causes of the power

CAUSE_UNITS = [
    (r"g_lane\[\d+\]", "lanes"),
    (r"g_bank\[\d+\]", "banks"),
    (r"u_selector", "selector"),
    (r"u_register_file", "register file"),
    (r"u_control", "control"),
    (r"u_derotation", "derotation"),
    (r"u_apb_bridge", "APB bridge"),
    (r"u_\w+_reset", "reset synchronisers"),
]

# Cells that the layout adds, by name
ADDED_CELLS = [
    (r"(eco_)?hold\d+", "hold buffers"),
    (r"(rebuffer|load_slew|split|wire|max_length|max_cap|fanout)\d+", "repair buffers"),
    (r"(input|output)\d+", "port buffers"),
    (r"scan_enable_buffer_.*", "scan enable buffers"),
]

SRAM_CLOCK_BUFFER = re.compile(r"sram_clock_buffer_\d+")


def cause_unit(unit):
    for pattern, name in CAUSE_UNITS:
        if re.fullmatch(pattern, unit):
            return name
    return "other"


def instance_cause(row):
    """Return the cause of an instance's dynamic power."""
    name = row["instance"]
    role = row["role"]
    if role == "clock_buffer":
        if SRAM_CLOCK_BUFFER.fullmatch(name):
            return "SRAM clock branch"
        if row["branch"] == "root_clk":
            return "clock tree, free-running"
        if row["branch"] == "root_pclk":
            return "clock tree, pclk"
        return "clock tree, gated branches"
    if role == "clock_gate":
        return "clock gates"
    if role == "register":
        ungated = row["branch"] in ("root_clk", "root_pclk")
        return f"registers, {cause_unit(row['unit'])}, {'ungated' if ungated else 'gated'}"
    for pattern, cause in ADDED_CELLS:
        if re.fullmatch(pattern, name):
            return cause
    return f"logic, {cause_unit(row['unit'])}"


def read_clock_loads(power_dir):
    """Return {driver: [(load instance, capacitance in fF)]} of the clock trees."""
    path = power_dir / "clock_loads.tsv"
    if not path.is_file():
        raise PowerError(f"{path} is missing")
    loads = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            loads.setdefault(row["driver"], []).append((row["instance"], float(row["capacitance_ff"])))
    return loads


def tree_shares(rows, loads, port="clk"):
    """Share the free-running tree's power out among its sinks, by pin capacitance.

    Each buffer passes its own power, and what it was given from above, to its loads in proportion to their
    pin capacitance. Return {sink instance: mW}."""
    shares = {}
    stack = [(port, 0.0)]
    while stack:
        driver, given = stack.pop()
        pool = given
        if driver in rows:
            row = rows[driver]
            pool += float(row["internal_mw"]) + float(row["switching_mw"])
        children = loads.get(driver, [])
        total = sum(capacitance for _, capacitance in children)
        if total <= 0.0:
            shares[driver] = shares.get(driver, 0.0) + pool
            continue
        for child, capacitance in children:
            part = pool * capacitance / total
            row = rows.get(child)
            if row and row["role"] == "clock_buffer" and row["branch"] == "root_clk" \
                    and not SRAM_CLOCK_BUFFER.fullmatch(child):
                stack.append((child, part))
            else:
                shares[child] = shares.get(child, 0.0) + part
    return shares


def sink_group(rows, name):
    row = rows.get(name)
    if row is None:
        return "unknown"
    if SRAM_CLOCK_BUFFER.fullmatch(name) or row["role"] == "macro":
        return "SRAM clock branch"
    if row["forward"] == "1":
        return "forward pipe gate"
    kind = {"register": "ungated registers", "clock_gate": "clock gates"}.get(row["role"], row["role"])
    return f"{kind}, {cause_unit(row['unit'])}"


def print_causes(power_dir, workloads, reference):
    """Print and write the power by cause, with the free-running tree shared out among its sinks."""
    loads = read_clock_loads(power_dir)
    causes = {}
    sinks = {}
    sink_counts = {}
    for workload in workloads:
        with open(power_dir / f"{workload}.instances.tsv") as stream:
            rows = {row["instance"]: row for row in csv.DictReader(stream, delimiter="\t")}
        sums = causes.setdefault(workload, {})
        for row in rows.values():
            if row["role"] == "macro" or row["forward"] == "1":
                continue
            cause = instance_cause(row)
            sums[cause] = sums.get(cause, 0.0) + float(row["internal_mw"]) + float(row["switching_mw"])
            sums["leakage"] = sums.get("leakage", 0.0) + float(row["leakage_mw"])
        shares = tree_shares(rows, loads)
        for name, row in rows.items():
            if SRAM_CLOCK_BUFFER.fullmatch(name):
                shares[name] = shares.get(name, 0.0) + float(row["internal_mw"]) + float(row["switching_mw"])
        groups = sinks.setdefault(workload, {})
        for name, value in shares.items():
            group = sink_group(rows, name)
            groups[group] = groups.get(group, 0.0) + value
            if workload == workloads[0]:
                sink_counts[group] = sink_counts.get(group, 0) + 1

    # Write the table by cause
    names = sorted({cause for sums in causes.values() for cause in sums},
                   key=lambda cause: -max(sums.get(cause, 0.0) for sums in causes.values()))
    output = power_dir / "power_causes.csv"
    with open(output, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["cause"] + [f"{workload}_mw" for workload in workloads]
                        + [f"{workload}_points" for workload in workloads])
        for cause in names:
            values = [causes[workload].get(cause, 0.0) for workload in workloads]
            writer.writerow([cause] + [f"{value:.4f}" for value in values]
                            + [f"{100.0 * value / reference:.3f}" for value in values])
    say(f"power by cause written to {output}")
    say(f"  {'cause':44s}" + "".join(f"{workload:>17s}" for workload in workloads) + "   points of the load")
    for cause in names:
        values = [causes[workload].get(cause, 0.0) for workload in workloads]
        if max(values) < 0.0005:
            continue
        say(f"  {cause:44s}" + "".join(f"{value:14.3f} mW" for value in values)
            + "  " + " ".join(f"{100.0 * value / reference:5.2f}" for value in values))

    # Share the free-running tree out among its sinks
    groups = sorted({group for values in sinks.values() for group in values},
                    key=lambda group: -sinks[workloads[0]].get(group, 0.0))
    output = power_dir / "power_tree_sinks.csv"
    with open(output, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["sink", "sinks"] + [f"{workload}_mw" for workload in workloads])
        for group in groups:
            writer.writerow([group, sink_counts.get(group, 0)]
                            + [f"{sinks[workload].get(group, 0.0):.4f}" for workload in workloads])
    say(f"free-running clk tree and SRAM clock buffers shared out among the sinks by pin capacitance, written to {output}")
    say(f"  {'sink':44s}{'sinks':>7s}" + "".join(f"{workload:>17s}" for workload in workloads))
    for group in groups:
        say(f"  {group:44s}{sink_counts.get(group, 0):7d}"
            + "".join(f"{sinks[workload].get(group, 0.0):14.3f} mW" for workload in workloads))


def judge(arguments, workloads):
    """Write the table of figures and return the list of failures."""
    power_dir = Path(arguments.power_dir)
    failures = []
    rows = {}
    for workload in workloads:
        try:
            summary = read_pairs(power_dir / f"{workload}.summary.tsv")
            origin = read_pairs(power_dir / f"{workload}.origin.tsv")
        except PowerError as error:
            failures.append(f"{workload}: {error}")
            continue
        rows[workload] = {"summary": summary, "origin": origin}
    if "load" not in rows:
        failures.append("the load workload has no figures, so no ratio can be formed")
        return failures

    # Ratios to the load
    load = float(rows["load"]["summary"]["core_total_mw"])
    bars = {"idle": arguments.idle_bar, "prach16": arguments.prach_bar, "prach16_strided": arguments.prach_bar}
    table = []
    for workload in workloads:
        if workload not in rows:
            continue
        summary = rows[workload]["summary"]
        origin = rows[workload]["origin"]
        total = float(summary["core_total_mw"])
        ratio = 100.0 * total / load
        bar = bars.get(workload)
        verdict = "reference" if bar is None else "pass" if ratio <= bar else "fail"
        annotated = float(summary["annotated_pct"])
        if annotated < arguments.min_annotated:
            failures.append(f"{workload}: {annotated:.2f}% of pins annotated, below {arguments.min_annotated}%")
        if verdict == "fail":
            failures.append(f"{workload}: {ratio:.1f}% of the load, over {bar:.1f}%")
        table.append({
            "workload": workload,
            "test": origin["test"],
            "total_mw": f"{total:.3f}",
            "internal_mw": f"{float(summary['core_internal_mw']):.3f}",
            "switching_mw": f"{float(summary['core_switching_mw']):.3f}",
            "leakage_mw": f"{float(summary['core_leakage_mw']):.3f}",
            "forward_pipe_mw": f"{float(summary['forward_total_mw']):.3f}",
            "forward_registers_mw": f"{float(summary['forward_registers_mw']):.3f}",
            "forward_clock_mw": f"{float(summary['forward_clock_mw']):.3f}",
            "forward_bus_buffers_mw": f"{float(summary['forward_bus_mw']):.3f}",
            "sram_mw_left_out": f"{float(summary['macro_total_mw']):.3f}",
            "ratio_to_load_pct": f"{ratio:.1f}",
            "bar_pct": "" if bar is None else f"{bar:.0f}",
            "verdict": verdict,
            "annotated_pins_pct": f"{annotated:.2f}",
            "window_start_ns": origin["window_start_ns"],
            "window_end_ns": origin["window_end_ns"],
            "window_ns": origin["window_ns"],
            "simulator": origin["simulator"],
            "netlist": origin["netlist"],
            "netlist_sha256": origin["netlist_sha256"],
            "spef": arguments.spef,
            "spef_sha256": digest(arguments.spef),
        })
    for workload in workloads:
        if workload not in rows:
            failures.append(f"{workload}: no figures")

    # Table
    output = power_dir / "power_figures.csv"
    with open(output, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(table[0]))
        writer.writeheader()
        writer.writerows(table)
    say(f"figures written to {output}")
    say(f"{'workload':16s}{'total':>10s}{'internal':>10s}{'switching':>10s}{'leakage':>10s}{'forward':>10s}"
        f"{'ratio':>8s}{'bar':>6s}  verdict  annotated  window")
    for row in table:
        bar = f"{row['bar_pct']}%" if row["bar_pct"] else "-"
        say(f"{row['workload']:16s}{row['total_mw']:>7s} mW{row['internal_mw']:>7s} mW{row['switching_mw']:>7s} mW"
            f"{row['leakage_mw']:>7s} mW{row['forward_pipe_mw']:>7s} mW{row['ratio_to_load_pct']:>7s}%{bar:>6s}  "
            f"{row['verdict']:9s}{row['annotated_pins_pct']:>7s}%   {row['window_start_ns']} to {row['window_end_ns']} ns")
    say(f"activity: +test runs of the bench on {table[0]['netlist']} (sha256 {table[0]['netlist_sha256']}), "
        f"{table[0]['simulator']}; parasitics {arguments.spef} "
        f"(sha256 {table[-1]['spef_sha256']}); SRAM power is left out of every figure")
    if arguments.breakdown:
        measured = [row["workload"] for row in table]
        print_breakdown(power_dir, measured, load)
        print_stages(power_dir, measured)
        print_causes(power_dir, measured, load)
    return failures


# Seeds

def seed_command(arguments, seed):
    """Return the command that measures one seed in a folder of its own."""
    command = [sys.executable, os.path.abspath(__file__),
               "--netlist", arguments.netlist, "--spef", arguments.spef, "--sdc", arguments.sdc,
               "--power-dir", str(Path(arguments.power_dir) / f"seed_{seed}"), "--seed", str(seed),
               "--openroad", arguments.openroad, "--threads", str(arguments.threads), "--timeout", str(arguments.timeout),
               "--idle-bar", str(arguments.idle_bar), "--prach-bar", str(arguments.prach_bar),
               "--min-annotated", str(arguments.min_annotated), "--max-unknown", str(arguments.max_unknown),
               "--clock", arguments.clock, "--clock-period", str(arguments.clock_period),
               "--workloads", *arguments.workloads]
    if arguments.simulator:
        command += ["--simulator", arguments.simulator]
    for flag in ("keep_dumps", "judge_only", "breakdown"):
        if getattr(arguments, flag):
            command.append("--" + flag.replace("_", "-"))
    return command


def run_seed(arguments, seed):
    """Measure one seed, passing its output on with the seed in front, and return its exit code."""
    seed_dir = Path(arguments.power_dir) / f"seed_{seed}"
    seed_dir.mkdir(parents=True, exist_ok=True)
    log_path = seed_dir / "run.log"
    say(f"seed {seed}: measuring in {seed_dir}, log {log_path}")
    with open(log_path, "w") as log:
        process = subprocess.Popen(seed_command(arguments, seed), stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
        for line in process.stdout:
            log.write(line)
            log.flush()
            say(f"seed {seed}: {line.rstrip()}")
        process.wait()
    return process.returncode


def run_seeds(arguments):
    """Measure every seed, up to --jobs side by side, and write one row per seed and workload."""
    power_dir = Path(arguments.power_dir)
    failures = []
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        codes = dict(zip(arguments.seeds, pool.map(lambda seed: run_seed(arguments, seed), arguments.seeds)))

    # Gather the figures of each seed
    rows = []
    for seed in arguments.seeds:
        table = power_dir / f"seed_{seed}" / "power_figures.csv"
        figures = []
        if table.is_file():
            with open(table) as stream:
                figures = [{"seed": seed, **row} for row in csv.DictReader(stream)]
        rows += figures
        if codes[seed] != 0 and all(row["verdict"] != "fail" for row in figures):
            failures.append(f"seed {seed}: the measurement failed with exit {codes[seed]}, see seed_{seed}/run.log")
        if not figures:
            failures.append(f"seed {seed}: {table} is missing")
    if not rows:
        failures.append("no seed gave figures")
        return failures
    output = power_dir / "power_seeds.csv"
    with open(output, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    say(f"figures of {len(arguments.seeds)} seeds written to {output}")

    # Print the spread over the seeds
    bars = {"idle": arguments.idle_bar, "prach16": arguments.prach_bar, "prach16_strided": arguments.prach_bar}
    say(f"{'workload':16s}{'seeds':>6s}{'least':>12s}{'most':>12s}{'least':>9s}{'most':>9s}{'bar':>7s}  verdict")
    for workload in arguments.workloads:
        measured = [row for row in rows if row["workload"] == workload]
        if len(measured) < len(arguments.seeds):
            failures.append(f"{workload}: figures of {len(measured)} of {len(arguments.seeds)} seeds")
        if not measured:
            continue
        totals = [float(row["total_mw"]) for row in measured]
        ratios = [float(row["ratio_to_load_pct"]) for row in measured]
        bar = bars.get(workload)
        verdict = "reference" if bar is None else "pass" if all(row["verdict"] == "pass" for row in measured) else "fail"
        say(f"{workload:16s}{len(measured):6d}{min(totals):9.3f} mW{max(totals):9.3f} mW{min(ratios):8.1f}%"
            f"{max(ratios):8.1f}%{'-' if bar is None else f'{bar:g}%':>7s}  {verdict}")
        for row in measured:
            if row["verdict"] == "fail":
                failures.append(f"seed {row['seed']}: {workload} {row['ratio_to_load_pct']}% of the load, over {bar:g}%")

    # Gather the causes of every seed
    if arguments.breakdown:
        causes = []
        for seed in arguments.seeds:
            table = power_dir / f"seed_{seed}" / "power_causes.csv"
            if table.is_file():
                with open(table) as stream:
                    causes += [{"seed": seed, **row} for row in csv.DictReader(stream)]
        if causes:
            output = power_dir / "power_causes.csv"
            with open(output, "w", newline="") as stream:
                writer = csv.DictWriter(stream, fieldnames=list(causes[0]))
                writer.writeheader()
                writer.writerows(causes)
            say(f"power by cause of every seed written to {output}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the bench workloads and their ratios to the load")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--spef", required=True, help="extracted parasitics of that netlist")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--power-dir", default="build/power")
    parser.add_argument("--simulator", help="script that runs one bench test on the netlist and dumps its nets")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="longest simulation in seconds")
    parser.add_argument("--workloads", nargs="+", default=list(WORKLOADS), choices=list(WORKLOADS))
    parser.add_argument("--idle-bar", type=float, default=BARS["idle"], help="largest idle power in percent of the load")
    parser.add_argument("--prach-bar", type=float, default=BARS["prach16"], help="largest prach16 power in percent of the load")
    parser.add_argument("--min-annotated", type=float, default=95.0, help="least share of pins with activity in percent")
    parser.add_argument("--max-unknown", type=float, default=1.0, help="largest share of nets unknown in the window in percent")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--clock-period", type=float, default=1.0, help="the constraints' period of the clock in ns")
    parser.add_argument("--snapshot", action="store_true", help="copy the netlist and parasitics into the build folder first")
    parser.add_argument("--keep-dumps", action="store_true", help="keep the value change dumps")
    parser.add_argument("--judge-only", action="store_true", help="judge the figures of the last run again")
    parser.add_argument("--breakdown", action="store_true", help="print power by unit, cell class and cause")
    parser.add_argument("--seed", type=int, default=1, help="seed of the start values and of the bench")
    parser.add_argument("--seeds", type=int, nargs="+", help="measure each of these seeds in a folder of its own")
    parser.add_argument("--jobs", type=int, default=1, help="seeds measured side by side")
    arguments = parser.parse_args()

    power_dir = Path(arguments.power_dir)
    power_dir.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        for path in (arguments.netlist, arguments.spef, arguments.sdc):
            if not Path(path).is_file():
                raise PowerError(f"{path}: no such file")
        if arguments.snapshot and not arguments.judge_only:
            arguments.netlist = snapshot(arguments.netlist, power_dir)
            arguments.spef = snapshot(arguments.spef, power_dir)
        if arguments.seeds:
            failures += run_seeds(arguments)
        elif not arguments.judge_only:
            if not arguments.simulator:
                raise PowerError("give --simulator")
            say(f"reading {arguments.netlist}")
            connections = read_connections(arguments.netlist)
            say(f"{len(connections[1])} instances, {len(connections[0])} port bits")
            for workload in arguments.workloads:
                simulate(arguments, workload, WORKLOADS[workload], connections)
            if not measure(arguments, arguments.workloads):
                failures.append("the power analysis failed, see power.log")
        if not arguments.seeds:
            failures += judge(arguments, arguments.workloads)
    except (PowerError, OSError, subprocess.SubprocessError) as error:
        failures.append(str(error))
    if failures:
        for failure in failures:
            say(f"FAIL {failure}")
        say(f"POWER RATIOS FAIL ({len(failures)} {'problem' if len(failures) == 1 else 'problems'})")
        return 1
    say("POWER RATIOS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
