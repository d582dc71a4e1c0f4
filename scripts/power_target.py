#!/usr/bin/env python3
"""Standard-cell power against its limit"""

import argparse
import csv
import json
import math
import os
import re
import sys

SPLIT = [
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
    ("pad", "pad_power_mw"),
    ("total", "power_mw"),
]


def fail(message):
    print(f"power_target: FAIL {message}")
    sys.exit(1)


def figure(figures, key):
    if key not in figures:
        fail(f"the report has no figure {key}")
    value = figures[key]
    if isinstance(value, dict):
        value = value.get("value")
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        fail(f"the figure {key} is not a number: {value!r}")
    return float(value)


def share_mw(table, pattern, standard):
    matcher = re.compile(pattern)
    columns = ("internal_w", "switching_w", "leakage_w", "total_w")
    sums = dict.fromkeys(columns, 0.0)
    count = 0
    try:
        with open(table) as handle:
            rows = list(csv.DictReader((line for line in handle if not line.startswith("GROUP")), delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {table}: {error.strerror}")
    if not rows or any(column not in rows[0] for column in columns + ("instance",)):
        fail(f"{table} has no instance table with the columns {', '.join(columns)}")
    for row in rows:
        if not matcher.search(row["instance"]):
            continue
        try:
            values = {column: float(row[column]) for column in columns}
        except (TypeError, ValueError):
            fail(f"{table}: unparsed power on the line of {row['instance']}")
        for column in columns:
            sums[column] += values[column]
        count += 1
    if count == 0:
        fail(f"no instance of {table} matches {pattern}")
    total = sums["total_w"] * 1e3
    print(f"power_target: {count} instances matching {pattern}: {total:.3f} mW "
          f"(internal {sums['internal_w'] * 1e3:.3f}, switching {sums['switching_w'] * 1e3:.3f}, "
          f"leakage {sums['leakage_w'] * 1e3:.4f} mW), {100 * total / standard:.2f}% of the standard cells")


def main():
    parser = argparse.ArgumentParser(description="Check the standard-cell power of a sign-off report")
    parser.add_argument("report", help="report.json of the sign-off")
    parser.add_argument("--limit-mw", required=True, type=float, help="highest standard-cell power that passes")
    parser.add_argument("--share", metavar="PATTERN",
                        help="also give the power of the instances whose names match this regular expression, "
                             "from the sign-off's power/instances.tsv beside the report")
    args = parser.parse_args()
    if not math.isfinite(args.limit_mw) or args.limit_mw <= 0:
        fail(f"the limit {args.limit_mw} mW is not a positive number")

    # Read the figures
    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except OSError as error:
        fail(f"cannot read {args.report}: {error.strerror}")
    except ValueError as error:
        fail(f"{args.report} is not JSON: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        fail(f"{args.report} has no figures")
    values = {name: figure(figures, key) for name, key in SPLIT}

    # Print the split
    print(f"power_target: {args.report}, {report.get('name', 'unnamed')}, verdict {report.get('verdict', 'none')}")
    for name, key in SPLIT:
        print(f"power_target: {name:<14} {values[name]:9.3f} mW  ({key})")
    standard = values["total"] - values["macro"] - values["pad"]
    parts = values["clock"] + values["sequential"] + values["combinational"]
    print(f"power_target: standard cells {standard:9.3f} mW  (total less macro and pad)")

    # Hold the parts to the figure
    # The clock, sequential and combinational parts must add up to the standard-cell figure,
    # so that a report that counts a part twice or leaves one out is not judged.
    if abs(parts - standard) > 0.01:
        fail(f"clock, sequential and combinational add up to {parts:.3f} mW, not {standard:.3f} mW")

    # Sum the named instances' own power
    if args.share:
        share_mw(os.path.join(os.path.dirname(args.report), "power", "instances.tsv"), args.share, standard)

    if standard > args.limit_mw:
        fail(f"standard-cell power {standard:.3f} mW is above the limit of {args.limit_mw:.3f} mW")
    print(f"power_target: PASS standard-cell power {standard:.3f} mW within {args.limit_mw:.3f} mW "
          f"({args.limit_mw - standard:.3f} mW to spare)")


if __name__ == "__main__":
    main()
