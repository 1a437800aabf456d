#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import re
import sys
from pathlib import Path

# Targets of the specification
# The outline frozen with the RTL (specification, Floorplan): 54% of the frozen netlist at 1.6:1
CORE_WIDTH = 211.140
CORE_HEIGHT = 132.030
DIE_MARGIN = 2.16
OUTLINE_TOLERANCE = 0.0005
ASPECT_RATIO = 1.6
ASPECT_TOLERANCE = 0.02
SIGNAL_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_PIN_LAYER = "M9"
SRAM = "fakeram7_256x32"
SRAM_COUNT = 8
CHAIN_CLOCKS = ["clk"] * 15 + ["pclk"]
LEAST_HALO = 1.0
FORWARD_STAGE_REACH = 10.0
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE ENDCAP", "CORE SPACER", "ENDCAP")

# Pin sides by port name
WEST = re.compile(r"(re_valid|re_sos|re_last|re_data\[\d+\]|fwd_in\[\d+\])$")
EAST = re.compile(r"fwd_out\[\d+\]$")


class CheckError(Exception):
    pass


def say(text):
    print(text, flush=True)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: no such file")
    return path.read_text(errors="replace")


def read_lef(paths):
    """Return {master: {width, height, class, pins: {pin: direction}}}, with sites under their names too."""
    masters = {}
    for path in paths:
        text = read_text(path)
        for name, width, height in re.findall(r"^SITE\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            masters[name] = {"width": float(width), "height": float(height), "class": "SITE", "pins": {}}
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
            klass = re.search(r"\bCLASS\s+([^;]*);", body)
            if not size or not klass:
                raise CheckError(f"{path}: MACRO {name} lacks SIZE or CLASS")
            pins = {pin: direction for pin, direction in
                    re.findall(r"^\s*PIN\s+(\S+)\s.*?DIRECTION\s+(\w+)", body, re.M | re.S)}
            masters[name] = {"width": float(size[1]), "height": float(size[2]),
                             "class": " ".join(klass[1].split()), "pins": pins}
    if not masters:
        raise CheckError("the LEF files hold no MACRO")
    return masters


def section(text, name, path):
    found = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}\s*$", text, re.M | re.S)
    if not found:
        raise CheckError(f"{path}: no {name} section")
    entries = [entry.strip() for entry in found[2].split(";") if entry.strip()]
    if len(entries) != int(found[1]):
        raise CheckError(f"{path}: {name} says {found[1]} but holds {len(entries)}")
    return entries


def read_def(path):
    """Return die, rows, components, pins, blockages and nets of a DEF, in microns."""
    say(f"reading {path}")
    text = read_text(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units[1])
    design = {"die": [int(value) / scale for value in die.groups()], "rows": [], "components": {},
              "pins": {}, "blockages": [], "nets": {}}

    # Rows
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site = match[1]
        x, y, across, up, step_x, step_y = (int(value) for value in match.groups()[1:])
        design["rows"].append((site, x / scale, y / scale, across, up, step_x / scale, step_y / scale))

    # Components
    for entry in section(text, "COMPONENTS", path):
        words = entry.split()
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: unreadable component '{entry[:60]}'")
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        design["components"][words[1]] = {
            "master": words[2], "placed": bool(placed),
            "x": int(placed[2]) / scale if placed else None, "y": int(placed[3]) / scale if placed else None,
            "orient": placed[4] if placed else None}

    # Pins
    for entry in section(text, "PINS", path):
        name = entry.split()[1]
        layers = re.findall(r"\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        if not layers or not place:
            raise CheckError(f"{path}: pin {name} is not placed")
        x, y = int(place[2]) / scale, int(place[3]) / scale
        boxes = [(layer, x + int(x1) / scale, y + int(y1) / scale, x + int(x2) / scale, y + int(y2) / scale)
                 for layer, x1, y1, x2, y2 in layers]
        design["pins"][name] = {"x": x, "y": y, "boxes": boxes, "use": use[1] if use else "SIGNAL"}

    # Placement blockages
    blockages = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END\s+BLOCKAGES", text, re.M | re.S)
    if blockages:
        for entry in blockages[1].split(";"):
            if "PLACEMENT" in entry and "PARTIAL" not in entry and "SOFT" not in entry:
                for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                    design["blockages"].append([int(value) / scale for value in box])

    # Nets
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.M | re.S)
    if not nets:
        raise CheckError(f"{path}: no NETS section")
    for entry in nets[1].split(";"):
        words = entry.split()
        if not words:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        design["nets"][words[1]] = connections
    return design


class Report:
    def __init__(self):
        self.failed = []

    def item(self, name, passed, detail):
        say(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed.append(name)


def core_box(design, masters):
    """Return the box of the rows, which is the core."""
    if not design["rows"]:
        raise CheckError("the placed DEF has no rows")
    boxes = []
    for site, x, y, across, up, step_x, step_y in design["rows"]:
        if site not in masters:
            raise CheckError(f"row site {site} has no LEF view")
        width, height = masters[site]["width"], masters[site]["height"]
        boxes.append((x, y, x + (across - 1) * step_x + width, y + (up - 1) * step_y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def logic_area(design, masters):
    """Return the area of standard cells without taps and fillers, and the macro area."""
    cells = macros = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise CheckError(f"master {component['master']} of {name} has no LEF view")
        area = master["width"] * master["height"]
        if master["class"].startswith("BLOCK"):
            macros += area
        elif master["class"] not in PHYSICAL_CLASSES:
            cells += area
    return cells, macros


def check_outline(report, swapped, placed, masters):
    left, bottom, right, top = core_box(placed, masters)
    width, height = right - left, top - bottom
    report.item("core size", abs(width - CORE_WIDTH) <= OUTLINE_TOLERANCE and abs(height - CORE_HEIGHT) <= OUTLINE_TOLERANCE,
                f"core {width:.3f} x {height:.3f} um, target {CORE_WIDTH:.3f} x {CORE_HEIGHT:.3f} um")
    die_left, die_bottom, die_right, die_top = placed["die"]
    die_width, die_height = die_right - die_left, die_top - die_bottom
    margins = (left - die_left, bottom - die_bottom, die_right - right, die_top - top)
    report.item("die size", all(abs(margin - DIE_MARGIN) <= OUTLINE_TOLERANCE for margin in margins),
                f"die {die_width:.3f} x {die_height:.3f} um, {die_width * die_height:.1f} um2, "
                f"margins {', '.join(f'{margin:.3f}' for margin in margins)} um, target {DIE_MARGIN} um each")
    aspect = width / height
    report.item("aspect ratio", abs(aspect - ASPECT_RATIO) <= ASPECT_TOLERANCE,
                f"core {aspect:.3f}:1, target {ASPECT_RATIO}:1")
    core = width * height
    cells, macros = logic_area(swapped, masters)
    say(f"note: the scan netlist takes {100.0 * (cells + macros) / core:.2f}% of the core "
        f"({cells:.1f} um2 cells, {macros:.1f} um2 macros in {core:.1f} um2)")
    placed_cells, _ = logic_area(placed, masters)
    say(f"note: placed cells take {100.0 * (placed_cells + macros) / core:.2f}% with buffers and repairs")
    return left, bottom, right, top


def check_macros(report, placed, masters, core):
    left, bottom, right, top = core
    srams = sorted((name, component) for name, component in placed["components"].items()
                   if component["master"] == SRAM)
    report.item("SRAM count", len(srams) == SRAM_COUNT, f"{len(srams)} {SRAM}, expected {SRAM_COUNT}")
    if len(srams) != SRAM_COUNT:
        return []
    width = masters[SRAM]["width"]
    height = masters[SRAM]["height"]
    south = [name for name, component in srams if abs(component["y"] - bottom) > 0.001]
    report.item("SRAMs on the south edge", not south,
                f"all at y = {bottom:.3f}" if not south else f"off the edge: {', '.join(south)}")

    # Pair each bank's sets across one channel
    faults = []
    channels = set()
    boxes = []
    for index in range(0, len(srams), 2):
        (name_a, set_a), (name_b, set_b) = srams[index], srams[index + 1]
        if set_a["orient"] != "N" or set_b["orient"] != "FN":
            faults.append(f"{name_b} {set_b['orient']} and {name_a} {set_a['orient']}, expected FN and N")
            continue
        channel = set_a["x"] - (set_b["x"] + width)
        if channel <= 0:
            faults.append(f"{name_b} does not stand west of {name_a}")
            continue
        channels.add(round(channel, 3))
        boxes.append((set_b["x"], set_a["x"] + width))
    if len(channels) > 1:
        faults.append(f"channels differ: {sorted(channels)}")
    report.item("SRAM pairs face one channel", not faults,
                "; ".join(faults) if faults else
                f"{len(boxes)} pairs, set B mirrored west of set A, channel {min(channels):.3f} um")
    return [(west, bottom, east, bottom + height) for west, east in boxes]


def check_keep_outs(report, placed, masters, pairs):
    blockages = placed["blockages"]
    report.item("keep-out present", bool(blockages), f"{len(blockages)} placement blockages")
    if not blockages:
        return

    # Cover each pair, its channel and a halo
    uncovered = []
    for west, south, east, north in pairs:
        covered = any(box[0] <= west - LEAST_HALO and box[2] >= east + LEAST_HALO and box[1] <= south
                      and box[3] >= north + LEAST_HALO for box in blockages)
        if not covered:
            uncovered.append(f"pair at x {west:.3f}")
    report.item("keep-out covers SRAMs and channels", not uncovered,
                ", ".join(uncovered) if uncovered else f"halo of at least {LEAST_HALO} um around every pair")

    # No standard cell inside
    inside = []
    for name, component in placed["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or not component["placed"]:
            continue
        x1, y1 = component["x"], component["y"]
        x2, y2 = x1 + master["width"], y1 + master["height"]
        if any(x1 < box[2] and x2 > box[0] and y1 < box[3] and y2 > box[1] for box in blockages):
            inside.append(name)
    report.item("no cell in a keep-out", not inside,
                f"{len(inside)} cells inside, such as {inside[0]}" if inside else "none inside")


def pin_side(pin, die):
    left, bottom, right, top = die
    for _, x1, y1, x2, y2 in pin["boxes"]:
        if x1 <= left + 0.001:
            return "west"
        if x2 >= right - 0.001:
            return "east"
        if y2 >= top - 0.001:
            return "north"
        if y1 <= bottom + 0.001:
            return "south"
    return "inside"


def check_pins(report, placed, sram_top):
    wrong = []
    layers = []
    for name, pin in placed["pins"].items():
        side = pin_side(pin, placed["die"])
        if pin["use"] in ("POWER", "GROUND"):
            if {box[0] for box in pin["boxes"]} != {SUPPLY_PIN_LAYER}:
                layers.append(name)
            continue
        expected = "west" if WEST.match(name) else "east" if EAST.match(name) else "north"
        if side != expected:
            wrong.append(f"{name} {side}")
        if any(box[0] not in SIGNAL_LAYERS for box in pin["boxes"]):
            layers.append(name)
    report.item("pin sides", not wrong,
                f"{len(wrong)} on the wrong side, such as {', '.join(wrong[:5])}" if wrong else
                f"{len(placed['pins'])} pins, REs and fwd_in west, fwd_out east, the rest north")
    report.item("pin layers", not layers,
                f"off their layers: {', '.join(layers[:5])}" if layers else
                f"signal pins on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}, supply pins on {SUPPLY_PIN_LAYER}")

    # Bands of the west and east edges
    forward_in = {name: pin for name, pin in placed["pins"].items() if name.startswith("fwd_in[")}
    high = [name for name, pin in forward_in.items() if pin["y"] > sram_top]
    low = [name for name in placed["pins"] if name.startswith("re_") and placed["pins"][name]["y"] < sram_top]
    report.item("forward bus in the south band", not high and len(forward_in) == 256,
                f"{len(forward_in)} fwd_in pins below y {sram_top:.3f}" if not high else f"above the band: {high[:5]}")
    report.item("RE pins above the SRAMs", not low, "all above the band" if not low else f"in the band: {low[:5]}")
    unmatched = []
    for name, pin in forward_in.items():
        partner = placed["pins"].get(name.replace("fwd_in", "fwd_out"))
        if partner is None or abs(partner["y"] - pin["y"]) > 0.05:
            unmatched.append(name)
    report.item("fwd_out at the heights of fwd_in", not unmatched,
                "every bit crosses at one height" if not unmatched else f"{len(unmatched)} differ, such as {unmatched[0]}")


def check_settings(report, flow):
    setup = read_text(Path(flow) / "setup.tcl")
    layers = re.search(r"set_routing_layers\s+-signal\s+(\w+)-(\w+)", setup)
    wanted = f"{SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}"
    found = f"{layers[1]}-{layers[2]}" if layers else "none"
    report.item("signal routing layers", found == wanted, f"flow sets {found}, target {wanted}")
    floorplan = read_text(Path(flow) / "floorplan.tcl")
    width = re.search(r"^set core_width\s+([\d.]+)", floorplan, re.M)
    height = re.search(r"^set core_height\s+([\d.]+)", floorplan, re.M)
    report.item("outline settings", bool(width and height) and abs(float(width[1]) - CORE_WIDTH) <= OUTLINE_TOLERANCE
                and abs(float(height[1]) - CORE_HEIGHT) <= OUTLINE_TOLERANCE,
                f"core {width[1] if width else 'unset'} x {height[1] if height else 'unset'} um")


class Netlist:
    """Connectivity of a placed DEF with pin directions from the LEF."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        self.drivers = {}
        self.loads = {}
        self.port_net = {}
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                if instance == "PIN":
                    self.port_net[pin] = net
                    self.drivers.setdefault(net, ("PIN", pin))
                    self.loads.setdefault(net, []).append(("PIN", pin))
                    continue
                self.pin_net[(instance, pin)] = net
                if self.direction(instance, pin) == "OUTPUT":
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.clocks = {}

    def master(self, instance):
        return self.design["components"][instance]["master"]

    def direction(self, instance, pin):
        return self.masters[self.master(instance)]["pins"].get(pin, "")

    def inputs(self, instance):
        pins = self.masters[self.master(instance)]["pins"]
        return [pin for pin, direction in pins.items() if direction == "INPUT" and (instance, pin) in self.pin_net]

    def outputs(self, instance):
        pins = self.masters[self.master(instance)]["pins"]
        return [pin for pin, direction in pins.items() if direction == "OUTPUT" and (instance, pin) in self.pin_net]

    def clock_pin(self, instance):
        for pin in ("CLK", "clk"):
            if pin in self.masters[self.master(instance)]["pins"]:
                return pin
        return None

    def data_flops(self, net):
        """Return the scan flops whose D a net reaches through buffers and inverters."""
        flops = []
        frontier = [net]
        for _ in range(4):
            following = []
            for current in frontier:
                for instance, pin in self.loads.get(current, []):
                    if instance == "PIN":
                        continue
                    if pin == "D" and self.master(instance).startswith("SDFH"):
                        flops.append(instance)
                    elif len(self.inputs(instance)) == 1 and len(self.outputs(instance)) == 1:
                        following.append(self.pin_net.get((instance, self.outputs(instance)[0])))
            frontier = following
        return flops

    def reached(self, net):
        """Return the scan inputs and output ports that a net reaches through buffers and inverters."""
        scan_inputs = []
        ports = []
        frontier = [net]
        for _ in range(4):
            following = []
            for current in frontier:
                for instance, pin in self.loads.get(current, []):
                    if instance == "PIN":
                        ports.append(pin)
                    elif pin == "SI":
                        scan_inputs.append(instance)
                    elif len(self.inputs(instance)) == 1 and len(self.outputs(instance)) == 1:
                        following.append(self.pin_net.get((instance, self.outputs(instance)[0])))
            frontier = following
        return scan_inputs, ports

    def clock_port(self, instance, pin):
        """Follow a clock pin back through clock gates, buffers and inverters to its port."""
        net = self.pin_net.get((instance, pin))
        for _ in range(100):
            driver = self.drivers.get(net)
            if driver is None:
                return ""
            if driver[0] == "PIN":
                return driver[1]
            master = self.master(driver[0])
            inputs = self.inputs(driver[0])
            if master.startswith("ICG"):
                net = self.pin_net.get((driver[0], "CLK"))
            elif len(inputs) == 1:
                net = self.pin_net.get((driver[0], inputs[0]))
            else:
                return ""
        return ""

    def source_clocks(self, net):
        """Return the clocks of the registers in the fan-in cone of a net."""
        done = self.clocks
        opened = set()
        stack = [net]
        while stack:
            current = stack[-1]
            if current in done:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None or driver[0] == "PIN":
                done[current] = set()
                stack.pop()
                continue
            clock = self.clock_pin(driver[0])
            if clock is not None:
                done[current] = {self.clock_port(driver[0], clock)}
                stack.pop()
                continue
            feeds = [self.pin_net[(driver[0], pin)] for pin in self.inputs(driver[0])]
            if current not in opened:
                opened.add(current)
                stack.extend(feed for feed in feeds if feed not in done and feed not in opened)
                continue
            done[current] = set().union(*(done.get(feed, set()) for feed in feeds))
            stack.pop()
        return done[net]


def check_forward_stages(report, placed, masters, core):
    """Hold the forward bus stages to the west and east edges."""
    netlist = Netlist(placed, masters)
    left, _, right, _ = core
    reach = FORWARD_STAGE_REACH
    west, east = [], []
    for name in placed["pins"]:
        net = netlist.port_net.get(name)
        if name.startswith("fwd_in["):
            west += netlist.data_flops(net)
        elif name.startswith("fwd_out["):
            driver = netlist.drivers.get(net)
            for _ in range(4):
                if driver is None or driver[0] == "PIN":
                    break
                if netlist.master(driver[0]).startswith("SDFH"):
                    east.append(driver[0])
                    break
                inputs = netlist.inputs(driver[0])
                driver = netlist.drivers.get(netlist.pin_net.get((driver[0], inputs[0]))) if len(inputs) == 1 else None
    far_west = [flop for flop in west if placed["components"][flop]["x"] > left + reach]
    far_east = [flop for flop in east if placed["components"][flop]["x"] < right - reach]
    report.item("forward stages at their edges", len(west) == 256 and len(east) == 256 and not far_west and not far_east,
                f"{len(west)} stage one flops within {reach} um of the west edge, {len(east)} stage two of the east"
                if not far_west and not far_east else
                f"{len(far_west)} of stage one and {len(far_east)} of stage two lie further than {reach} um")


def read_chains(path):
    chains = []
    for line in read_text(path).splitlines():
        header = re.match(r"chain (\d+) clock (\S+) length (\d+)$", line)
        if header:
            chains.append({"index": int(header[1]), "clock": header[2], "length": int(header[3]), "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(line.strip())
        elif line.strip():
            raise CheckError(f"{path}: unreadable line '{line[:60]}'")
    return chains


def check_chains(report, placed, masters, chain_path):
    netlist = Netlist(placed, masters)
    scan_flops = {name for name, component in placed["components"].items() if component["master"].startswith("SDFH")}
    recorded = read_chains(chain_path)
    say(f"tracing {len(recorded)} recorded chains through {len(scan_flops)} scan flops")

    # Trace each chain from its scan_in port
    # Repairs may have put buffers into the chain, so each step may pass a few of them.
    traced = []
    faults = []
    for index in range(len(CHAIN_CLOCKS)):
        port_net = netlist.port_net.get(f"scan_in[{index}]")
        if port_net is None:
            faults.append(f"scan_in[{index}] drives nothing")
            traced.append([])
            continue
        flops = []
        scan_inputs, ports = netlist.reached(port_net)
        while len(scan_inputs) == 1 and len(flops) <= len(scan_flops):
            flops.append(scan_inputs[0])
            scan_inputs, ports = netlist.reached(netlist.pin_net.get((flops[-1], "QN")))
        if len(scan_inputs) > 1:
            faults.append(f"{flops[-1] if flops else f'scan_in[{index}]'} feeds {len(scan_inputs)} scan inputs")
        elif flops and f"scan_out[{index}]" not in ports:
            faults.append(f"scan_out[{index}] is not driven from {flops[-1]}")
        traced.append(flops)
    stitched = [flop for flops in traced for flop in flops]
    empty = [f"scan_in[{index}]" for index, flops in enumerate(traced) if not flops]
    faults += [f"{port} reaches no scan flop" for port in empty]
    report.item("chain count", len(traced) == len(CHAIN_CLOCKS) and not faults,
                "; ".join(faults[:3]) if faults else f"{len(traced)} chains from scan_in to scan_out")
    missing = scan_flops - set(stitched)
    report.item("every scan flop on one chain", not missing and len(stitched) == len(set(stitched)),
                f"{len(missing)} left out, such as {sorted(missing)[:2]}" if missing else
                f"{len(stitched)} flops, each once")
    report.item("chain record", [chain["flops"] for chain in recorded] == traced,
                "scan_chains.txt lists the traced order" if [chain["flops"] for chain in recorded] == traced else
                "scan_chains.txt differs from the stitched chains")

    # One clock each
    mixed = []
    for index, flops in enumerate(traced):
        clocks = {netlist.clock_port(flop, "CLK") for flop in flops}
        if clocks != {CHAIN_CLOCKS[index]}:
            mixed.append(f"chain {index} on {sorted(clocks)}")
    report.item("one clock a chain", not mixed,
                "; ".join(mixed[:3]) if mixed else "chains 0 to 14 on clk, chain 15 on pclk")

    # Balance the clk chains
    lengths = [len(flops) for index, flops in enumerate(traced) if CHAIN_CLOCKS[index] == "clk"]
    spread = max(lengths) - min(lengths) if lengths else 0
    report.item("clk chains balanced", bool(lengths) and min(lengths) > 0 and spread <= 2,
                f"lengths {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0}, "
                f"pclk chain {len(traced[-1])}")

    # No chain ends on a crossing's first stage
    ends = []
    for index, flops in enumerate(traced):
        if not flops:
            continue
        last = flops[-1]
        own = netlist.clock_port(last, "CLK")
        others = netlist.source_clocks(netlist.pin_net.get((last, "D"))) - {own, ""}
        if others:
            ends.append(f"chain {index} ends on {last}")
    report.item("no chain ends on a crossing", not ends,
                "; ".join(ends[:3]) if ends else "every last flop takes its data from its own clock")


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--swapped", required=True, help="DEF after the scan swap, before any repair")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--chains", required=True, help="chain record of the flow")
    parser.add_argument("--flow", required=True, help="folder of the flow scripts")
    arguments = parser.parse_args()

    report = Report()
    try:
        say(f"reading {len(arguments.lef)} LEF files")
        masters = read_lef(arguments.lef)
        swapped = read_def(arguments.swapped)
        placed = read_def(arguments.placed)
        unplaced = [name for name, component in placed["components"].items() if not component["placed"]]
        report.item("every instance placed", not unplaced,
                    f"{len(unplaced)} unplaced, such as {unplaced[0]}" if unplaced else f"{len(placed['components'])} instances")
        core = check_outline(report, swapped, placed, masters)
        pairs = check_macros(report, placed, masters, core)
        check_keep_outs(report, placed, masters, pairs)
        sram_top = core[1] + masters[SRAM]["height"]
        check_pins(report, placed, sram_top)
        check_forward_stages(report, placed, masters, core)
        check_settings(report, arguments.flow)
        check_chains(report, placed, masters, arguments.chains)
    except (CheckError, KeyError, ValueError, IndexError) as error:
        say(f"FAIL check could not run: {error!r}")
        return 1

    if report.failed:
        say(f"FAIL {len(report.failed)} items: {', '.join(report.failed)}")
        return 1
    say("PASS floorplan and scan targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
