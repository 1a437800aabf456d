#!/usr/bin/env python3
# Utilisation check

import argparse
import sys

from design_files import ReadError, fail, read_def, read_lef, say

# Cells that take no area from the logic
PHYSICAL = ("CORE SPACER",)


def main():
    parser = argparse.ArgumentParser(description="Utilisation of the core rows of a DEF, macros included")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--min", type=float, required=True, help="least utilisation in percent")
    parser.add_argument("--max", type=float, required=True, help="greatest utilisation in percent")
    arguments = parser.parse_args()

    try:
        say(f"reading {len(arguments.lef)} LEF files")
        masters, sites = read_lef(arguments.lef)
        say(f"reading DEF {arguments.def_file}")
        design = read_def(arguments.def_file)
    except ReadError as error:
        fail(str(error))

    # Core from the rows
    if not design["rows"]:
        fail("the DEF has no rows")
    left = bottom = float("inf")
    right = top = float("-inf")
    for row in design["rows"]:
        if row["site"] not in sites:
            fail(f"row site {row['site']} has no LEF view")
        width, height = sites[row["site"]]
        left = min(left, row["x"])
        bottom = min(bottom, row["y"])
        right = max(right, row["x"] + (row["across"] - 1) * row["step_x"] + width)
        top = max(top, row["y"] + (row["up"] - 1) * row["step_y"] + height)
    core = (right - left) * (top - bottom)
    say(f"core {right - left:.3f} x {top - bottom:.3f} um, {core:.1f} um2")

    # Cell and macro area
    unknown = sorted({component["master"] for component in design["components"] if component["master"] not in masters})
    if unknown:
        fail(f"masters without a LEF view: {', '.join(unknown[:10])}")
    cells = macros = 0.0
    for component in design["components"]:
        width, height, klass = masters[component["master"]]
        if klass in PHYSICAL:
            continue
        if klass.startswith("BLOCK"):
            macros += width * height
        else:
            cells += width * height
    say(f"standard cell area {cells:.1f} um2")
    say(f"macro area {macros:.1f} um2")

    # Utilisation against the bounds
    utilisation = 100.0 * (cells + macros) / core
    say(f"utilisation {utilisation:.2f}% against {arguments.min:.2f}% to {arguments.max:.2f}%")
    if not arguments.min <= utilisation <= arguments.max:
        fail(f"utilisation {utilisation:.2f}% lies outside {arguments.min:.2f}% to {arguments.max:.2f}%")
    say("PASS")


if __name__ == "__main__":
    sys.exit(main())
