#!/usr/bin/env python3
"""Standard-cell power against its limit"""

import argparse
import json
import math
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


def main():
    parser = argparse.ArgumentParser(description="Check the standard-cell power of a sign-off report")
    parser.add_argument("report", help="report.json of the sign-off")
    parser.add_argument("--limit-mw", required=True, type=float, help="highest standard-cell power that passes")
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

    if standard > args.limit_mw:
        fail(f"standard-cell power {standard:.3f} mW is above the limit of {args.limit_mw:.3f} mW")
    print(f"power_target: PASS standard-cell power {standard:.3f} mW within {args.limit_mw:.3f} mW "
          f"({args.limit_mw - standard:.3f} mW to spare)")


if __name__ == "__main__":
    main()
