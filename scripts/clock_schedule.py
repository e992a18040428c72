#!/usr/bin/env python3
# ==============================================================================
# clock_schedule.py : offset schedule tables of the plan
# ==============================================================================

import argparse
import csv
import os
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_clock  # noqa: E402

BEGIN = ".. begin generated clock tables"
END = ".. end generated clock tables"

SIDES = {"into": "into the SRAM", "out": "out of the SRAM"}


class ScheduleError(Exception):
    pass


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

# A docutils simple table. A cell is wrapped to its column's width, and only
# the first column must fit on one line.
def simple_table(headers, rows, widths):
    def lines_of(row):
        cells = [textwrap.wrap(str(cell), width, break_long_words=False) or [""]
                 for cell, width in zip(row, widths)]
        if len(cells[0]) > 1 or any(len(line) > width for cell, width in zip(cells, widths) for line in cell):
            raise ScheduleError(f"a cell of the row '{row[0]}' does not fit its column")
        height = max(len(cell) for cell in cells)
        return [[cell[line] if line < len(cell) else "" for cell in cells] for line in range(height)]

    def text_of(line):
        return " ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip()

    rule = " ".join("=" * width for width in widths)
    text = [rule]
    for line in lines_of(headers):
        text.append(text_of(line))
    text.append(rule)
    for row in rows:
        text.extend(text_of(line) for line in lines_of(row))
    text.append(rule)
    return "\n".join(text)


def span(values):
    low, high = min(values), max(values)
    if abs(high - low) < 0.05:
        return f"{low:.1f}"
    return f"{low:.1f} to {high:.1f}"


def schedule_table(schedule_rows):
    rows = [(row["name"], row["clock_pins"], f"{float(row['target_ps']):.0f}", row["serves"])
            for row in schedule_rows]
    return simple_table(("Offset", "Clock pins", "Target ps", "Path served"), rows, (12, 47, 6, 26))


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_rows(path, columns):
    try:
        with open(path, newline="") as text:
            rows = list(csv.DictReader(text))
    except OSError as error:
        raise ScheduleError(f"cannot read {path}: {error}")
    if not rows or not set(columns) <= set(rows[0]):
        raise ScheduleError(f"{path} lacks the columns {', '.join(columns)}")
    return rows


def read_achieved(path):
    achieved = {}
    for row in read_rows(path, ("corner", "name", "pin", "latency_ps", "offset_ps", "error_ps")):
        achieved.setdefault((row["corner"], row["name"]), []).append(
            (row["pin"], float(row["latency_ps"]), float(row["offset_ps"]), float(row["error_ps"])))
    return achieved


def read_paths(paths):
    slacks = {}
    for path in paths:
        for row in read_rows(path, ("corner", "pin", "side", "check", "slack_ps")):
            slacks[(row["corner"], row["pin"], row["side"], row["check"])] = float(row["slack_ps"])
    return slacks


# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

def achieved_table(schedule, achieved, corners):
    rows = []
    for name, pins, target in schedule:
        entries = {corner: achieved.get((corner, name)) for corner in corners}
        for corner, entry in entries.items():
            if not entry:
                raise ScheduleError(f"no achieved offset of {name} at {corner}")
        slow = entries["SS"]
        fast = entries["FF"]
        rows.append((name, len(slow),
                     span([entry[2] for entry in slow]),
                     f"{max(abs(entry[3]) for entry in slow):.1f}",
                     span([entry[2] for entry in fast]),
                     span([entry[1] for entry in slow]),
                     span([entry[1] for entry in fast])))
    headers = ("Offset", "Pins", "Offset SS", "Error SS", "Offset FF", "Insertion SS", "Insertion FF")
    return simple_table(headers, rows, (12, 4, 14, 8, 14, 14, 14))


# The slack that an offset gives a path: an early SRAM clock adds hold margin
# at its inputs and setup margin at its outputs, and takes the same from the
# other two checks. Setup is judged at SS, hold at the worse of SS and FF.
def offset_gain(side, check, offset):
    if (side, check) in (("into", "hold"), ("out", "setup")):
        return -offset
    return offset


def paths_table(schedule, achieved, slacks):
    rows = []
    for name, pins, target in schedule:
        for side in ("into", "out"):
            for check in ("hold", "setup"):
                corners = ("SS",) if check == "setup" else ("SS", "FF")
                worst = None
                for corner in corners:
                    with_offset = []
                    without_offset = []
                    for pin, latency, offset, error in achieved[(corner, name)]:
                        key = (corner, pin, side, check)
                        if key in slacks:
                            with_offset.append(slacks[key])
                            without_offset.append(slacks[key] - offset_gain(side, check, offset))
                    if with_offset and (worst is None or min(with_offset) < worst[1]):
                        worst = (corner, min(with_offset), min(without_offset))
                if worst is None:
                    continue
                corner, with_offset, without_offset = worst
                effect = "gains" if with_offset > without_offset else "pays"
                rows.append((name, f"{check} {SIDES[side]}", corner, effect,
                             f"{with_offset:.1f}", f"{without_offset:.1f}"))
    if not rows:
        raise ScheduleError("no path slack at the scheduled pins")
    headers = ("Offset", "Check", "Corner", "Effect", "Slack ps", "Without ps")
    return simple_table(headers, rows, (12, 26, 6, 6, 8, 10))


def tree_table(schedule, latency_paths):
    figures = {}
    for path in latency_paths:
        corner, latencies = check_clock.read_latencies(path)
        values = check_clock.unoffset_registers(latencies, schedule)
        with open(path, newline="") as text:
            d2d = [float(row["latency_ps"]) for row in csv.DictReader(text)
                   if row["kind"] == "register" and row.get("interface") == "d2d"]
        if not d2d:
            raise ScheduleError(f"{path} marks no D2D port register")
        figures[corner] = {
            "max": max(values), "mean": sum(values) / len(values), "skew": max(values) - min(values),
            "count": len(values), "d2d": d2d}
    slow, fast = figures["SS"], figures["FF"]
    rows = [
        ("Insertion, latest unoffset flip-flop", f"{slow['max']:.1f}", f"{fast['max']:.1f}",
         f"{check_clock.INSERTION_MAX:.0f} at SS"),
        ("Insertion, mean of unoffset flip-flops", f"{slow['mean']:.1f}", f"{fast['mean']:.1f}", "."),
        ("Skew among unoffset flip-flops", f"{slow['skew']:.1f}", f"{fast['skew']:.1f}",
         f"{check_clock.SKEW_MAX:.0f}"),
        ("Insertion, D2D port registers", span(slow["d2d"]), span(fast["d2d"]), "."),
        ("Insertion, D2D port registers, mean", f"{sum(slow['d2d']) / len(slow['d2d']):.1f}",
         f"{sum(fast['d2d']) / len(fast['d2d']):.1f}", "."),
    ]
    headers = ("Figure", "SS ps", "FF ps", "Limit ps")
    table = simple_table(headers, rows, (38, 14, 14, 9))
    return table, slow["count"], len(slow["d2d"])


# ------------------------------------------------------------------------------
# Document
# ------------------------------------------------------------------------------

# The run's name is kept on one line.
def paragraph(text, run=""):
    if run:
        text = text.replace(run, run.replace(" ", "\u00a0"))
    return textwrap.fill(text, 80, break_on_hyphens=False).replace("\u00a0", " ")


# Each speed grade has its own block of tables, between markers that name the
# grade; the 1.125 GHz grade's markers name none.
def markers(grade):
    suffix = f", {grade} grade" if grade else ""
    return BEGIN + suffix, END + suffix


def generated_block(args):
    schedule_rows = read_rows(args.schedule, ("name", "clock_pins", "serves", "target_ps"))
    schedule = check_clock.read_schedule(args.schedule)
    achieved = read_achieved(args.achieved)
    slacks = read_paths(args.paths)
    tree, register_count, d2d_count = tree_table(schedule, args.latency)
    run = args.run
    begin, end = markers(args.grade)
    return "\n\n".join([
        begin,
        paragraph("The schedule lists every planned offset in the next table. Its rows are "
        f"those of ``{args.schedule}``, which the clock tree stage reads."),
        schedule_table(schedule_rows),
        paragraph(f"The offsets that the routed tree of {run} achieves are given in the next "
        "table, in ps. Each offset counts from the mean insertion of the unoffset "
        "flip-flops at the same corner, and a range runs over the row's pins. The "
        "error is the largest distance of a pin's offset from its target.", run),
        achieved_table(schedule, achieved, ("SS", "FF")),
        paragraph(f"The worst slack of each check at the scheduled pins, on the routed layout "
        f"of {run}, is given in the next table. The slack without the offset is "
        "derived from each pin's achieved offset at that corner, not timed again. "
        "An early clock pin gains hold slack at the SRAM's inputs and setup slack "
        "at its outputs, and pays for it on the other two checks.", run),
        paths_table(schedule, achieved, slacks),
        paragraph(f"The clk_core tree of {run} gives the figures in the next table, over "
        f"{register_count:,} unoffset flip-flops and the {d2d_count} flip-flops "
        "on the D2D port paths, whose insertion the adapter matches.", run),
        tree,
        paragraph("These tables are written by ``scripts/clock_schedule.py`` (``make "
        "schedule``) from the schedule and the clock reports of the routed "
        "layout, and ``make check-schedule`` holds the first table to the schedule."),
        end,
    ])


def split_document(path, grade):
    try:
        with open(path) as text:
            document = text.read()
    except OSError as error:
        raise ScheduleError(f"cannot read {path}: {error}")
    begin, end = markers(grade)
    start = document.find(begin + "\n")
    stop = document.find(end + "\n", max(start, 0))
    if start < 0 or stop < start:
        raise ScheduleError(f"{path} has no generated clock tables{' of grade ' + grade if grade else ''}")
    return document[:start], document[start:stop + len(end)], document[stop + len(end):]


def write(args):
    before, _, after = split_document(args.doc, args.grade)
    with open(args.doc, "w") as text:
        text.write(before + generated_block(args) + after)
    print(f"schedule: tables of {args.run} written to {args.doc}")
    return True


# The schedule's own table must match the CSV exactly, and every later table
# must give each row of the CSV, and no other.
def check(args):
    schedule_rows = read_rows(args.schedule, ("name", "clock_pins", "serves", "target_ps"))
    _, block, _ = split_document(args.doc, args.grade)
    passed = True
    if schedule_table(schedule_rows) not in block:
        print(f"schedule: the first table of {args.doc} differs from {args.schedule}")
        passed = False
    names = [row["name"] for row in schedule_rows]
    tables = block.split("\n\n")
    rules = [index for index, part in enumerate(tables) if part.startswith("=")]
    if len(rules) != 4:
        print(f"schedule: {args.doc} has {len(rules)} generated tables, not 4")
        return False
    for index in rules[1:3]:
        lines = tables[index].splitlines()
        found = {line.split()[0] for line in lines[3:-1] if line[:1].strip()}
        if found != set(names):
            print(f"schedule: a table names {sorted(found)}, the schedule {sorted(names)}")
            passed = False
    print(f"schedule: {len(names)} offsets of {args.schedule} against {args.doc}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Write or check the offset schedule tables of the plan.")
    parser.add_argument("action", choices=("write", "check"))
    parser.add_argument("--schedule", required=True, help="the offset schedule")
    parser.add_argument("--doc", required=True, help="the plan")
    parser.add_argument("--achieved", help="achieved offsets, from check_clock.py offsets")
    parser.add_argument("--latency", action="append", default=[], help="latency report of a corner")
    parser.add_argument("--paths", action="append", default=[], help="SRAM clock path report of a corner")
    parser.add_argument("--run", default="run 008", help="the run whose layout gave the figures")
    parser.add_argument("--grade", default="", help="the speed grade's name, for a grade other than 1.125 GHz")
    args = parser.parse_args()
    try:
        if args.action == "write" and not (args.achieved and args.latency and args.paths):
            raise ScheduleError("writing needs --achieved, --latency and --paths")
        passed = write(args) if args.action == "write" else check(args)
    except (ScheduleError, check_clock.CheckError, ValueError, KeyError) as error:
        print(f"schedule: cannot {args.action}: {error}", file=sys.stderr)
        return 2
    print(f"schedule: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
