#!/usr/bin/env python3
# ==============================================================================
# merge_gds.py : stream the final layout with the cells' own GDS
# ==============================================================================

import argparse
import fnmatch
import re
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db


def component_masters(def_path):
    masters = set()
    inside = False
    with open(def_path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters.add(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description="Merge the cells' GDS into a routed DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lyt", required=True, help="the platform's technology file, for its layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="GDS of the cells")
    parser.add_argument("--black-box", action="append", default=[],
                        help="pattern of macros without GDS, written as empty cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The LEF paths are given in full: the technology file's own are relative
    # to the DEF, and a DEF read from elsewhere loses its vias.
    tech = db.Technology()
    tech.load(args.lyt)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef

    # Cells take their LEF geometry, FOREIGN or not, and each one with GDS
    # then gets its layout in place of it.
    options.lefdef_config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.top_cell()

    # Each cell that the design places is filled with its GDS and stays an
    # instance under its own name.
    masters = component_masters(args.def_path)
    merged = set()
    for gds in args.gds:
        library = db.Layout()
        library.read(gds)
        for cell in library.each_cell():
            if cell.name in masters and cell.name not in merged:
                target = layout.cell(cell.name)
                if target is None:
                    continue
                target.clear()
                target.copy_tree(cell)
                merged.add(cell.name)

    missing = sorted(masters - merged)
    black_boxes = [name for name in missing if any(fnmatch.fnmatch(name, p) for p in args.black_box)]
    unresolved = [name for name in missing if name not in black_boxes]
    # A macro without GDS is written as an empty cell, as the stock flow
    # writes the kit's SRAMs. Drawn as its LEF pins it would be checked as
    # layout, and the regfile's abstract has pins 24 nm from its own stripes.
    for name in black_boxes:
        layout.cell(name).clear()
        print(f"merge_gds: {name} has no GDS and stays a black box")
    if unresolved:
        print(f"merge_gds: no GDS for {', '.join(unresolved)}", file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"merge_gds: {top.name} with {len(merged)} cells from GDS written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
