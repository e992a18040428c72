#!/usr/bin/env python3
# ==============================================================================
# check_clock.py : clk_core insertion, skew and offsets against targets
# ==============================================================================

import argparse
import csv
import re
import sys

# Targets of the specification, in ps
INSERTION_MAX = 350.0
SKEW_MAX = 80.0
OFFSET_TOLERANCE = 20.0
OFFSET_RANGE = 120.0


class CheckError(Exception):
    pass


def read_latencies(path):
    try:
        with open(path, newline="") as text:
            rows = list(csv.DictReader(text))
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if not rows or not {"corner", "kind", "pin", "latency_ps"} <= set(rows[0]):
        raise CheckError(f"{path} has no latency rows")
    corners = {row["corner"] for row in rows}
    if len(corners) != 1:
        raise CheckError(f"{path} mixes the corners {sorted(corners)}")
    return corners.pop(), [(row["kind"], row["pin"], float(row["latency_ps"])) for row in rows]


def read_schedule(path):
    try:
        with open(path, newline="") as text:
            rows = list(csv.DictReader(text))
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if not rows or not {"name", "clock_pins", "serves", "target_ps"} <= set(rows[0]):
        raise CheckError(f"{path} has no offset rows")
    return [(row["name"], row["clock_pins"], float(row["target_ps"])) for row in rows]


# A row names one pin, or a group of them with every index written as [*].
def scheduled(pin, schedule):
    folded = re.sub(r"\[\d+\]", "[*]", pin)
    for row in schedule:
        if row[1] in (pin, folded):
            return row
    return None


def unoffset_registers(latencies, schedule):
    values = [latency for kind, pin, latency in latencies
              if kind == "register" and scheduled(pin, schedule) is None]
    if not values:
        raise CheckError("no unoffset registers in the latency report")
    return values


def check_insertion(args, schedule):
    corner, latencies = read_latencies(args.latency[0])
    if corner != "SS":
        raise CheckError(f"insertion is judged at SS, the report is for {corner}")
    values = unoffset_registers(latencies, schedule)
    worst = max(values)
    print(f"insertion: {len(values)} unoffset registers at {corner}, "
          f"min {min(values):.1f} mean {sum(values) / len(values):.1f} max {worst:.1f} ps, limit {INSERTION_MAX:.0f} ps")
    return worst <= INSERTION_MAX


def check_skew(args, schedule):
    passed = True
    for path in args.latency:
        corner, latencies = read_latencies(path)
        values = unoffset_registers(latencies, schedule)
        skew = max(values) - min(values)
        print(f"skew: {len(values)} unoffset registers at {corner}, {skew:.1f} ps, limit {SKEW_MAX:.0f} ps")
        passed = passed and skew <= SKEW_MAX
    return passed


# Offset of every scheduled pin from the mean of the unoffset registers, as
# (name, pin, target, latency, offset, error), and that mean
def achieved_offsets(latencies, schedule):
    values = unoffset_registers(latencies, schedule)
    nominal = sum(values) / len(values)
    achieved = []
    for kind, pin, latency in latencies:
        row = scheduled(pin, schedule)
        if row is not None:
            offset = latency - nominal
            achieved.append((row[0], pin, row[2], latency, offset, offset - row[2]))
    return achieved, nominal


def check_offsets(args, schedule):
    corner, latencies = read_latencies(args.latency[0])
    if corner != "SS":
        raise CheckError(f"offsets are judged at SS, the report is for {corner}")
    achieved, nominal = achieved_offsets(latencies, schedule)
    passed = True
    for name, pins, target in schedule:
        if abs(target) > OFFSET_RANGE:
            print(f"offsets: {name} targets {target:.1f} ps, beyond {OFFSET_RANGE:.0f} ps of nominal")
            passed = False
    for kind, pin, latency in latencies:
        if kind == "macro" and scheduled(pin, schedule) is None:
            print(f"offsets: {pin} has no row in the schedule")
            passed = False
    for name, pin, target, latency, offset, error in achieved:
        ok = abs(error) <= OFFSET_TOLERANCE and abs(offset) <= OFFSET_RANGE
        print(f"offsets: {pin:56s} {name:12s} target {target:7.1f} offset {offset:7.1f} "
              f"error {error:6.1f} ps {'' if ok else 'FAIL'}")
        passed = passed and ok
    used = {entry[0] for entry in achieved}
    for name, pins, target in schedule:
        if name not in used:
            print(f"offsets: the row {name} ({pins}) matches no pin")
            passed = False
    print(f"offsets: nominal insertion {nominal:.1f} ps at {corner}, tolerance {OFFSET_TOLERANCE:.0f} ps")

    # Every corner's offsets go into the achieved table, though only SS is judged.
    if args.achieved:
        with open(args.achieved, "w", newline="") as text:
            writer = csv.writer(text)
            writer.writerow(["corner", "name", "pin", "target_ps", "latency_ps", "offset_ps", "error_ps"])
            for path in args.latency:
                corner, latencies = read_latencies(path)
                for row in achieved_offsets(latencies, schedule)[0]:
                    writer.writerow([corner, row[0], row[1]] + [f"{value:.1f}" for value in row[2:]])
    return passed


CHECKS = {"insertion": check_insertion, "skew": check_skew, "offsets": check_offsets}


def main():
    parser = argparse.ArgumentParser(description="Check the clk_core tree against its targets.")
    parser.add_argument("check", choices=sorted(CHECKS))
    parser.add_argument("--latency", action="append", required=True,
                        help="latency report of one corner, from clock_report.tcl; SS first")
    parser.add_argument("--schedule", required=True, help="the offset schedule")
    parser.add_argument("--achieved", help="file for the achieved offsets (offsets only)")
    args = parser.parse_args()
    try:
        schedule = read_schedule(args.schedule)
        passed = CHECKS[args.check](args, schedule)
    except (CheckError, ValueError, KeyError) as error:
        print(f"{args.check}: cannot check: {error}", file=sys.stderr)
        return 2
    print(f"{args.check}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
