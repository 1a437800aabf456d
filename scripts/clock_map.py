#!/usr/bin/env python3
"""Clock trunk map"""

import argparse
import colorsys
import os
import re
import sys

from PIL import Image, ImageDraw, ImageFont

CLOCK_PORT = "clk"
SECTIONS = {"COMPONENTS", "PINS", "NETS"}
SKIPPED = {"VIAS", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "SPECIALNETS", "GROUPS", "PROPERTYDEFINITIONS",
           "FILLS", "STYLES", "SLOTS", "SCANCHAINS", "PINPROPERTIES", "COMPONENTMASKSHIFT", "BEGINEXT"}

# Names the trunk stage gives its buffers
TRUNK = re.compile(r"^clock_trunk_")
LEG = re.compile(r"^clock_leg_(.+)_repeater_\d+$")
TAP = re.compile(r"^clock_tap_(.+?)(_registers)?$")

# Colours of the named units
NAMED_UNITS = {
    "u_derotation": (40, 150, 40),
    "u_selector": (150, 130, 0),
    "u_control": (0, 0, 0),
    "u_register_file": (220, 60, 170),
    "u_apb_bridge": (0, 140, 120),
    "u_forward_pipe": (110, 110, 110),
    "spare": (185, 185, 185),
}
OTHER_COLOURS = [(120, 0, 160), (0, 90, 0), (90, 60, 30)]
TRUNK_COLOUR = (20, 30, 110)
TREE_COLOUR = (150, 150, 150)
REGISTER_COLOUR = (60, 60, 60)


def fail(text):
    sys.exit(f"clock map: {text}")


# Name a file as the committed outputs show it
# A path inside the checkout is given from its root, and a file outside it by its name alone, so that no
# folder of one machine lands in the picture.
CHECKOUT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def checkout_name(path):
    relative = os.path.relpath(os.path.abspath(path), CHECKOUT)
    if relative == os.pardir or relative.startswith(os.pardir + os.sep):
        return os.path.basename(path)
    return relative


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def unit_of(name):
    plain = unescape(name)
    if plain.startswith("spare_"):
        return "spare"
    parts = re.split(r"[./]", plain)
    return parts[0] if len(parts) > 1 else "top"


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        macro = site = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = {"size": None, "class": "", "pins": {}}
                    masters[words[1]] = macro
                elif words[0] == "SITE" and len(words) == 2 and macro is None:
                    site = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if pin is not None and words[1] == pin[0]:
                        pin = None
                    elif site is not None and words[1] == site:
                        site = None
                    elif macro is not None and words[1] in masters and masters[words[1]] is macro:
                        macro = None
                elif words[0] == "SIZE" and len(words) >= 4:
                    if site is not None and macro is None:
                        sites[site] = (float(words[1]), float(words[3]))
                    elif macro is not None and pin is None:
                        macro["size"] = (float(words[1]), float(words[3]))
                elif macro is not None and pin is None and words[0] == "CLASS":
                    macro["class"] = words[1]
                elif macro is not None and words[0] == "PIN" and len(words) == 2:
                    pin = (words[1], {"direction": "", "use": "SIGNAL"})
                    macro["pins"][words[1]] = pin[1]
                elif pin is not None and words[0] in ("DIRECTION", "USE") and len(words) >= 2:
                    pin[1][words[0].lower()] = words[1]
    return masters, sites


def read_def(path):
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}}
    counts = {}
    found = {}
    section = None
    statement = []

    # Read one statement of a section
    component = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
    placement = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

    def take(text, number):
        if not text.startswith("-"):
            fail(f"{path}:{number}: cannot read '{text[:80]}' in {section}")
        if section == "COMPONENTS":
            match = component.match(text)
            if not match:
                fail(f"{path}:{number}: cannot read component '{text[:80]}'")
            name, master, rest = match.groups()
            place = placement.search(rest)
            design["components"][name] = {
                "master": master,
                "place": (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None,
            }
        elif section == "PINS":
            match = re.match(r"^-\s+(\S+)\s+\+\s*NET\s+(\S+)", text)
            if not match:
                fail(f"{path}:{number}: cannot read pin '{text[:80]}'")
            place = placement.search(text)
            shape = re.search(r"\+\s*LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            point = None
            if place:
                x, y = int(place.group(1)), int(place.group(2))
                if shape:
                    x += (int(shape.group(1)) + int(shape.group(3))) // 2
                    y += (int(shape.group(2)) + int(shape.group(4))) // 2
                point = (x, y)
            design["pins"][match.group(1)] = {"net": match.group(2), "place": point}
        else:
            words = text.split(None, 2)
            if len(words) < 2:
                fail(f"{path}:{number}: cannot read net '{text[:80]}'")
            body = words[2] if len(words) > 2 else ""
            plus = re.search(r"(^|\s)\+", body)
            pins = body[:plus.start()] if plus else body.rstrip(" ;")
            if connection.sub("", pins).strip():
                fail(f"{path}:{number}: cannot read the pins of net {words[1]}")
            design["nets"][words[1]] = connection.findall(pins)
        found[section] = found.get(section, 0) + 1

    with open(path) as stream:
        skipping = None
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()

            # Skip the sections that the map does not use
            if skipping:
                if words[0] == "END" and len(words) > 1 and words[1] == skipping:
                    skipping = None
                continue

            # Gather the statements of a section
            if section:
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    if statement:
                        fail(f"{path}:{number}: {section} ends inside a statement")
                    if found.get(section, 0) != counts[section]:
                        fail(f"{path}: {section} says {counts[section]} but holds {found.get(section, 0)}")
                    section = None
                    continue
                if text.startswith("-") and statement:
                    fail(f"{path}:{number}: statement before line {number} has no ';'")
                statement.append(text)
                if text.endswith(";"):
                    take(" ".join(statement), number)
                    statement = []
                continue

            # Read the header and the start of each section
            if words[0] in SECTIONS:
                if len(words) < 3 or not words[1].isdigit():
                    fail(f"{path}:{number}: cannot read '{text}'")
                section = words[0]
                counts[section] = int(words[1])
            elif words[0] in SKIPPED:
                skipping = words[0]
            elif words[0] == "UNITS":
                match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
                if not match:
                    fail(f"{path}:{number}: cannot read '{text}'")
                design["units"] = int(match.group(1))
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                if len(numbers) != 4:
                    fail(f"{path}:{number}: only a rectangular DIEAREA can be drawn")
                design["die"] = numbers
            elif words[0] == "ROW":
                match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"\s+STEP\s+(\d+)\s+(\d+)", text)
                if not match:
                    fail(f"{path}:{number}: cannot read '{text[:80]}'")
                site, x, y, across, up, step_x, step_y = match.groups()
                design["rows"].append((site, int(x), int(y), int(across), int(up), int(step_x), int(step_y)))
            elif words[0] == "END" and len(words) > 1 and words[1] == "DESIGN":
                design["complete"] = True
        if section or skipping:
            fail(f"{path} is cut off inside {section or skipping}")
    if design["units"] is None or design["die"] is None:
        fail(f"{path} has no UNITS or no DIEAREA")
    for name in sorted(SECTIONS):
        if name not in counts:
            fail(f"{path} has no {name} section")
    if not design.get("complete"):
        fail(f"{path} has no END DESIGN")
    return design


class Layout:
    """Places, sizes and pin roles of the cells of one DEF"""

    def __init__(self, design, masters, sites):
        self.design = design
        self.masters = masters
        self.units = design["units"]
        self.pin_net = {}
        for net, pins in design["nets"].items():
            for instance, pin in pins:
                self.pin_net[(instance, pin)] = net

        # Find the core from the rows
        if not design["rows"]:
            fail("the DEF has no rows")
        left = bottom = float("inf")
        right = top = float("-inf")
        for site, x, y, across, up, step_x, step_y in design["rows"]:
            if site not in sites:
                fail(f"row site {site} has no LEF view")
            width, height = (value * self.units for value in sites[site])
            left = min(left, x)
            bottom = min(bottom, y)
            right = max(right, x + (across - 1) * step_x + width)
            top = max(top, y + (up - 1) * step_y + height)
        self.core = [value / self.units for value in (left, bottom, right, top)]
        self.die = [value / self.units for value in design["die"]]

    def master(self, instance):
        name = self.design["components"][instance]["master"]
        if name not in self.masters or self.masters[name]["size"] is None:
            fail(f"no LEF view of {name}, the master of {unescape(instance)}")
        return name, self.masters[name]

    def box(self, instance):
        _, master = self.master(instance)
        place = self.design["components"][instance]["place"]
        if place is None:
            fail(f"{unescape(instance)} on the clock has no place")
        x, y, orient = place
        width, height = master["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = x / self.units, y / self.units
        return x, y, x + width, y + height

    def centre(self, instance):
        left, bottom, right, top = self.box(instance)
        return (left + right) / 2, (bottom + top) / 2

    def output_net(self, instance):
        _, master = self.master(instance)
        for pin, data in master["pins"].items():
            if data["direction"] == "OUTPUT" and (instance, pin) in self.pin_net:
                return self.pin_net[(instance, pin)]
        return None

    def role(self, instance, pin):
        """What a clock load is: a gate, a buffer to pass through or a register"""
        name, master = self.master(instance)
        data = master["pins"][pin]
        if name.startswith("ICG"):
            return "gate"
        if data["use"] == "CLOCK" or (master["class"] == "BLOCK" and pin.lower() == "clk"):
            return "register"
        signals = [(key, value) for key, value in master["pins"].items() if value["use"] not in ("POWER", "GROUND")]
        inputs = [key for key, value in signals if value["direction"] == "INPUT"]
        outputs = [key for key, value in signals if value["direction"] == "OUTPUT"]
        if inputs == [pin] and len(outputs) == 1:
            return "buffer"
        fail(f"the clock reaches pin {pin} of {unescape(instance)} ({name}), which is no buffer, gate or register")


def walk(layout, net, driver, edges, buffers, gates, registers):
    """Follow a clock net through buffers to the first gates and registers"""
    work = [(net, driver)]
    seen = set()
    while work:
        net, driver = work.pop()
        if net in seen:
            fail(f"the clock net {unescape(net)} closes a loop")
        seen.add(net)
        for instance, pin in layout.design["nets"][net]:
            if instance == "PIN":
                continue
            name, master = layout.master(instance)
            if pin not in master["pins"]:
                fail(f"{name} has no pin {pin} in the LEF")
            if master["pins"][pin]["direction"] != "INPUT":
                continue
            role = layout.role(instance, pin)
            edges.append((driver, instance, role))
            if role == "gate":
                gates.add(instance)
            elif role == "register":
                registers.add(instance)
            else:
                buffers.add(instance)
                output = layout.output_net(instance)
                if output is not None:
                    work.append((output, instance))


def branch_registers(layout, gate):
    """Registers below a gate, down to the next gates"""
    registers = set()
    output = layout.output_net(gate)
    if output is not None:
        walk(layout, output, gate, [], set(), set(), registers)
    return registers


def convex_hull(points):
    points = sorted(set(points))
    if len(points) < 3:
        return points

    def cross(origin, first, second):
        return (first[0] - origin[0]) * (second[1] - origin[1]) - (first[1] - origin[1]) * (second[0] - origin[0])

    lower = []
    upper = []
    for point in points:
        while len(lower) >= 2 and cross(lower[-2], lower[-1], point) <= 0:
            lower.pop()
        lower.append(point)
    for point in reversed(points):
        while len(upper) >= 2 and cross(upper[-2], upper[-1], point) <= 0:
            upper.pop()
        upper.append(point)
    return lower[:-1] + upper[:-1]


def unit_colours(units):
    lanes = sorted((unit for unit in units if re.fullmatch(r"g_lane\[\d+\]", unit)), key=lambda unit: int(unit[7:-1]))
    banks = sorted((unit for unit in units if re.fullmatch(r"g_bank\[\d+\]", unit)), key=lambda unit: int(unit[7:-1]))
    colours = {}

    # Spread lanes over blue to violet and banks over red to orange
    # Neighbours alternate between light and dark, so that adjacent lanes or banks stay apart.
    for family, first, span in ((lanes, 0.50, 0.28), (banks, 0.0, 0.11)):
        for index, unit in enumerate(family):
            hue = first + span * index / max(1, len(family) - 1)
            shade = 0.95 if index % 2 == 0 else 0.6
            colours[unit] = tuple(int(255 * value) for value in colorsys.hsv_to_rgb(hue, 0.85, shade))
    for unit, colour in NAMED_UNITS.items():
        if unit in units:
            colours[unit] = colour
    for index, unit in enumerate(sorted(units - set(colours))):
        colours[unit] = OTHER_COLOURS[index % len(OTHER_COLOURS)]
    return colours


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed layout with its clock tree")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--picture", required=True)
    parser.add_argument("--csv", help="table of the tap buffers")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--branches", action="store_true", help="shade the registers of each gate")
    args = parser.parse_args()

    # Read the layout and the cells' views
    print(f"clock map: reading {args.def_file}", flush=True)
    masters, sites = read_lef(args.lef)
    design = read_def(args.def_file)
    layout = Layout(design, masters, sites)
    print(f"clock map: {len(design['components'])} components, {len(design['nets'])} nets, "
          f"core {layout.core[2] - layout.core[0]:.1f} x {layout.core[3] - layout.core[1]:.1f} um")

    # Find the clock port
    port = design["pins"].get(CLOCK_PORT)
    if port is None:
        fail(f"no {CLOCK_PORT} port in {args.def_file}")
    if port["net"] not in design["nets"] or port["place"] is None:
        fail(f"the {CLOCK_PORT} port has no net or no place")
    port_point = tuple(value / layout.units for value in port["place"])

    # Follow the free-running part of the clock
    edges = []
    buffers = set()
    first_gates = set()
    registers = set()
    walk(layout, port["net"], "PIN", edges, buffers, first_gates, registers)
    trunk = {name for name in buffers if TRUNK.match(name) or LEG.match(name)}
    if not any(TRUNK.match(name) for name in trunk):
        fail(f"no clock_trunk_* buffer below the {CLOCK_PORT} port, so the layout has no trunk")
    print(f"clock map: free-running part holds {len(buffers)} buffers ({len(trunk)} trunk and leg), "
          f"{len(first_gates)} gates and {len(registers)} registers")

    # Find the taps
    # A unit without a tap buffer, such as the forward pipe, takes its gates from the end of its leg.
    loads = {}
    for driver, load, role in edges:
        loads.setdefault(driver, []).append((load, role))
    taps = {}
    for name in sorted(buffers):
        tap = TAP.match(name)
        leg = LEG.match(name)
        if tap and not tap.group(2):
            taps[name] = tap.group(1)
        elif leg and any(role == "gate" for load, role in loads.get(name, [])):
            taps[name] = leg.group(1)
    if not taps:
        fail("no tap buffer feeds a clock gate")
    register_taps = {name for name in buffers if TAP.match(name) and TAP.match(name).group(2)}

    # Name each tap after its unit
    # The trunk stage made each label from a hierarchy name by dropping the brackets and dots.
    hierarchy = {}
    for name in design["components"]:
        parts = re.split(r"[./]", unescape(name))
        for depth in (2, 1):
            prefix = ".".join(parts[:depth])
            hierarchy.setdefault(re.sub(r"[.\[]", "_", prefix).replace("]", ""), prefix)
    tap_units = {name: hierarchy.get(label, label) for name, label in taps.items()}

    # Count what each tap feeds
    rows = []
    for name in sorted(taps, key=lambda name: tap_units[name]):
        gates = set()
        fed = set()
        walk(layout, layout.output_net(name), name, [], set(), gates, fed)
        x, y = layout.centre(name)
        rows.append((unescape(name), x, y, len(gates), len(fed)))
        print(f"  {tap_units[name]:26s} {unescape(name):38s} ({x:6.1f}, {y:6.1f}) um  "
              f"{len(gates):3d} gates  {len(fed):4d} ungated registers")

    # Write the table of taps
    if args.csv:
        with open(args.csv, "w") as stream:
            stream.write("name,x_um,y_um,gates_fed,ungated_registers_fed\n")
            for name, x, y, gates, fed in rows:
                stream.write(f"{name},{x:.1f},{y:.1f},{gates},{fed}\n")
        print(f"clock map: wrote {args.csv}")

    # Colour every gate by its unit
    all_gates = [name for name, component in design["components"].items() if component["master"].startswith("ICG")]
    colours = unit_colours({unit_of(name) for name in all_gates})

    # Scale the die into the picture
    margin = 20
    scale = (args.width - 2 * margin) / (layout.die[2] - layout.die[0])
    plot_height = int((layout.die[3] - layout.die[1]) * scale)
    font = ImageFont.load_default(size=13)
    legend_rows = 3 + (len(colours) + 3) // 4
    height = plot_height + 2 * margin + 20 * legend_rows + 10
    image = Image.new("RGB", (args.width, height), (255, 255, 255))
    draw = ImageDraw.Draw(image)

    def point(x, y):
        return (margin + (x - layout.die[0]) * scale, margin + plot_height - (y - layout.die[1]) * scale)

    def square(centre, half, fill, outline=None):
        draw.rectangle([centre[0] - half, centre[1] - half, centre[0] + half, centre[1] + half],
                       fill=fill, outline=outline)

    def dot(centre, radius, fill, outline=None):
        draw.ellipse([centre[0] - radius, centre[1] - radius, centre[0] + radius, centre[1] + radius],
                     fill=fill, outline=outline)

    # Draw the die and the core
    draw.rectangle([*point(layout.die[0], layout.die[3]), *point(layout.die[2], layout.die[1])],
                   outline=(200, 200, 200))
    draw.rectangle([*point(layout.core[0], layout.core[3]), *point(layout.core[2], layout.core[1])],
                   outline=(0, 0, 0))

    # Shade each gate's branch
    if args.branches:
        shade = Image.new("RGBA", image.size, (0, 0, 0, 0))
        shade_draw = ImageDraw.Draw(shade)
        shaded = 0
        for gate in all_gates:
            below = branch_registers(layout, gate)
            if not below:
                continue
            hull = [point(*layout.centre(name)) for name in below]
            hull = convex_hull(hull)
            colour = colours[unit_of(gate)]
            shaded += 1
            if len(hull) >= 3:
                shade_draw.polygon(hull, fill=colour + (28,), outline=colour + (90,))
            else:
                shade_draw.line(hull + hull[:1], fill=colour + (90,), width=1)
        image.paste(Image.alpha_composite(image.convert("RGBA"), shade).convert("RGB"))
        draw = ImageDraw.Draw(image)
        print(f"clock map: shaded the branches of {shaded} of {len(all_gates)} gates")

    # Draw the SRAMs over the shading
    macros = [name for name, component in design["components"].items()
              if masters.get(component["master"], {}).get("class") == "BLOCK"]
    for name in macros:
        left, bottom, right, top = layout.box(name)
        draw.rectangle([*point(left, top), *point(right, bottom)], fill=(215, 215, 215), outline=(120, 120, 120))

    # Draw the lines from each driver to its loads
    # The trunk goes last, so that it stays on top of the tree below the register buffers.
    def place_of(name):
        return point(*port_point) if name == "PIN" else point(*layout.centre(name))

    trunk_lines = []
    for driver, load, role in edges:
        start, end = place_of(driver), place_of(load)
        if role == "gate":
            draw.line([start, end], fill=colours[unit_of(load)], width=1)
        elif (driver == "PIN" or driver in trunk) and (load in trunk or load in taps):
            trunk_lines.append((start, end))
        else:
            draw.line([start, end], fill=TREE_COLOUR, width=1)
    for start, end in trunk_lines:
        draw.line([start, end], fill=TRUNK_COLOUR, width=3)

    # Draw the registers and the gates
    for name in sorted(registers):
        square(point(*layout.centre(name)), 1, REGISTER_COLOUR)
    for gate in all_gates:
        if gate not in first_gates:
            dot(point(*layout.centre(gate)), 2.5, None, colours[unit_of(gate)])
    for gate in sorted(first_gates):
        dot(point(*layout.centre(gate)), 3.5, colours[unit_of(gate)], (0, 0, 0))

    # Draw the buffers, the port and the taps
    for name in sorted(buffers - trunk - set(taps) - register_taps):
        square(point(*layout.centre(name)), 2, (255, 255, 255), TREE_COLOUR)
    for name in sorted(register_taps):
        square(point(*layout.centre(name)), 4, (255, 255, 255), TRUNK_COLOUR)
    for name in sorted(trunk - set(taps)):
        square(point(*layout.centre(name)), 4, TRUNK_COLOUR)
    pin_x, pin_y = point(*port_point)
    draw.polygon([(pin_x - 7, pin_y), (pin_x + 7, pin_y), (pin_x, pin_y + 10)], fill=TRUNK_COLOUR)
    draw.text((pin_x + 10, pin_y + 4), CLOCK_PORT, fill=TRUNK_COLOUR, font=font)

    # Label each tap clear of the others
    taken = []
    for name in sorted(taps, key=lambda name: layout.centre(name)[1], reverse=True):
        centre = point(*layout.centre(name))
        square(centre, 7, (255, 255, 255), TRUNK_COLOUR)
        square(centre, 4, TRUNK_COLOUR)
        label = tap_units[name]
        width = draw.textlength(label, font=font)
        spots = [(centre[0] + 10, centre[1] - 8), (centre[0] - 10 - width, centre[1] - 8),
                 (centre[0] - width / 2, centre[1] - 26), (centre[0] - width / 2, centre[1] + 10),
                 (centre[0] + 10, centre[1] + 8), (centre[0] + 10, centre[1] - 24),
                 (centre[0] - 10 - width, centre[1] + 8), (centre[0] - 10 - width, centre[1] - 24)]
        for left, top in spots:
            box = (left - 2, top - 1, left + width + 2, top + 16)
            if all(box[2] < other[0] or box[0] > other[2] or box[3] < other[1] or box[1] > other[3] for other in taken):
                break
        else:
            left, top = spots[0]
            box = (left - 2, top - 1, left + width + 2, top + 16)
        taken.append(box)
        draw.rectangle(box, fill=(255, 255, 255))
        draw.text((left, top), label, fill=(0, 0, 0), font=font)

    # Draw the legend
    top = plot_height + 2 * margin
    column = (args.width - 2 * margin) / 4

    def entry(index, row, text, marker):
        x = margin + index * column
        y = top + row * 20
        marker((x + 8, y + 8))
        draw.text((x + 22, y + 1), text, fill=(0, 0, 0), font=font)

    entry(0, 0, f"{CLOCK_PORT} port and trunk", lambda centre: (
        draw.line([(centre[0] - 8, centre[1]), (centre[0] + 8, centre[1])], fill=TRUNK_COLOUR, width=3),
        square(centre, 4, TRUNK_COLOUR)))
    entry(1, 0, "tap buffer, labelled by unit", lambda centre: (
        square(centre, 7, (255, 255, 255), TRUNK_COLOUR), square(centre, 4, TRUNK_COLOUR)))
    entry(2, 0, "buffer of a tap's ungated registers", lambda centre: square(centre, 4, (255, 255, 255), TRUNK_COLOUR))
    entry(3, 0, "buffer or pad above the gates", lambda centre: (
        draw.line([(centre[0] - 8, centre[1]), (centre[0] + 8, centre[1])], fill=TREE_COLOUR),
        square(centre, 2, (255, 255, 255), TREE_COLOUR)))
    entry(0, 1, "ungated register", lambda centre: square(centre, 1, REGISTER_COLOUR))
    entry(1, 1, "SRAM macro", lambda centre: draw.rectangle(
        [centre[0] - 6, centre[1] - 7, centre[0] + 6, centre[1] + 7], fill=(215, 215, 215), outline=(120, 120, 120)))
    entry(2, 1, "first gate below the trunk", lambda centre: dot(centre, 3.5, (255, 255, 255), (0, 0, 0)))
    entry(3, 1, "nested gate", lambda centre: dot(centre, 2.5, None, (0, 0, 0)))
    for index, (unit, colour) in enumerate(colours.items()):
        entry(index % 4, 2 + index // 4, f"gates of {unit}",
              lambda centre, colour=colour: dot(centre, 3.5, colour, (0, 0, 0)))
    layout_name = checkout_name(args.def_file)
    print(f"clock map: the caption names the layout {layout_name}")
    caption = f"Free-running part of {CLOCK_PORT} in {layout_name}"
    if args.branches:
        caption += ", with each gate's registers shaded"
    draw.text((margin, height - 18), caption, fill=(90, 90, 90), font=font)

    image.save(args.picture)
    print(f"clock map: wrote {args.picture}")


if __name__ == "__main__":
    main()
