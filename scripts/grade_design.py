#!/usr/bin/env python3
"""Write the design file of a speed grade from that of the 1.125 GHz grade.

The grade differs from design.json only in the clk_core period and target,
and in the bench's core period, which every bench run takes as +period_ns.
With --check the written file is compared with the committed one instead,
and any difference fails (exit 1).

    grade_design.py --base design.json --period-ns 0.800 --out design_1250.json [--check]
"""

import argparse
import json
import sys


def grade_design(base, period_ns):
    design = json.loads(json.dumps(base))
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(clocks) != 1:
        raise SystemExit("FAIL: the base design file has no single clk_core clock")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    plusargs = []
    for line in design["bench"]["plusargs"]:
        if "+period_ns=" in line:
            raise SystemExit("FAIL: the base design file already sets +period_ns")
        plusargs.append(f"{line} +period_ns={period_ns}")
    design["bench"]["plusargs"] = plusargs
    return design


def render(design):
    # The layout of design.json: one key a line at the top, lists of short
    # items on one line, the clocks and plusargs one a line.
    lines = ["{"]
    keys = list(design)
    for index, key in enumerate(keys):
        comma = "," if index < len(keys) - 1 else ""
        value = design[key]
        if key == "files":
            lines.append(f'  "{key}": [')
            lines.extend(f"    {json.dumps(item)}" + ("," if i < len(value) - 1 else "")
                         for i, item in enumerate(value))
            lines.append(f"  ]{comma}")
        elif key == "clocks":
            lines.append(f'  "{key}": [')
            lines.extend(f"    {compact(item)}" + ("," if i < len(value) - 1 else "")
                         for i, item in enumerate(value))
            lines.append(f"  ]{comma}")
        elif key == "bench":
            lines.append(f'  "{key}": {{')
            bench_keys = list(value)
            for j, bench_key in enumerate(bench_keys):
                bench_comma = "," if j < len(bench_keys) - 1 else ""
                item = value[bench_key]
                if bench_key == "plusargs":
                    lines.append(f'    "{bench_key}": [')
                    lines.extend(f"      {json.dumps(arg)}" + ("," if i < len(item) - 1 else "")
                                 for i, arg in enumerate(item))
                    lines.append(f"    ]{bench_comma}")
                else:
                    lines.append(f'    "{bench_key}": {compact(item)}{bench_comma}')
            lines.append(f"  }}{comma}")
        else:
            lines.append(f'  "{key}": {compact(value)}{comma}')
    lines.append("}")
    return "\n".join(lines) + "\n"


def compact(value):
    return json.dumps(value, separators=(", ", ": "))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--period-ns", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    with open(args.base) as handle:
        base = json.load(handle)
    if render(base) != open(args.base).read():
        print(f"FAIL: {args.base} is not in the layout that this script writes")
        return 1
    period_ns = float(args.period_ns)
    text = render(grade_design(base, period_ns))
    if args.check:
        try:
            committed = open(args.out).read()
        except OSError as error:
            print(f"FAIL: {error}")
            return 1
        if committed != text:
            print(f"FAIL: {args.out} differs from the grade written from {args.base}")
            return 1
        print(f"pass: {args.out} is {args.base} at {args.period_ns} ns")
        return 0
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
