#!/usr/bin/env python3
# ==============================================================================
# compare_views.py : timing model against flat timing at the ports
# ==============================================================================

import argparse
import csv
import re
import sys

# Largest difference between the model and flat timing at a port arc, and
# between the hand-off views' slack and the layout's own report, in ps. With
# the port drivers, the model's lumped pin load stands in for each port's
# wire, so those arcs get a wider bound.
ARC_TOLERANCE = {"bare": 5.0, "driven": 10.0}
SLACK_TOLERANCE = 0.5

ARCS = ("setup", "hold", "clock_to_output_max", "clock_to_output_min")


class CompareError(Exception):
    pass


def read_csv(path, columns):
    try:
        with open(path, newline="") as text:
            rows = list(csv.DictReader(text))
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error}")
    if not rows or not set(columns) <= set(rows[0]):
        raise CompareError(f"{path} lacks the columns {', '.join(columns)}")
    return rows


def read_arcs(path, corner):
    arcs = {}
    for row in read_csv(path, ("corner", "constraints", "port", "arc", "value_ps")):
        if row["corner"] != corner or row["arc"] not in ARCS or row["constraints"] not in ARC_TOLERANCE:
            raise CompareError(f"{path}: unexpected row {row}")
        arcs.setdefault(row["constraints"], {})[(row["port"], row["arc"])] = float(row["value_ps"])
    return arcs


# The layout's own slack of each scene, as the final stage reports it
def read_final_report(path):
    slacks = {}
    pattern = re.compile(r"^(?:\w+_)?final (\S+)\s+setup WNS\s+(\S+) TNS\s+\S+\s+hold WNS\s+(\S+) TNS")
    try:
        with open(path) as text:
            for line in text:
                match = pattern.match(line)
                if match:
                    slacks[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error}")
    if not slacks:
        raise CompareError(f"{path} reports no scene")
    return slacks


def compare_arcs(corner, flat_path, model_path, lines):
    flat_sets = read_arcs(flat_path, corner)
    model_sets = read_arcs(model_path, corner)
    passed = True
    for constraints in sorted(set(flat_sets) | set(model_sets)):
        flat = flat_sets.get(constraints, {})
        model = model_sets.get(constraints, {})
        tolerance = ARC_TOLERANCE[constraints]
        lines.append(f"Port arcs at {corner}, {constraints}, model minus flat, in ps (tolerance {tolerance:.0f} ps):")
        lines.append(f"  {'arc':22s} {'count':>6s} {'mean':>7s} {'largest':>8s}  port")
        for arc in ARCS:
            pairs = [(model[key] - flat[key], key[0]) for key in flat if key[1] == arc and key in model]
            if not pairs:
                lines.append(f"  {arc:22s} {0:6d}")
                passed = False
                continue
            mean = sum(abs(difference) for difference, port in pairs) / len(pairs)
            largest = max(pairs, key=lambda pair: abs(pair[0]))
            lines.append(f"  {arc:22s} {len(pairs):6d} {mean:7.2f} {largest[0]:8.2f}  {largest[1]}")
        over = sorted(((model[key] - flat[key], key) for key in flat if key in model
                       and abs(model[key] - flat[key]) > tolerance), key=lambda entry: -abs(entry[0]))
        for difference, (port, arc) in over[:20]:
            lines.append(f"  FAIL {port} {arc}: model {model[(port, arc)]:.2f}, flat {flat[(port, arc)]:.2f} ps")
        if over:
            lines.append(f"  FAIL {len(over)} arcs differ by more than {tolerance:.0f} ps")
            passed = False
        alone = sorted(set(flat) ^ set(model))
        for port, arc in alone[:20]:
            side = "flat timing" if (port, arc) in flat else "the model"
            lines.append(f"  FAIL {port} {arc} is timed only in {side}")
        if alone:
            lines.append(f"  FAIL {len(alone)} arcs are timed on one side only")
            passed = False
    return passed


def compare_slacks(timing_path, final, lines):
    passed = True
    for row in read_csv(timing_path, ("scene", "setup_wns_ps", "hold_wns_ps")):
        scene = row["scene"]
        setup, hold = float(row["setup_wns_ps"]), float(row["hold_wns_ps"])
        if scene not in final:
            lines.append(f"  {scene}: setup WNS {setup:.1f}, hold WNS {hold:.1f} ps; "
                         "the layout's report has no such scene")
            continue
        own_setup, own_hold = final[scene]
        ok = abs(setup - own_setup) <= SLACK_TOLERANCE and abs(hold - own_hold) <= SLACK_TOLERANCE
        lines.append(f"  {scene}: setup WNS {setup:.1f} (layout {own_setup:.1f}), "
                     f"hold WNS {hold:.1f} (layout {own_hold:.1f}) ps{'' if ok else '  FAIL'}")
        passed = passed and ok
    return passed


# A hand-off SDC must stand alone, so no command of it may read a file.
def check_standalone(path, lines):
    try:
        with open(path) as text:
            sources = [number for number, line in enumerate(text, 1)
                       if re.match(r"\s*(source|read_sdc|include)\b", line)]
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error}")
    for number in sources:
        lines.append(f"  FAIL {path}:{number} reads another file")
    if not sources:
        lines.append(f"  {path} reads no other file")
    return not sources


def main():
    parser = argparse.ArgumentParser(description="Compare the timing model with flat timing at the ports.")
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("CORNER", "FLAT", "MODEL"),
                        help="port arcs of the flat design and of the model at one corner")
    parser.add_argument("--sdc", action="append", default=[], help="a hand-off SDC")
    parser.add_argument("--timing", action="append", default=[], help="slack of the views at a corner")
    parser.add_argument("--final-log", help="the final layout stage's log")
    parser.add_argument("--notes", action="append", default=[], help="what a read-back session read")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    passed = True
    try:
        if args.notes:
            lines.append("Views read back:")
            for path in args.notes:
                with open(path) as text:
                    lines.extend(f"  {line.rstrip()}" for line in text if line.strip())
            lines.append("")
        if args.sdc:
            lines.append("Hand-off SDC:")
            for path in args.sdc:
                passed = check_standalone(path, lines) and passed
            lines.append("")
        if args.timing:
            final = read_final_report(args.final_log) if args.final_log else {}
            lines.append(f"Slack of the hand-off netlist, SPEF and SDC against the layout's report "
                         f"(tolerance {SLACK_TOLERANCE} ps):")
            for path in args.timing:
                passed = compare_slacks(path, final, lines) and passed
            lines.append("")
        lines.append("Each arc is timed with every port budget at 0 against the clock pin and no "
                     "uncertainty, without the port drivers (bare) and with them (driven).")
        for corner, flat_path, model_path in args.pair:
            passed = compare_arcs(corner, flat_path, model_path, lines) and passed
    except (CompareError, OSError, ValueError) as error:
        print(f"views: cannot compare: {error}", file=sys.stderr)
        return 2
    lines.append(f"views: {'PASS' if passed else 'FAIL'}")
    with open(args.report, "w") as text:
        text.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
