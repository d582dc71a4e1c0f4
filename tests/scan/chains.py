#!/usr/bin/env python3
"""Scan chains of the stitched netlists"""

import argparse
import re
import sys

STATEMENT = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^assign\s+(\S+)\s*=\s*(\S+)$")
DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri", "reg"}
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
CHAINS = 16
DEPTH = 8
MUX_SUFFIX = "_scan_mux"


def fail(message):
    print(f"chains: FAIL {message}")
    sys.exit(1)


class Module:
    """Loads of every net of one module, with nets joined by assignments."""

    def __init__(self, name, body):
        self.name = name
        self.alias = {}
        self.loads = {}
        self.outputs = {}
        self.ports = set()
        for statement in body.split(";")[1:]:
            statement = " ".join(statement.split())
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in DECLARATIONS:
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.join(assign.group(1), assign.group(2))
                continue
            instance = STATEMENT.match(statement)
            if not instance:
                fail(f"{name}: cannot read '{statement[:80]}'")
            master, instance_name, pins = instance.groups()
            connections = dict(CONNECTION.findall(pins))
            self.outputs[instance_name] = (master, connections)
        for instance_name, (master, connections) in self.outputs.items():
            for pin, net in connections.items():
                if net:
                    self.loads.setdefault(self.root(net), []).append((instance_name, master, pin))

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left, right = self.root(left), self.root(right)
        if left != right:
            self.alias[left] = right

    def same(self, left, right):
        return self.root(left) == self.root(right)


def read_modules(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return {match.group(1): Module(match.group(1), match.group(2))
            for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\bendmodule\b", text, re.S)}


def muxed_flop(module, mux):
    """A flop with an asynchronous clear takes its scan input through a mux on D."""
    flop = mux[: -len(MUX_SUFFIX)]
    if flop not in module.outputs:
        fail(f"{module.name}: no flop behind {mux}")
    data = module.outputs[flop][1].get("D")
    output = module.outputs[mux][1].get("Y", "")

    # Step back over the buffers that hold repair puts in front of D
    for _ in range(DEPTH):
        if not data or module.same(data, output):
            break
        drivers = [instance for instance, master, pin in module.loads.get(module.root(data), [])
                   if pin == "Y" and BUFFER.match(master)]
        if len(drivers) != 1:
            break
        data = module.outputs[drivers[0]][1].get("A")
    if not data or not module.same(data, output):
        fail(f"{module.name}: {mux} does not drive the D of {flop}")
    return flop


def next_targets(module, net, ends, depth=DEPTH):
    """Scan pins that a net reaches through buffers and inverters, with the inversions on the way."""
    found = []
    for end in ends:
        if module.same(net, end):
            found.append(("end", end, 0))
    for instance, master, pin in module.loads.get(module.root(net), []):
        if SCAN_FLOP.match(master) and pin == "SI":
            found.append(("flop", instance, 0))
        elif instance.endswith(MUX_SUFFIX) and pin == "A2":
            found.append(("flop", muxed_flop(module, instance), 0))
        elif master == "lane_receiver" and pin.startswith("scan_in_"):
            found.append(("lane", (instance, pin), 0))
        elif depth > 0 and (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
            output = module.outputs[instance][1].get("Y")
            if output:
                inversion = 1 if INVERTER.match(master) else 0
                for kind, target, inversions in next_targets(module, output, ends, depth - 1):
                    found.append((kind, target, inversions + inversion))
    return found


def trace(modules, module_name, start, ends):
    """Follow one chain from a net to one of the end nets; return flops, inversions and the end."""
    module = modules[module_name]
    net = start
    flops = 0
    inversions = 0
    seen = set()
    while True:
        targets = next_targets(module, net, ends)
        if len(targets) != 1:
            fail(f"{module_name}: net {net} reaches {len(targets)} scan pins: {targets[:4]}")
        kind, target, extra = targets[0]
        inversions += extra
        if kind == "end":
            return flops, inversions, target
        if kind == "flop":
            if target in seen:
                fail(f"{module_name}: the chain from {start} loops at {target}")
            seen.add(target)
            flops += 1
            inversions += 1
            net = module.outputs[target][1].get("QN")
            if not net:
                fail(f"{module_name}: {target} has no QN net")
            continue
        instance, pin = target
        out_pin = pin.replace("scan_in_", "scan_out_")
        inner_flops, inner_inversions, inner_end = trace(modules, "lane_receiver", pin, [out_pin])
        flops += inner_flops
        inversions += inner_inversions
        net = module.outputs[instance][1].get(out_pin)
        if not net:
            fail(f"{module_name}: {instance}/{out_pin} is not connected")


def main():
    parser = argparse.ArgumentParser(description="trace every scan chain and write its length and polarity")
    parser.add_argument("--top", required=True, help="stitched netlist of the top")
    parser.add_argument("--lane", required=True, help="stitched netlist of the lane partition")
    parser.add_argument("--output", required=True, help="include file for the testbench")
    arguments = parser.parse_args()

    modules = read_modules(arguments.top)
    modules.update(read_modules(arguments.lane))
    if "kolding_cal" not in modules or "lane_receiver" not in modules:
        fail("the netlists do not hold kolding_cal and lane_receiver")

    # Trace each chain from its input port
    lengths = []
    inverts = []
    ends = [f"scan_out[{chain}]" for chain in range(CHAINS)]
    for chain in range(CHAINS):
        flops, inversions, end = trace(modules, "kolding_cal", f"scan_in[{chain}]", ends)
        if end != f"scan_out[{chain}]":
            fail(f"chain {chain} ends at {end}")
        if flops == 0:
            fail(f"chain {chain} holds no flop")
        lengths.append(flops)
        inverts.append(inversions % 2)
        print(f"chains: chain {chain} holds {flops} flops, {'inverting' if inversions % 2 else 'not inverting'}")
    print(f"chains: {sum(lengths)} flops on {CHAINS} chains")

    # Write the testbench's view
    with open(arguments.output, "w") as output:
        output.write("// Generated by tests/scan/chains.py from the stitched netlists\n")
        output.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};\n")
        output.write(f"localparam bit CHAIN_INVERTS [{CHAINS}] = '{{{', '.join(map(str, inverts))}}};\n")


if __name__ == "__main__":
    main()
