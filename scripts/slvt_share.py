#!/usr/bin/env python3
# SLVT share check

import argparse
import sys

from design_files import ReadError, fail, read_def, read_lef, read_netlist, say

# Cells that do no logic
PHYSICAL = ("CORE SPACER", "CORE WELLTAP", "CORE ENDCAP", "ENDCAP")


def main():
    parser = argparse.ArgumentParser(description="Count cells by threshold voltage in a netlist or a placed DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--top")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--max-share", type=float, required=True, help="largest SLVT share in percent")
    arguments = parser.parse_args()
    if bool(arguments.netlist) == bool(arguments.def_file) or (arguments.netlist and not arguments.top):
        parser.error("give --netlist with --top, or --def")

    try:
        say(f"reading {len(arguments.lef)} LEF files")
        masters, _ = read_lef(arguments.lef)
        if arguments.netlist:
            say(f"reading netlist {arguments.netlist}")
            counts = read_netlist(arguments.netlist, arguments.top)
        else:
            say(f"reading DEF {arguments.def_file}")
            counts = {}
            for component in read_def(arguments.def_file)["components"]:
                counts[component["master"]] = counts.get(component["master"], 0) + 1
    except ReadError as error:
        fail(str(error))

    # Sort instances by kind
    unknown = sorted(master for master in counts if master not in masters)
    if unknown:
        fail(f"masters without a LEF view: {', '.join(unknown[:10])}")
    logic = {master: count for master, count in counts.items() if masters[master][2] not in PHYSICAL and masters[master][2] != "BLOCK"}
    total = sum(logic.values())
    if total == 0:
        fail("no logic cells found")

    # Share by threshold voltage
    flavours = {}
    for master, count in logic.items():
        suffix = master.rsplit("_", 1)[-1] if "_ASAP7_75t_" in master else "other"
        flavours[suffix] = flavours.get(suffix, 0) + count
    area = sum(masters[master][0] * masters[master][1] * count for master, count in logic.items())
    say(f"logic cells {total}")
    say(f"logic area {area:.1f} um2")
    for suffix in sorted(flavours):
        say(f"cells {suffix} {flavours[suffix]} ({100.0 * flavours[suffix] / total:.2f}%)")
    share = 100.0 * flavours.get("SL", 0) / total
    say(f"slvt_share {share:.2f}% against a limit of {arguments.max_share:.2f}%")
    if share > arguments.max_share:
        fail(f"SLVT share {share:.2f}% is over {arguments.max_share:.2f}%")
    say("PASS")


if __name__ == "__main__":
    sys.exit(main())
