#!/usr/bin/env python3
# Clock gate cells of a netlist

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


def say(text):
    print(f"gate_cells: {text}", flush=True)


def read_gates(path):
    gates = []
    with open(path) as source:
        for line in source:
            name = line.strip()
            if name:
                gates.append(name)
    return gates


def read_cells(paths):
    cells = []
    for path in paths:
        with open(path) as netlist:
            for line in netlist:
                found = INSTANCE.match(line)
                if found and found.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                    cells.append((found.group(1), found.group(2).lstrip("\\")))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gates", required=True, help="clock gate wrapper instances of the RTL, one a line")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--binds", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--clock-pin", default="CLK")
    parser.add_argument("--enable-pin", default="ENA")
    options = parser.parse_args()

    gates = read_gates(options.gates)
    if not gates:
        say(f"FAIL {options.gates} names no clock gate; the RTL run writes it")
        return 1
    cells = read_cells(options.netlist)
    say(f"{len(gates)} clock gates of the RTL, {len(cells)} cells in {' '.join(options.netlist)}")

    # Find each wrapper's cells by the instance path that synthesis keeps in their names
    types = set()
    missing = 0
    for gate in gates:
        owned = [(cell_type, name) for cell_type, name in cells if name.startswith(gate + ".")]
        if not owned:
            say(f"FAIL no cell of the netlist belongs to clock gate {gate}")
            missing += 1
            continue
        types.update(cell_type for cell_type, _ in owned)

    with open(options.binds, "w") as binds:
        for cell_type in sorted(types):
            binds.write(f"bind {cell_type} gate_enable_probe u_enable_check "
                        f"(.CLK({options.clock_pin}), .ENA({options.enable_pin}));\n")
    with open(options.list, "w") as listing:
        listing.write("package gate_list_pkg;\n")
        listing.write("    string expected [$] = '{\n")
        listing.write(",\n".join(f'        "{gate}"' for gate in gates))
        listing.write("\n    };\nendpackage\n")
    say(f"cell types {' '.join(sorted(types))}")
    if missing:
        say(f"FAIL {missing} clock gates have no cell")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
