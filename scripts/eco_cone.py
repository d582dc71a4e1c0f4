#!/usr/bin/env python3
# Fan-in cone of changed registers

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(.*)$", re.S)


def fail(message):
    print(f"eco_cone: FAIL {message}")
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def tcl_word(text):
    if re.fullmatch(r"[\w.:/\[\]$-]+", text) and "[" not in text and "$" not in text:
        return text
    return "{" + text + "}"


def read_masters(path):
    masters = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) < 2 or len(words) % 2 != 0 or words[1] not in ("cell", "register", "block"):
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            pins = dict(zip(words[2::2], words[3::2]))
            masters[words[0]] = (words[1], pins)
    return masters


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+\S+\s*\(.*?\bendmodule\b", text, re.S)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, and a flat netlist holds one")
    body = modules[0].split(");", 1)[1]
    inputs = set()
    cells = {}
    for statement in re.split(r";(?=\s*(?:\n|$))", body):
        statement = statement.strip()
        if not statement or statement == "endmodule" or statement.startswith(("wire ", "wire\t", "assign ")):
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            if declaration.group(1) == "input":
                for name in declaration.group(5).split(","):
                    name = plain(name)
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            inputs.add(f"{name}[{bit}]")
                    else:
                        inputs.add(name)
            continue
        match = STATEMENT.match(statement)
        if not match:
            fail(f"cannot read the statement '{statement[:120]}'")
        master, name, ports = match.group(1), plain(match.group(2)), match.group(3)
        connections = {}
        for pin, nets in CONNECTION.findall(ports):
            if nets.startswith("{"):
                bits = [plain(net) for net in nets[1:-1].split(",")]
                width = len(bits)
                for index, net in enumerate(bits):
                    connections[f"{pin}[{width - 1 - index}]"] = net
            elif nets:
                connections[pin] = plain(nets)
        cells[name] = (master, connections)
    return inputs, cells


def pin_direction(masters, master, pin):
    kind, pins = masters[master]
    if pin in pins:
        return pins[pin]
    fail(f"{master} has no pin {pin} in the database")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--masters", required=True)
    parser.add_argument("--register", action="append", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the masters and the netlist
    masters = read_masters(args.masters)
    print(f"eco_cone: {len(masters)} masters from {args.masters}")
    inputs, cells = read_netlist(args.netlist)
    print(f"eco_cone: {len(cells)} cells and {len(inputs)} input bits in {args.netlist}")
    for name, (master, connections) in cells.items():
        if master not in masters:
            fail(f"{name} is a {master}, which the database does not hold")

    # Index every net's driver
    drivers = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin_direction(masters, master, pin) == "OUTPUT":
                if net in drivers:
                    fail(f"net {net} has two drivers, {drivers[net][0]} and {name}")
                drivers[net] = (name, pin)

    # Find the changed registers and their data nets
    roots = []
    for name in args.register:
        if name not in cells:
            fail(f"no register {name} in the netlist")
        master, connections = cells[name]
        if masters[master][0] != "register":
            fail(f"{name} is a {master}, not a register")
        if set(connections) != {"D", "CLK", "QN"}:
            fail(f"register {name} has pins {sorted(connections)}, where D, CLK and QN are expected")
        roots.append((name, connections["D"]))
    print(f"eco_cone: {len(roots)} changed registers")

    # Walk back from the data nets to registers, macros and ports
    cone = {}
    leaves = {}
    pending = [net for _, net in roots]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in inputs:
            leaves[net] = ("port", net, "")
            continue
        if net not in drivers:
            fail(f"net {net} in the cone has no driver")
        name, pin = drivers[net]
        master, connections = cells[name]
        kind = masters[master][0]
        if kind in ("register", "block"):
            leaves[net] = ("register" if kind == "register" else "macro", name, pin)
            continue
        if name not in cone:
            cone[name] = (master, connections)
            for other_pin, other_net in connections.items():
                if pin_direction(masters, master, other_pin) == "INPUT":
                    pending.append(other_net)
    kinds = [leaf[0] for leaf in leaves.values()]
    print(f"eco_cone: {len(cone)} cells in the cone, leaves: {kinds.count('register')} register outputs, "
          f"{kinds.count('macro')} macro pins, {kinds.count('port')} ports")

    # Name the copies and keep only the connections inside the cone
    read_nets = {net for _, net in roots}
    for master, connections in cone.values():
        for pin, net in connections.items():
            if pin_direction(masters, master, pin) == "INPUT":
                read_nets.add(net)
    copy_nets = {net for net in read_nets if net not in leaves}
    lines = []
    lines.append("set cone_roots {")
    for name, net in roots:
        lines.append(f"  {{{tcl_word(name)} {tcl_word(args.prefix + 'net' + net if net in copy_nets else net)}}}")
    lines.append("}")
    lines.append("set cone_leaves {")
    for net, (kind, name, pin) in sorted(leaves.items()):
        lines.append(f"  {{{tcl_word(net)} {kind} {tcl_word(name)} {tcl_word(pin)}}}")
    lines.append("}")
    lines.append("set cone_nets {")
    for net in sorted(copy_nets):
        lines.append(f"  {tcl_word(args.prefix + 'net' + net)}")
    lines.append("}")
    lines.append("set cone_cells {")
    for name, (master, connections) in sorted(cone.items()):
        pins = []
        for pin, net in sorted(connections.items()):
            if pin_direction(masters, master, pin) == "OUTPUT" and net not in read_nets:
                continue
            target = args.prefix + "net" + net if net in copy_nets else net
            pins.append(f"{tcl_word(pin)} {tcl_word(target)}")
        lines.append(f"  {{{tcl_word(args.prefix + name.lstrip('_'))} {master} {{{' '.join(pins)}}}}}")
    lines.append("}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_cone: PASS, {len(cone)} cells and {len(copy_nets)} nets written to {args.out}")


if __name__ == "__main__":
    main()
