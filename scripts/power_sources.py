#!/usr/bin/env python3
# ==============================================================================
# power_sources.py : supply feed points under the die's bump pads
# ==============================================================================

import argparse
import re
import sys

# Die bump map over the block
BUMP_PITCH_UM = 55.0
PAD_SIZE_UM = 20.0
FEED_STEP_UM = 3.0


def read_stripes(path, layer):
    """Die area and the vertical stripes of each supply net on one layer."""
    units = 1000
    die = None
    stripes = {}
    net = None
    in_special = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "SPECIALNETS":
                in_special = False
            elif in_special and words[0] == "-":
                net = words[1]
            elif in_special and net and layer in words and "STRIPE" in words:
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                width = int(words[words.index(layer) + 1]) / units
                if len(points) == 2 and points[0][0] == points[1][0]:
                    x = int(points[0][0]) / units
                    y0, y1 = sorted(int(point[1]) / units for point in points)
                    stripes.setdefault(net, []).append((x, width, y0, y1))
    if die is None:
        raise SystemExit(f"{path}: no DIEAREA")
    return die, stripes


def read_crossings(path, low, high):
    """Every crossing of one net's straps on a layer with those on the layer above."""
    units = 1000
    straps = {}
    net = None
    in_special = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "SPECIALNETS":
                in_special = False
            elif in_special and words[0] == "-":
                net = words[1]
            elif in_special and net and "STRIPE" in words:
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                for layer in (low, high):
                    if layer in words and len(points) == 2:
                        box = [int(value) / units for point in points for value in point]
                        straps.setdefault((net, layer), []).append(box)
    crossings = {}
    for name in ("VDD", "VSS"):
        points = set()
        for x0, y0, x1, y1 in straps.get((name, low), []):
            for a0, b0, a1, b1 in straps.get((name, high), []):
                if x0 == x1 and b0 == b1 and min(a0, a1) <= x0 <= max(a0, a1) and min(y0, y1) <= b0 <= max(y0, y1):
                    points.add((x0, b0))
                if y0 == y1 and a0 == a1 and min(x0, x1) <= a0 <= max(x0, x1) and min(b0, b1) <= y0 <= max(b0, b1):
                    points.add((a0, y0))
        if not points:
            raise SystemExit(f"{path}: no crossings of {name} between {low} and {high}")
        crossings[name] = sorted(points)
    return crossings


def bump_centres(die, phase):
    """Bump centres of each net: the pads that lie wholly on the die, centred."""
    x0, y0, x1, y1 = die
    columns = int((x1 - x0 - PAD_SIZE_UM) // BUMP_PITCH_UM) + 1
    rows = int((y1 - y0 - PAD_SIZE_UM) // BUMP_PITCH_UM) + 1
    left = x0 + (x1 - x0 - (columns - 1) * BUMP_PITCH_UM) / 2
    bottom = y0 + (y1 - y0 - (rows - 1) * BUMP_PITCH_UM) / 2
    centres = {"VDD": [], "VSS": []}
    for row in range(rows):
        for column in range(columns):
            net = "VDD" if (row + column + phase) % 2 == 0 else "VSS"
            centres[net].append((left + column * BUMP_PITCH_UM, bottom + row * BUMP_PITCH_UM))
    return centres


def pad_points(centre, stripes):
    """Points along every stripe of the net that lies wholly under the pad."""
    cx, cy = centre
    half = PAD_SIZE_UM / 2
    points = []
    for x, width, y0, y1 in stripes:
        if x - width / 2 < cx - half or x + width / 2 > cx + half:
            continue
        steps = int(PAD_SIZE_UM // FEED_STEP_UM)
        for step in range(steps + 1):
            y = cy - steps * FEED_STEP_UM / 2 + step * FEED_STEP_UM
            if y0 <= y <= y1:
                points.append((x, y))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", default="-")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--phase", type=int, choices=(0, 1), default=0,
                        help="0: VDD bump at the south-west corner of the bump grid; 1: VSS there")
    parser.add_argument("--ideal", metavar="LAYER",
                        help="for a drop split by layer: feed every crossing of LAYER with the layer above")
    arguments = parser.parse_args()

    if arguments.ideal:
        above = f"M{int(arguments.ideal[1:]) + 1}"
        sources = read_crossings(arguments.def_file, arguments.ideal, above)
        output = sys.stdout if arguments.output == "-" else open(arguments.output, "w")
        output.write(f"# Generated by scripts/power_sources.py from {arguments.def_file}; do not edit.\n")
        output.write(f"# Ideal supplies at every {arguments.ideal} and {above} crossing, for a drop split by layer.\n\n")
        output.write("[power]\n")
        for name, points in sources.items():
            listed = ", ".join(f'["{arguments.ideal}", {x:.3f}, {y:.3f}]' for x, y in points)
            output.write(f"sources.{name} = [{listed}]\n")
        return 0

    die, stripes = read_stripes(arguments.def_file, arguments.layer)
    sources = {}
    for name, centres in bump_centres(die, arguments.phase).items():
        if not stripes.get(name):
            raise SystemExit(f"{arguments.def_file}: no {arguments.layer} stripes of {name}")
        points = []
        for centre in centres:
            under = pad_points(centre, stripes[name])
            if not under:
                raise SystemExit(f"no {name} stripe lies under the pad at {centre[0]:.3f} {centre[1]:.3f}")
            points.extend(under)
        sources[name] = sorted(set(points))

    output = sys.stdout if arguments.output == "-" else open(arguments.output, "w")
    output.write(f"# Generated by scripts/power_sources.py from {arguments.def_file}; do not edit.\n")
    output.write(f"# Feed points every {FEED_STEP_UM:g} um along the {arguments.layer} straps under each "
                 f"{PAD_SIZE_UM:g} um bump pad,\n# bump pitch {BUMP_PITCH_UM:g} um, phase {arguments.phase}.\n\n")
    output.write("[power]\n")
    for name, points in sources.items():
        listed = ", ".join(f'["{arguments.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
        output.write(f"sources.{name} = [{listed}]\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
