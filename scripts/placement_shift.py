#!/usr/bin/env python3
# Placement shift between two layouts

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL)")
# Cells that synthesis named: numbered logic cells and named registers. Repair and the clock tree
# number their own cells afresh in each layout, so equal names there are different cells.
SYNTHESIZED = re.compile(r"^_\d+_$|[.$]")


def fail(message):
    print(f"placement_shift: FAIL {message}")
    sys.exit(1)


# Read the standard cells' places from a DEF's components
def places(path):
    found = {}
    inside = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.lstrip().startswith("-"):
                continue
            match = COMPONENT.match(line)
            if not match:
                fail(f"{path}: unparsed component line: {line.strip()[:80]}")
            name, master, x, y = match.groups()
            if SKIPPED.match(master) or not master.endswith(("_R", "_L", "_SL")) or not SYNTHESIZED.search(name):
                continue
            found[name] = (int(x), int(y))
    if not found:
        fail(f"{path} places no standard cell")
    return found


def main():
    parser = argparse.ArgumentParser(description="compare the places of the cells that two layouts share")
    parser.add_argument("reference", help="DEF of the reference layout")
    parser.add_argument("layout", help="DEF of the layout to compare")
    parser.add_argument("--units", type=int, default=1000, help="DEF units per um")
    args = parser.parse_args()

    reference = places(args.reference)
    layout = places(args.layout)
    shared = sorted(set(reference) & set(layout))
    if not shared:
        fail("the layouts share no cell")
    shifts = sorted((abs(layout[name][0] - reference[name][0]) + abs(layout[name][1] - reference[name][1])) / args.units
                    for name in shared)
    count = len(shifts)
    print(f"placement_shift: {count} cells of the synthesized netlist in both, {len(reference) - count} only in "
          f"the reference, {len(layout) - count} only in the layout")
    print(f"placement_shift: shift in x plus y, mean {sum(shifts) / count:.2f} um, median {shifts[count // 2]:.2f} um, "
          f"90% {shifts[count * 9 // 10]:.2f} um, largest {shifts[-1]:.2f} um, "
          f"{sum(1 for shift in shifts if shift == 0)} cells unmoved")


if __name__ == "__main__":
    main()
