#!/usr/bin/env python3
"""SLVT share of the final netlists"""

import argparse
import re
import sys

KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
DECLARATIONS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri", "reg"}
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)


def fail(message):
    print(f"vt_share: FAIL {message}")
    sys.exit(1)


def read_modules(path):
    """Return each module's instance masters, from a flat netlist that the layout tool wrote."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        statements = body.split(";")
        masters = []
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in DECLARATIONS:
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                fail(f"{path}: cannot read the statement '{statement[:80]}' in module {name}")
            masters.append(instance.group(1))
        modules[name] = masters
    if not modules:
        fail(f"{path} holds no module")
    return modules


def count(masters, partition):
    """Count logic cells and SLVT cells, and the copies of the partition."""
    cells = 0
    slvt = 0
    copies = 0
    for master in masters:
        kit = KIT_CELL.match(master)
        if kit:
            if kit.group(1).startswith(PHYSICAL):
                continue
            cells += 1
            slvt += kit.group(2) == "SL"
        elif master == partition:
            copies += 1
        elif not master.startswith("fakeram"):
            fail(f"unknown master {master}")
    return cells, slvt, copies


def main():
    parser = argparse.ArgumentParser(description="SLVT share of each level and of the whole block")
    parser.add_argument("--top", required=True, help="netlist of the top")
    parser.add_argument("--lane", required=True, help="netlist of the lane partition")
    parser.add_argument("--limit", type=float, default=28.0, help="largest share in percent")
    arguments = parser.parse_args()

    # Count each level
    top_modules = read_modules(arguments.top)
    lane_modules = read_modules(arguments.lane)
    if "kolding_cal" not in top_modules or "lane_receiver" not in lane_modules:
        fail("the netlists do not hold kolding_cal and lane_receiver")
    top_cells, top_slvt, copies = count(top_modules["kolding_cal"], "lane_receiver")
    lane_cells, lane_slvt, _ = count(lane_modules["lane_receiver"], "lane_receiver")
    if copies != 4:
        fail(f"the top holds {copies} copies of the lane partition, not 4")
    print(f"vt_share: top {top_cells} cells, lane partition {lane_cells} cells, {copies} copies")

    # Judge each level and the block
    levels = [
        ("kolding_cal", top_cells, top_slvt),
        ("lane_receiver", lane_cells, lane_slvt),
        ("block", top_cells + copies * lane_cells, top_slvt + copies * lane_slvt),
    ]
    misses = 0
    for name, cells, slvt in levels:
        if cells == 0:
            fail(f"{name} has no cells")
        share = 100.0 * slvt / cells
        print(f"vt_share: {name} {slvt} SLVT of {cells} cells")
        print(f"FIGURE slvt_share_pct_{name} {share:.2f}")
        if share > arguments.limit:
            print(f"vt_share: MISS {name} {share:.2f}% over {arguments.limit}%")
            misses += 1
    if misses:
        print(f"vt_share: FAIL, {misses} misses")
        sys.exit(1)
    print("vt_share: PASS")


if __name__ == "__main__":
    main()
