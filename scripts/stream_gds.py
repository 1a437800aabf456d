#!/usr/bin/env python3
# GDS of the routed layout

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

from design_files import fail, say


def macro_names(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*MACRO\s+(\S+)", Path(path).read_text(errors="replace"), re.MULTILINE))
    return names


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--technology", required=True, help="KLayout technology file that holds the layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--empty", nargs="*", default=[], help="masters that have no layout and stay empty cells")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Take the platform's layer map
    # Pins go to datatype 251 and their labels to datatype 2 of each metal. The technology names its LEF
    # relative to the DEF's folder, so the LEF files are given here by absolute path; without them the
    # signal vias would be dropped with only a warning.
    technology = db.Technology()
    technology.load(arguments.technology)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(Path(path).resolve()) for path in arguments.lef]
    config.read_lef_with_def = False
    config.produce_regions = False
    config.produce_placement_blockages = False

    # Read the routed DEF
    say(f"reading DEF {arguments.def_file}")
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    if not layout.has_cell(arguments.top):
        fail(f"the DEF has no cell {arguments.top}")
    top = layout.cell(arguments.top)

    # Empty the masters
    # The reader draws each master from its LEF; the cells' own layouts replace that.
    masters = macro_names(arguments.lef)
    used = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in masters:
            cell.clear()
            used.add(cell.name)
    vias = sum(1 for cell in layout.each_cell()) - len(used) - 1
    say(f"{len(used)} masters placed, {vias} via cells")
    if vias == 0:
        fail("the DEF streamed without vias")

    # Merge the cells' layouts
    for path in arguments.gds:
        say(f"merging {path}")
        merge = db.LoadLayoutOptions()
        merge.cell_conflict_resolution = db.LoadLayoutOptions.AddToCell
        layout.read(path, merge)

    # Check every master has a layout
    empty = sorted(name for name in used if layout.cell(name).is_empty() and name not in arguments.empty)
    if empty:
        fail(f"masters without a layout: {', '.join(empty[:10])}")
    renamed = sorted(cell.name for cell in layout.each_cell() if re.search(r"\$\d+$", cell.name))
    if renamed:
        fail(f"cells renamed in the merge: {', '.join(renamed[:10])}")
    for name in arguments.empty:
        if name in used:
            say(f"{name} stays an empty cell")

    # Keep the design's tree alone
    for cell in list(layout.top_cells()):
        if cell.name != arguments.top:
            cell.prune_cell()
    if [cell.name for cell in layout.top_cells()] != [arguments.top]:
        fail(f"top cells after the merge: {', '.join(cell.name for cell in layout.top_cells())}")

    # Count the pin labels
    labels = sum(top.shapes(index).size() for index in layout.layer_indexes() if layout.get_info(index).datatype == 2)
    say(f"{labels} pin labels in {arguments.top}")

    # Write the GDS
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    layout.write(arguments.output)
    size = Path(arguments.output).stat().st_size
    cells = sum(1 for cell in layout.each_cell())
    say(f"wrote {arguments.output}, {size / 1e6:.1f} MB, {cells} cells")


if __name__ == "__main__":
    sys.exit(main())
