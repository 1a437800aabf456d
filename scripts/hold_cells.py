#!/usr/bin/env python3
"""Hold cells by stage and class"""

import argparse
import re
import sys

# Names the repairs give their hold cells
# The timing repair numbers its hold buffers from one counter a session, and the ECO stage names the
# delay cells that it inserts itself after eco_hold.
HOLD = re.compile(r"^(?:hold(\d+)|eco_hold\w*)$")
SRAM = "fakeram7_256x32"
CLASSES = ("scan links", "SRAM pins", "data paths")
STAGE_LINE = re.compile(r"^hold repair: (\d+) cells added$")


def fail(text):
    sys.exit(f"hold cells: {text}")


def numbered_lines(path):
    try:
        with open(path) as stream:
            yield from enumerate(stream, 1)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        fail(f"{path} is not a text file")


def read_lef(paths):
    pins = {}
    for path in paths:
        macro = pin = None
        for _, line in numbered_lines(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "PIN" and macro is not None and len(words) == 2:
                pin = words[1]
                pins[macro][pin] = None
            elif words[0] == "DIRECTION" and pin is not None:
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
        if macro is not None:
            fail(f"{path} ends inside macro {macro}")
    if not pins:
        fail("the LEFs hold no macro")
    return pins


# Read the components, and the connections of the nets if asked
# Each statement is read up to its first '+', so that the routing is skipped.
def read_def(path, sections):
    components = {}
    nets = {}
    declared = {}
    section = None
    statement = None
    ended = False
    for number, line in numbered_lines(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in sections and len(words) == 3 and words[1].isdigit() and words[2] == ";":
                section = words[0]
                declared[section] = int(words[1])
                found = 0
            elif words[0] == "END" and len(words) == 2 and words[1] == "DESIGN":
                ended = True
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == section:
            if statement is not None:
                fail(f"{path}:{number}: {section} ends inside a statement")
            if found != declared[section]:
                fail(f"{path}: {section} declares {declared[section]} but holds {found}")
            section = None
            continue
        if words[0] == "-":
            if statement is not None:
                fail(f"{path}:{number}: the statement before this line has no ';'")
            if len(words) < 2:
                fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            found += 1
            statement = {"name": words[1], "words": [], "open": True}
            words = words[2:]
        elif statement is None:
            fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
        if statement["open"]:
            for word in words:
                if word in ("+", ";"):
                    statement["open"] = False
                    break
                statement["words"].append(word)
        if words and words[-1] == ";":
            name = statement["name"]
            if section == "COMPONENTS":
                if len(statement["words"]) != 1:
                    fail(f"{path}:{number}: component {name} has no single master")
                components[name] = statement["words"][0]
            else:
                nets[name] = read_connections(path, number, name, statement["words"])
            statement = None
    if section is not None:
        fail(f"{path} is cut off inside {section}")
    if not ended:
        fail(f"{path} has no END DESIGN")
    for name in sections:
        if name not in declared:
            fail(f"{path} has no {name} section")
    return components, nets


def read_connections(path, number, net, words):
    if len(words) % 4:
        fail(f"{path}:{number}: cannot read the connections of net {net}")
    connections = []
    for index in range(0, len(words), 4):
        opening, instance, pin, closing = words[index:index + 4]
        if opening != "(" or closing != ")":
            fail(f"{path}:{number}: cannot read the connections of net {net}")
        connections.append((instance, pin))
    return connections


# Sort a cell by what it does
def cell_role(master):
    if master == SRAM:
        return "sram"
    if master.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "register"
    if master.startswith("ICG"):
        return "gate"
    return "logic"


# Part the data-path hold cells by the clock branches of their launch and capture registers
# A register's branch is the nearest clock gate above its clock pin, through buffers and inverters, or
# the free-running part. The launch registers of a hold cell are those that reach its input through
# logic, and its capture registers, SRAMs and gates are those that its output reaches. A cell whose
# every launch and capture register hangs on one branch needs no skew to need it; any other comes with
# the skew between branches, and counts against each branch that it captures in.
def branch_table(data, components, nets, pins, drivers, loads, hold, ends_of, out):
    roles = {name: cell_role(master) for name, master in components.items()}
    inputs = {}
    driver_of = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            if pins[components[instance]][pin] == "OUTPUT":
                driver_of[net] = instance
            else:
                inputs.setdefault(instance, []).append((pin, net))
    for net, connections in nets.items():
        if net not in driver_of and any(instance == "PIN" for instance, pin in connections):
            driver_of[net] = "PIN"
    clock_pins = {"register": "CLK", "gate": "CLK", "sram": "clk"}

    def branch(instance):
        net = dict(inputs.get(instance, [])).get(clock_pins[roles[instance]])
        seen = 0
        while net is not None and seen < 100:
            source = driver_of.get(net)
            if source is None:
                return "unclocked"
            if source == "PIN":
                return "free-running"
            if roles[source] == "gate":
                return source.replace("\\", "")
            found = [n for p, n in inputs.get(source, []) if p in ("A",)]
            net = found[0] if found else None
            seen += 1
        fail(f"the clock of {instance} cannot be followed to a gate or a port")

    launch_memo = {}

    def launch(net):
        if net in launch_memo:
            return launch_memo[net]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in launch_memo:
                continue
            source = driver_of.get(current)
            if source is None:
                launch_memo[current] = frozenset()
                continue
            if source == "PIN":
                launch_memo[current] = frozenset(["port"])
                continue
            role = roles[source]
            if role in ("register", "sram"):
                launch_memo[current] = frozenset([branch(source)])
                continue
            if role == "gate":
                launch_memo[current] = frozenset()
                continue
            sources = [n for p, n in inputs.get(source, [])]
            if expanded:
                launch_memo[current] = frozenset().union(*(launch_memo.get(n, frozenset()) for n in sources))
                continue
            stack.append((current, True))
            stack.extend((n, False) for n in sources if n not in launch_memo)
        return launch_memo[net]

    capture_memo = {}

    def capture_of_pin(instance, pin):
        role = roles[instance]
        if role in ("register", "sram", "gate"):
            return frozenset([branch(instance)])
        net = drivers.get(instance)
        if net is None:
            return frozenset()
        return capture(net)

    def capture(net):
        if net in capture_memo:
            return capture_memo[net]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in capture_memo:
                continue
            result = set()
            followers = []
            if any(instance == "PIN" for instance, pin in nets[current]):
                result.add("port")
            for instance, pin in loads.get(current, []):
                if roles[instance] in ("register", "sram", "gate"):
                    result.add(branch(instance))
                else:
                    after = drivers.get(instance)
                    if after is not None:
                        followers.append(after)
            if expanded:
                for after in followers:
                    result |= capture_memo.get(after, frozenset())
                capture_memo[current] = frozenset(result)
                continue
            stack.append((current, True))
            stack.extend((after, False) for after in followers if after not in capture_memo)
        return capture_memo[net]

    kinds = ("one branch", "across branches", "at a port")
    counts = dict.fromkeys(kinds, 0)
    into = {}
    for name in data:
        source_net = dict(inputs.get(name, [])).get("A")
        if source_net is None:
            fail(f"hold cell {name} has no input A")
        starts = launch(source_net)
        ends = frozenset().union(*(capture_of_pin(instance, pin) for instance, pin in ends_of(name)))
        if not starts or not ends:
            fail(f"hold cell {name} has no launch or no capture register")
        if "port" in starts or "port" in ends:
            kind = "at a port"
        elif len(starts | ends) == 1:
            kind = "one branch"
        else:
            kind = "across branches"
            for end in ends:
                into[end] = into.get(end, 0) + 1
        counts[kind] += 1
    print("data-path hold cells by the clock branches of launch and capture: " +
          ", ".join(f"{kind} {counts[kind]}" for kind in kinds))
    top = sorted(into.items(), key=lambda item: -item[1])[:10]
    print("branches that capture the most cells across branches: " +
          ", ".join(f"{gate} {count}" for gate, count in top))
    if out:
        with open(out, "w") as stream:
            stream.write("branch,hold_cells_across_branches\n")
            for gate, count in sorted(into.items()):
                if "," in gate or '"' in gate:
                    fail(f"branch {gate} holds a comma or quote")
                stream.write(f"{gate},{count}\n")
        print(f"hold cells: wrote {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--tree-def", required=True, help="layout of the clock tree stage")
    parser.add_argument("--tree-log", help="log of the clock tree stage, to part its hold repair from its setup repair")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--branches", help="CSV to write with the data-path hold cells into each clock branch")
    args = parser.parse_args()

    # Read the views and both layouts
    pins = read_lef(args.lef)
    print(f"hold cells: reading {args.def_file}", flush=True)
    components, nets = read_def(args.def_file, ("COMPONENTS", "NETS"))
    print(f"hold cells: {len(components)} components, {len(nets)} nets", flush=True)
    print(f"hold cells: reading {args.tree_def}", flush=True)
    tree_components, _ = read_def(args.tree_def, ("COMPONENTS",))
    for name, master in components.items():
        if master not in pins:
            fail(f"component {name} is a {master}, which no LEF holds")

    # Find the hold cells and the stage that added each
    hold = {name for name in components if HOLD.match(name)}
    tree_hold = {name for name in tree_components if HOLD.match(name)}
    if not hold:
        fail(f"{args.def_file} holds no hold cell")
    if not tree_hold:
        fail(f"{args.tree_def} holds no hold cell")
    stage = {name: "tree" if name in tree_hold else "eco" for name in hold}
    removed = len(tree_hold - hold)
    print(f"hold cells: {len(hold)} in the layout, {len(tree_hold)} in the clock tree stage, {removed} of them "
          f"removed later")

    # Part the tree stage's cells by repair
    # The hold repair runs last in that stage, so its cells carry the highest numbers.
    if args.tree_log:
        matches = [STAGE_LINE.match(line) for _, line in numbered_lines(args.tree_log)]
        counts = [int(match.group(1)) for match in matches if match]
        if len(counts) != 1:
            fail(f"{args.tree_log} holds {len(counts)} lines 'hold repair: N cells added', not one")
        numbered = [name for name in tree_hold if HOLD.match(name).group(1)]
        if len(numbered) != len(tree_hold) or counts[0] > len(numbered):
            fail(f"the clock tree stage has {len(tree_hold)} hold cells, {len(numbered)} of them numbered, "
                 f"against {counts[0]} from its hold repair")
        numbered.sort(key=lambda name: int(HOLD.match(name).group(1)))
        setup_repair = set(numbered[:len(numbered) - counts[0]])
        for name in hold & setup_repair:
            stage[name] = "tree setup"

    # Map each pin to its net
    drivers = {}
    loads = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            master = components.get(instance)
            if master is None:
                fail(f"net {net} connects {instance}, which is no component")
            direction = pins[master].get(pin, "missing")
            if direction == "missing":
                fail(f"net {net} connects pin {pin} of {instance}, which {master} lacks")
            if direction == "OUTPUT":
                drivers[instance] = net
            else:
                loads.setdefault(net, []).append((instance, pin))

    # Follow each hold cell's output to the pins past the hold cells
    def ends_of(name):
        ends = set()
        waiting = [name]
        seen = set()
        while waiting:
            cell = waiting.pop()
            if cell in seen:
                continue
            seen.add(cell)
            net = drivers.get(cell)
            if net is None:
                fail(f"hold cell {cell} drives no net")
            for instance, pin in loads.get(net, []):
                if instance in hold:
                    waiting.append(instance)
                else:
                    ends.add((instance, pin))
            if not loads.get(net) and not any(instance == "PIN" for instance, pin in nets[net]):
                fail(f"hold cell {cell} drives net {net}, which has no load")
        return ends

    def is_scan_input(instance, pin):
        return pin == "SI" and components[instance].startswith("SDF")

    def class_of(ends):
        if any(components[instance] == SRAM for instance, pin in ends):
            return "SRAM pins"
        if any(is_scan_input(instance, pin) for instance, pin in ends):
            return "scan links"
        return "data paths"

    # Count the cells
    stages = ["tree", "tree setup", "eco"] if args.tree_log else ["tree", "eco"]
    table = {name: dict.fromkeys(CLASSES, 0) for name in stages}
    shared = 0
    for name in hold:
        ends = ends_of(name)
        if len({components[instance] == SRAM or is_scan_input(instance, pin) for instance, pin in ends}) > 1:
            shared += 1
        table[stage[name]][class_of(ends)] += 1

    # Print the table
    labels = {"tree": "clock tree stage, hold repair" if args.tree_log else "clock tree stage",
              "tree setup": "clock tree stage, setup repair", "eco": "ECO stage"}
    print(f"{'stage':32s} {CLASSES[0]:>11s} {CLASSES[1]:>11s} {CLASSES[2]:>11s} {'all':>7s}")
    totals = dict.fromkeys(CLASSES, 0)
    for name in stages:
        row = table[name]
        for kind in CLASSES:
            totals[kind] += row[kind]
        print(f"{labels[name]:32s} {row[CLASSES[0]]:11d} {row[CLASSES[1]]:11d} {row[CLASSES[2]]:11d} "
              f"{sum(row.values()):7d}")
    print(f"{'all':32s} {totals[CLASSES[0]]:11d} {totals[CLASSES[1]]:11d} {totals[CLASSES[2]]:11d} "
          f"{sum(totals.values()):7d}")
    print(f"hold cells: {shared} cells reach both a scan or SRAM pin and a data pin, and count with the first")

    # Part the data-path cells by clock branch
    data = sorted(name for name in hold if class_of(ends_of(name)) == "data paths")
    branch_table(data, components, nets, pins, drivers, loads, hold, ends_of, args.branches)


if __name__ == "__main__":
    main()
