#!/usr/bin/env python3
"""Register bank loads on the workload"""

import argparse
import collections
import re
import sys

SUFFIX = re.compile(r"\$_\w+_$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
INDEX = re.compile(r"\[\d+\]")
REGISTER_CELL = re.compile(r"^(SDFH|DFF)")


def fail(message):
    print(f"power_banks: FAIL {message}")
    sys.exit(1)


def bank_of(register):
    """The flip-flop's RTL signal, with array and bit indices collapsed."""
    name = re.sub(r"\[\d+\]$", "", SUFFIX.sub("", register))
    return INDEX.sub("[*]", name)


def read_registers(path):
    """Return each flip-flop of the netlist by instance name."""
    registers = set()
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"]:
            fail(f"{path} has no instance and cell columns")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if REGISTER_CELL.match(fields[1]):
                registers.add(fields[0].replace("\\", ""))
    if not registers:
        fail(f"no flip-flops in {path}")
    return sorted(registers)


def read_header(trace, scope_root):
    """Read the VCD declarations and return the variables below scope_root."""
    scopes = []
    variables = {}
    for line in trace:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            path = ".".join(scopes)
            if path == scope_root or path.startswith(scope_root + "."):
                width = int(words[2])
                ident = words[3]
                name = words[4]
                low = 0
                if len(words) > 6 and words[5].startswith("["):
                    bounds = words[5].strip("[]").split(":")
                    low = min(int(bound) for bound in bounds)
                full = (path + "." + name)[len(scope_root) + 1:]
                variables[full] = (ident, width, low)
        elif words[0] == "$enddefinitions":
            return variables
    fail("the trace ends inside its declarations")


def map_registers(registers, variables):
    """Find the traced variable and bit of each flip-flop."""
    mapped = {}
    missing = []
    for register in registers:
        name = SUFFIX.sub("", register)
        if name in variables and variables[name][1] == 1:
            mapped[register] = (name, 0)
            continue
        match = BIT.match(name)
        if match and match.group(1) in variables:
            ident, width, low = variables[match.group(1)]
            bit = int(match.group(2)) - low
            if 0 <= bit < width:
                mapped[register] = (match.group(1), bit)
                continue
        # Synthesis flattens an unpacked port array into one vector
        if match and f"{match.group(1)}[0]" in variables:
            width = variables[f"{match.group(1)}[0]"][1]
            element = f"{match.group(1)}[{int(match.group(2)) // width}]"
            if element in variables and variables[element][1] == width:
                mapped[register] = (element, int(match.group(2)) % width)
                continue
        missing.append(register)
    return mapped, missing


def main():
    parser = argparse.ArgumentParser(description="Count the clock edges at which each register bank loads a new value")
    parser.add_argument("trace", help="VCD of the workload on the RTL")
    parser.add_argument("connectivity", help="connectivity.tsv of the final netlist")
    parser.add_argument("--scope", default="power_trace_top.tb.dut", help="design under test in the trace")
    parser.add_argument("--clock", default="core_clk", help="clock of the banks, a port of the design")
    parser.add_argument("--signals", default="u_estimator.u_correlator.offset_add,u_estimator.u_correlator.power_add,"
                        "u_estimator.u_correlator.correlate_add",
                        help="enables whose value is kept at each edge")
    parser.add_argument("--out", required=True, help="TSV of banks")
    parser.add_argument("--edges-out", required=True, help="TSV of each edge's changed banks and enables")
    parser.add_argument("--toggles-out", required=True, help="TSV of each flip-flop's toggles")
    args = parser.parse_args()

    registers = read_registers(args.connectivity)
    print(f"power_banks: {len(registers)} flip-flops in the netlist")

    # Map the flip-flops to traced bits
    with open(args.trace) as trace:
        variables = read_header(trace, args.scope)
        if args.clock not in variables:
            fail(f"no {args.clock} below {args.scope}")
        enables = args.signals.split(",")
        for enable in enables:
            if enable not in variables:
                fail(f"no enable {enable} in the trace")
        mapped, missing = map_registers(registers, variables)
        print(f"power_banks: {len(mapped)} flip-flops found in the trace, {len(missing)} not")
        for register in missing:
            print(f"power_banks: not traced: {register}")
        if missing:
            fail(f"{len(missing)} flip-flops have no traced bit")

        # Watch each traced bit of a bank
        watched = collections.defaultdict(list)
        banks = collections.defaultdict(list)
        for register, (name, bit) in mapped.items():
            bank = bank_of(register)
            banks[bank].append(register)
            ident, width, _ = variables[name]
            watched[ident].append((bank, register, width - 1 - bit))
        clock_ident = variables[args.clock][0]
        widths = {ident: width for ident, width, _ in variables.values()}
        enable_idents = {variables[enable][0]: enable for enable in enables}

        # Walk the value changes
        values = {}
        changed_now = set()
        clock_rose = False
        edges = 0
        stray = collections.Counter()
        toggles = collections.Counter()
        loads = collections.Counter()
        enable_value = {enable: "x" for enable in enables}
        edge_table = open(args.edges_out, "w")
        edge_table.write("edge\ttime\t" + "\t".join(enables) + "\tbanks\n")
        time = 0

        def close_instant():
            nonlocal edges
            if clock_rose:
                edges += 1
                for bank in changed_now:
                    loads[bank] += 1
                edge_table.write(f"{edges}\t{time}\t" + "\t".join(enable_value[enable] for enable in enables)
                                 + "\t" + ",".join(sorted(changed_now)) + "\n")
            else:
                for bank in changed_now:
                    stray[bank] += 1

        in_dump = False
        for line in trace:
            if not line.strip():
                continue
            head = line[0]
            if head == "#":
                close_instant()
                changed_now = set()
                clock_rose = False
                time = int(line[1:])
                continue
            if head == "$":
                in_dump = line.startswith("$dumpvars")
                continue
            if head in "bB":
                value, ident = line[1:].split()
            elif head in "rR":
                continue
            else:
                value, ident = line[0], line[1:].strip()
            if ident == clock_ident:
                clock_rose = values.get(ident) == "0" and value == "1"
            if ident in enable_idents:
                enable_value[enable_idents[ident]] = value
            width = widths.get(ident, 1)
            if len(value) < width:
                value = value.rjust(width, value[0] if value[0] in "xz" else "0")
            if ident in watched:
                old = values.get(ident)
                if old is not None and not in_dump:
                    for bank, register, position in watched[ident]:
                        if old[position] != value[position]:
                            changed_now.add(bank)
                            toggles[register] += 1
            values[ident] = value
        close_instant()
        edge_table.close()

    if edges == 0:
        fail(f"no rising edge of {args.clock} in the trace")
    print(f"power_banks: {edges} rising edges of {args.clock}")
    for bank, count in sorted(stray.items()):
        print(f"power_banks: {bank} changed {count} times off a clock edge")

    # Write the banks
    with open(args.out, "w") as table:
        table.write("bank\tflops\tloads\tedges\tshare\n")
        for bank in sorted(banks):
            table.write(f"{bank}\t{len(banks[bank])}\t{loads[bank]}\t{edges}\t{loads[bank] / edges:.6f}\n")
    print(f"power_banks: {len(banks)} banks written to {args.out}")

    # Write each flip-flop's toggles over the whole run
    with open(args.toggles_out, "w") as table:
        table.write("instance\tbank\ttoggles\n")
        for bank in sorted(banks):
            for register in sorted(banks[bank]):
                table.write(f"{register}\t{bank}\t{toggles[register]}\n")


if __name__ == "__main__":
    main()
