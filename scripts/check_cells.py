#!/usr/bin/env python3
# ==============================================================================
# check_cells.py : hold-buffer area and SLVT share of the layout
# ==============================================================================

import argparse
import os
import re
import sys

# Targets of the specification
HOLD_AREA_MAX = 0.10
SLVT_SHARE_MAX = 0.35

# The repair names the hold buffers it inserts holdN. Fill, decap and tap
# cells carry no logic and are not counted as cells.
HOLD_NAME = re.compile(r"^hold\d+$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")


class CheckError(Exception):
    pass


def read_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        for name, width, height in re.findall(
                r"MACRO\s+(\S+)(?:(?!\nEND\s).)*?\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = float(width) * float(height)
    if not sizes:
        raise CheckError("no cell sizes in the LEF files")
    return sizes


def read_components(path):
    components = []
    inside = False
    try:
        with open(path) as text:
            for line in text:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                    if match:
                        components.append((match.group(1).replace("\\", ""), match.group(2)))
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if not components:
        raise CheckError(f"{path} has no components")
    return components


def standard_cells(components, sizes):
    cells = []
    for name, master in components:
        if master not in sizes:
            raise CheckError(f"{name} is a {master}, which no LEF file gives")
        if PHYSICAL_ONLY.match(master) or not re.search(r"_ASAP7_75t_\w+$", master):
            continue
        cells.append((name, master, sizes[master]))
    return cells


def check_hold_buffers(cells):
    total = sum(area for name, master, area in cells)
    hold = [(name, area) for name, master, area in cells if HOLD_NAME.match(name)]
    hold_area = sum(area for name, area in hold)
    share = hold_area / total
    print(f"hold buffers: {len(hold)} cells, {hold_area:.1f} um2 of {total:.1f} um2 standard-cell area, "
          f"{100 * share:.2f} %, limit {100 * HOLD_AREA_MAX:.0f} %")
    return share < HOLD_AREA_MAX


def check_slvt(cells):
    slvt = [name for name, master, area in cells if master.endswith("_SL")]
    share = len(slvt) / len(cells)
    print(f"slvt: {len(slvt)} of {len(cells)} cells, {100 * share:.2f} %, limit {100 * SLVT_SHARE_MAX:.0f} %")
    return share <= SLVT_SHARE_MAX


CHECKS = {"hold_buffers": check_hold_buffers, "slvt": check_slvt}


def default_lefs():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    return [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")] + \
           [os.path.join(platform, "lef", f"{macro}.lef") for macro in ("fakeram7_64x256", "fakeregfile_128x64")]


def main():
    parser = argparse.ArgumentParser(description="Check the cells of a layout against their targets.")
    parser.add_argument("check", choices=sorted(CHECKS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", help="cell and macro LEF files; default the platform's")
    args = parser.parse_args()
    try:
        sizes = read_sizes(args.lef or default_lefs())
        cells = standard_cells(read_components(args.def_path), sizes)
        if not cells:
            raise CheckError(f"{args.def_path} has no standard cells")
        passed = CHECKS[args.check](cells)
    except CheckError as error:
        print(f"{args.check}: cannot check: {error}", file=sys.stderr)
        return 2
    print(f"{args.check}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
