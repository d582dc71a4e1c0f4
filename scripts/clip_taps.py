#!/usr/bin/env python3
# Saturation tap points of the output stage

import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CHANNELS = 4
SAMPLE_WIDTH = 16
ALIGNED_WIDTH = 23
SKEW_WIDTH = 24
STATE_WIDTH = 3
STATUS_STATE = 2

ALIGNED = "u_correction.g_channel[{channel}].aligned[1][{bit}]"
SKEW_TERM = "u_correction.u_skew_differentiator.skew_term[{bit}]"
CORRECTED = "u_correction.corrected[{bit}]"
OUTPUT_VALID = "u_correction.valid_delay[6]"
STATE = "u_packet_handler.state[{bit}]"
RESET_STAGE = "u_core_reset.stage2"
RESET_SELECT = "u_core_reset.u_reset_select"
RESET_PORTS = ("core_rst_n", "test_mode")

TOTAL_BITS = tuple(f"total[{bit}]" for bit in range(19, 25))

# Nets gated by the output valid serve the detect too, because its window valid includes that register
GATED = ("valid_sat_hi", "valid_not_sat_lo")
CHANNEL_SETS = (("clip",), ("sat_hi", "sat_lo"), GATED, TOTAL_BITS)
STATUS_FUNCTIONS = ("status", "status_not_reset")
RESET_FUNCTION = "core_rst_sync_n"
FUNCTIONS = ("clip", "sat_hi", "sat_lo") + GATED + TOTAL_BITS + STATUS_FUNCTIONS + (RESET_FUNCTION,)
# Polarities that the round's cones take, where a function is wanted in one polarity only
WANTED_POLARITY = {}

LIBRARY_GROUPS = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
THRESHOLD_VOLTAGES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MASTER = re.compile(r"^(.*_ASAP7_75t)_(R|L|SL)$")

# The RTL functions of the tap points, from the register values
GOLD = f"""
  wire signed [24:0] total = $signed(aligned) - $signed(skew_term);
  wire signed [20:0] rounded = total >>> 4;
  wire sat_hi = rounded > 21'sd32767;
  wire sat_lo = rounded < -21'sd32768;
  wire clip = sat_hi || sat_lo;
  wire valid_sat_hi = output_valid && sat_hi;
  wire valid_not_sat_lo = output_valid && !sat_lo;
  wire core_rst_sync_n = (stage2 && !test_mode) || (core_rst_n && test_mode);
  wire status = state == 3'd{STATUS_STATE};
  wire status_not_reset = status && core_rst_sync_n;
"""

STATEMENT = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(.*)$", re.S)
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_$")
OPERATORS = {"!": "~", "*": "&", "&": "&", "+": "|", "|": "|", "(": "(", ")": ")"}


def say(message):
    print(f"clip_taps: {message}", flush=True)


def fail(message):
    print(f"clip_taps: FAIL {message}", flush=True)
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# Cell library

def compile_function(cell, pin, text, inputs, mask):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|\S", text)
    python = []
    previous = None
    for token in tokens:
        operand = token not in OPERATORS
        if (operand or token == "(") and previous in ("operand", ")"):
            fail(f"{cell} pin {pin}: implicit operator in '{text}'")
        if token in ("0", "1"):
            python.append("0" if token == "0" else "-1")
        elif operand:
            if token not in inputs:
                fail(f"{cell} pin {pin}: '{text}' reads {token}, which is no input pin")
            python.append(token)
        else:
            python.append(OPERATORS[token])
        previous = "operand" if operand else token
    source = f"lambda {', '.join(inputs)}: ({' '.join(python)}) & MASK"
    return eval(source, {"MASK": mask})


def read_liberty(path, cells):
    cell = None
    pin = None
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        for line in handle:
            line = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = {"directions": {}, "functions": {}, "sequential": False}
                cells[match.group(1)] = cell
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if line.startswith(("pg_pin", "test_cell")):
                pin = None
            elif re.match(r"(ff|latch|statetable)\s*\(|clock_gating_integrated_cell\s*:", line):
                cell["sequential"] = True
            elif pin and line.startswith("direction"):
                cell["directions"][pin] = line.split(":")[1].strip(" ;")
            elif pin and re.match(r"function\s*:", line):
                cell["functions"][pin] = line.split(":", 1)[1].strip(' ;"')


def read_library(directory, suffixes, mask):
    cells = {}
    for suffix in sorted(suffixes):
        for group in LIBRARY_GROUPS:
            pattern = f"asap7sc7p5t_{group}_{THRESHOLD_VOLTAGES[suffix]}_SS_nldm_*.lib*"
            paths = sorted(Path(directory).glob(pattern))
            if len(paths) != 1:
                fail(f"{len(paths)} files match {pattern} in {directory}, one is expected")
            read_liberty(str(paths[0]), cells)
    masters = {}
    for name, cell in cells.items():
        inputs = [pin for pin, direction in cell["directions"].items() if direction == "input"]
        outputs = [pin for pin, direction in cell["directions"].items() if direction == "output"]
        functions = {}
        if not cell["sequential"]:
            for pin in outputs:
                if pin in cell["functions"]:
                    functions[pin] = compile_function(name, pin, cell["functions"][pin], inputs, mask)
                else:
                    fail(f"{name} output {pin} has no function")
        masters[name] = {"inputs": inputs, "outputs": outputs, "functions": functions,
                         "sequential": cell["sequential"]}
    return masters


def combinational_libraries(directory, suffixes):
    paths = []
    for suffix in sorted(suffixes):
        for group in LIBRARY_GROUPS:
            if group != "SEQ":
                pattern = f"asap7sc7p5t_{group}_{THRESHOLD_VOLTAGES[suffix]}_SS_nldm_*.lib*"
                paths.extend(str(path) for path in sorted(Path(directory).glob(pattern)))
    return paths


# Netlist and placement

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+\S+\s*\(.*?\bendmodule\b", text, re.S)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, and a flat netlist holds one")
    body = modules[0].split(");", 1)[1]
    ports = {"input": set(), "output": set()}
    instances = {}
    for statement in re.split(r";(?=\s*(?:\n|$))", body):
        statement = statement.strip()
        if not statement or statement == "endmodule" or statement.startswith("wire"):
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            direction = declaration.group(1)
            if direction == "inout":
                fail(f"inout port in {path}: '{statement[:80]}'")
            for name in declaration.group(5).split(","):
                name = plain(name)
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[direction].add(f"{name}[{bit}]")
                else:
                    ports[direction].add(name)
            continue
        match = STATEMENT.match(statement)
        if not match:
            fail(f"cannot read the statement '{statement[:120]}'")
        master, name, body_text = match.group(1), plain(match.group(2)), match.group(3)
        connections = {}
        for pin, nets in CONNECTION.findall(body_text):
            if nets.startswith("{"):
                bits = [plain(net) for net in nets[1:-1].split(",")]
                for index, net in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = net
            elif nets:
                if "'" in nets:
                    fail(f"{name} pin {pin} is tied to the constant {nets}")
                connections[pin] = plain(nets)
        instances[name] = (master, connections)
    return ports, instances


def read_placement(path):
    placement = {}
    units = None
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                statement += line
                if ";" not in line:
                    continue
                words = statement.split()
                statement = ""
                if "(" in words:
                    where = words.index("(")
                    placement[re.sub(r"\\(.)", r"\1", words[1])] = (int(words[where + 1]), int(words[where + 2]))
    if units is None:
        fail(f"{path} gives no UNITS DISTANCE MICRONS")
    if not placement:
        fail(f"{path} places no component")
    return {name: (x / units, y / units) for name, (x, y) in placement.items()}


def location(placement, name):
    if name not in placement:
        fail(f"{name} is not placed in the DEF")
    return placement[name]


class Design:

    def __init__(self, ports, instances, masters):
        self.ports = ports
        self.instances = instances
        self.masters = masters
        self.drivers = {}
        self.sinks = {}
        self.registers = {}
        for name, (master, connections) in instances.items():
            known = masters.get(master)
            if known and known["sequential"] and "QN" in connections:
                self.registers[REGISTER_SUFFIX.sub("", name)] = name
            for pin, net in connections.items():
                if known and pin in known["outputs"]:
                    if net in self.drivers:
                        fail(f"net {net} has two drivers, {self.drivers[net][0]} and {name}")
                    self.drivers[net] = (name, pin)
        for name, (master, connections) in instances.items():
            for pin, net in connections.items():
                if self.drivers.get(net) != (name, pin):
                    self.sinks[net] = self.sinks.get(net, 0) + 1
        for net in ports["output"]:
            self.sinks[net] = self.sinks.get(net, 0) + 1

    def gate(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            return None
        master = self.masters[self.instances[driver[0]][0]]
        return None if master["sequential"] else driver[0]

    def register(self, base):
        if base not in self.registers:
            fail(f"no register {base} in the netlist")
        return self.registers[base]

    def output_net(self, name, pin):
        net = self.instances[name][1].get(pin)
        if net is None:
            fail(f"{name} has no {pin} connection")
        return net

    def inputs_of(self, name):
        master, connections = self.instances[name]
        return [connections.get(pin, f"{name}/{pin}") for pin in self.masters[master]["inputs"]]

    def cone(self, nets):
        gates = set()
        leaves = set()
        pending = list(nets)
        while pending:
            net = pending.pop()
            gate = self.gate(net)
            if gate is None:
                leaves.add(net)
            elif gate not in gates:
                gates.add(gate)
                pending.extend(self.inputs_of(gate))
        return gates, leaves


# Random simulation

def sample_pairs(generator, count):
    pairs = []

    # Mix uniform pairs with final sums near the limits
    while len(pairs) < count:
        aligned = generator.randrange(-2**22, 2**22)
        choice = generator.random()
        if choice < 0.25:
            skew = generator.randrange(-2**23, 2**23)
        else:
            if choice < 0.6:
                total = generator.choice((2**19, -2**19)) + generator.randrange(-2**12, 2**12)
            else:
                total = generator.randrange(-2**21, 2**21)
            skew = aligned - total
            if not -2**23 <= skew < 2**23:
                continue
        pairs.append((aligned, skew))
    return pairs


def pack(values):
    return int("".join("1" if value else "0" for value in reversed(values)), 2)


def saturate(total):
    rounded = total >> 4
    if rounded > 32767:
        return 0x7FFF
    if rounded < -32768:
        return 0x8000
    return rounded & 0xFFFF


def gold_signatures(pairs, valid, mask):
    totals = [aligned - skew for aligned, skew in pairs]
    signatures = {
        "clip": pack([not -32768 <= total >> 4 <= 32767 for total in totals]),
        "sat_hi": pack([total >> 4 > 32767 for total in totals]),
        "sat_lo": pack([total >> 4 < -32768 for total in totals]),
    }
    signatures["valid_sat_hi"] = valid & signatures["sat_hi"]
    signatures["valid_not_sat_lo"] = valid & (signatures["sat_lo"] ^ mask)
    for bit in range(19, 25):
        signatures[f"total[{bit}]"] = pack([(total >> bit) & 1 for total in totals])
    return signatures


def simulate(design, count, seed):
    mask = (1 << count) - 1
    generator = random.Random(seed)
    values = {}

    # Drive the sampled registers
    register_values = {}
    channel_pairs = []
    for channel in range(CHANNELS):
        pairs = sample_pairs(generator, count)
        channel_pairs.append(pairs)
        for bit in range(ALIGNED_WIDTH):
            register_values[ALIGNED.format(channel=channel, bit=bit)] = pack([(a >> bit) & 1 for a, _ in pairs])
        for bit in range(SKEW_WIDTH):
            register_values[SKEW_TERM.format(bit=SKEW_WIDTH * channel + bit)] = pack([(s >> bit) & 1 for _, s in pairs])
    for base in register_values:
        design.register(base)

    # Drive every other leaf at random
    for name, (master, connections) in design.instances.items():
        known = design.masters.get(master)
        if known and known["sequential"]:
            value = register_values.get(REGISTER_SUFFIX.sub("", name))
            if value is None:
                value = generator.getrandbits(count)
            for pin in known["outputs"]:
                if pin in connections:
                    values[connections[pin]] = value ^ mask if pin == "QN" else value
            continue
        for pin, net in connections.items():
            if net not in design.drivers and net not in values:
                values[net] = generator.getrandbits(count)
        if known:
            for pin in known["inputs"]:
                if pin not in connections:
                    values[f"{name}/{pin}"] = generator.getrandbits(count)
    for net in sorted(design.ports["input"]):
        values[net] = generator.getrandbits(count)

    # Order the gates from the leaves
    gates = [name for name, (master, connections) in design.instances.items()
             if master in design.masters and not design.masters[master]["sequential"]
             and any(pin in connections for pin in design.masters[master]["outputs"])]
    waiting = {}
    readers = {}
    for gate in gates:
        pending = {net for net in design.inputs_of(gate) if design.gate(net) is not None}
        waiting[gate] = len(pending)
        for net in pending:
            readers.setdefault(net, []).append(gate)
    ready = [gate for gate in gates if waiting[gate] == 0]
    evaluated = 0
    while ready:
        gate = ready.pop()
        master, connections = design.instances[gate]
        cell = design.masters[master]
        arguments = [values[net] for net in design.inputs_of(gate)]
        for pin, function in cell["functions"].items():
            net = connections.get(pin)
            if net is None:
                continue
            values[net] = function(*arguments)
            for reader in readers.get(net, ()):
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
        evaluated += 1
    if evaluated != len(gates):
        fail(f"{len(gates) - evaluated} gates lie on combinational loops and were not simulated")
    return values, channel_pairs, mask


# Formal proof on the cut

def identifier(text):
    return re.sub(r"\W", "_", text)


def write_proof(design, directory, label, net, function, polarity, channel, libraries, timeout):
    gates, leaves = design.cone([net])

    # Name the nets of the cut
    names = {}
    for index, leaf in enumerate(sorted(leaves)):
        names[leaf] = f"leaf_{index}"
    for gate in sorted(gates):
        for pin, other in design.instances[gate][1].items():
            if other not in names:
                names[other] = f"net_{len(names)}"

    # Give each leaf its register value, its port or a free input
    values = {}
    if channel is not None:
        for bit in range(ALIGNED_WIDTH):
            values[design.register(ALIGNED.format(channel=channel, bit=bit))] = f"aligned[{bit}]"
        for bit in range(SKEW_WIDTH):
            values[design.register(SKEW_TERM.format(bit=SKEW_WIDTH * channel + bit))] = f"skew_term[{bit}]"
    for bit in range(STATE_WIDTH):
        values[design.register(STATE.format(bit=bit))] = f"state[{bit}]"
    values[design.register(RESET_STAGE)] = "stage2"
    values[design.register(OUTPUT_VALID)] = "output_valid"
    leaf_lines = []
    free = 0
    for leaf in sorted(leaves):
        driver = design.drivers.get(leaf)
        if driver and driver[0] in values and driver[1] in ("QN", "Q"):
            expression = values[driver[0]]
            if driver[1] == "QN":
                expression = f"~{expression}"
            origin = f"{driver[0]} {driver[1]}"
        elif leaf in RESET_PORTS:
            expression = leaf
            origin = "port"
        else:
            expression = f"free[{free}]"
            free += 1
            origin = f"{driver[0]} {driver[1]}" if driver else "port or macro"
        leaf_lines.append((names[leaf], expression, f"{leaf} ({origin})"))

    # Write the cone and the RTL function beside it
    lines = [f"// {label}: {net} against {function}, {polarity}", ""]
    lines.append("module tap_cone (")
    lines.extend(f"  input {name}," for name, _, _ in leaf_lines)
    lines.append("  output tap")
    lines.append(");")
    lines.extend(f"  wire {name};" for other, name in names.items() if other not in leaves)
    lines.append(f"  assign tap = {names[net]};")
    for gate in sorted(gates):
        master, connections = design.instances[gate]
        pins = ", ".join(f".{pin}({names[other]})" for pin, other in sorted(connections.items()))
        lines.append(f"  {master} {identifier(gate)} ({pins});")
    lines.append("endmodule")
    lines.append("")
    lines.append("module tap_proof (")
    lines.append(f"  input [{ALIGNED_WIDTH - 1}:0] aligned,")
    lines.append(f"  input [{SKEW_WIDTH - 1}:0] skew_term,")
    lines.append(f"  input [{STATE_WIDTH - 1}:0] state,")
    lines.append("  input stage2,")
    lines.append("  input output_valid,")
    lines.extend(f"  input {port}," for port in RESET_PORTS)
    lines.append(f"  input [{max(free, 1) - 1}:0] free,")
    lines.append("  output equal")
    lines.append(");")
    lines.append(GOLD)
    lines.append("  wire tap;")
    connections = [f"    .{name}({expression}),  // {origin}" for name, expression, origin in leaf_lines]
    lines.append("  tap_cone cone (")
    lines.extend(connections)
    lines.append("    .tap(tap)")
    lines.append("  );")
    lines.append(f"  assign equal = tap == {'!' if polarity == 'inverted' else ''}({function});")
    lines.append("endmodule")

    verilog = directory / f"{label}.v"
    verilog.write_text("\n".join(lines) + "\n")

    # Prove the miter output constant by SAT
    script = directory / f"{label}.ys"
    commands = [f"read_liberty {path}" for path in libraries]
    commands += [f"read_verilog -sv {verilog}", "hierarchy -check -top tap_proof", "proc", "flatten",
                 "opt_clean", f"sat -prove equal 1 -verify -show-inputs -timeout {timeout}"]
    script.write_text("\n".join(commands) + "\n")
    return script, len(gates), len(leaves)


def run_proof(yosys, script, limit):
    log = script.with_suffix(".log")
    start = time.time()
    try:
        result = subprocess.run([yosys, "-q", "-l", str(log), "-s", str(script)], timeout=limit,
                                stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    except subprocess.TimeoutExpired:
        return "undecided", time.time() - start, log
    seconds = time.time() - start
    text = log.read_text() if log.exists() else ""
    if result.returncode == 0 and "SAT proof finished - no model found: SUCCESS!" in text:
        return "proved", seconds, log
    if "proof did time out" in text:
        return "undecided", seconds, log
    if "proof did fail" in text:
        return "disproved", seconds, log
    return "error", seconds, log


class Prover:

    def __init__(self, design, directory, libraries, yosys, jobs, timeout):
        self.design = design
        self.directory = directory
        self.libraries = libraries
        self.yosys = yosys
        self.jobs = jobs
        self.timeout = timeout
        self.unfinished = []
        self.seconds = 0.0
        self.count = 0

    def prove(self, taps):
        jobs = []
        for tap in taps:
            channel = tap["channel"]
            scope = "top" if channel is None else f"channel{channel}"
            label = f"{scope}_{identifier(tap['function'])}_{identifier(tap['net'])}_{tap['polarity']}"
            script, gates, leaves = write_proof(self.design, self.directory, label, tap["net"], tap["function"],
                                                tap["polarity"], channel, self.libraries, self.timeout)
            tap["cut"] = (gates, leaves)
            jobs.append(script)
        with ThreadPoolExecutor(max_workers=self.jobs) as pool:
            results = list(pool.map(lambda script: run_proof(self.yosys, script, self.timeout + 120), jobs))
        for tap, (status, seconds, log) in zip(taps, results):
            self.seconds += seconds
            self.count += 1
            tap["proof"] = status
            scope = "top" if tap["channel"] is None else f"channel {tap['channel']}"
            say(f"{scope} {tap['function']} {tap['polarity']} on {tap['net']}: {status} in {seconds:.1f} s, "
                f"cut of {tap['cut'][0]} gates and {tap['cut'][1]} leaves ({log.name})")
            if status in ("undecided", "error"):
                self.unfinished.append(tap)
        return [tap for tap in taps if tap["proof"] == "proved"]


# Tap choice

def describe(design, channel, function, polarity, net):
    gate = design.gate(net)
    if gate is None:
        fail(f"net {net} has no combinational driver in the netlist")
    driver = design.drivers[net]
    return {"channel": channel, "function": function, "polarity": polarity, "net": net,
            "driver": driver[0], "pin": driver[1], "fanout": design.sinks.get(net, 0)}


def matches(design, values, mask, nets, function, signature, channel):
    found = []
    for net in sorted(nets):
        value = values.get(net)
        if value == signature:
            found.append(describe(design, channel, function, "equal", net))
        elif value == signature ^ mask:
            found.append(describe(design, channel, function, "inverted", net))
    found.sort(key=lambda tap: (tap["fanout"], tap["polarity"] != "equal", tap["net"]))
    if function in WANTED_POLARITY:
        found = [tap for tap in found if tap["polarity"] == WANTED_POLARITY[function]]
    return found


def register_value(design, values, mask, base):
    flop = design.register(base)
    if "QN" not in design.instances[flop][1]:
        fail(f"{flop} has no QN connection")
    return values[design.instances[flop][1]["QN"]] ^ mask


def check_simulation(design, values, mask, pairs, channel):
    valid = register_value(design, values, mask, OUTPUT_VALID)
    corrected = [saturate(aligned - skew) if (valid >> index) & 1 else 0 for index, (aligned, skew) in enumerate(pairs)]
    for bit in range(SAMPLE_WIDTH):
        flop = design.register(CORRECTED.format(bit=SAMPLE_WIDTH * channel + bit))
        data = design.instances[flop][1].get("D")
        if data is None or values.get(data) != pack([(value >> bit) & 1 for value in corrected]):
            fail(f"channel {channel}: the simulated data of {flop} differs from the RTL's saturation, "
                 "so the netlist, the register names or the cell functions disagree with the RTL")


def choose_channel(design, prover, values, mask, pairs, channel, sets):
    data = []
    for bit in range(SAMPLE_WIDTH):
        flop = design.register(CORRECTED.format(bit=SAMPLE_WIDTH * channel + bit))
        if "D" not in design.instances[flop][1]:
            fail(f"{flop} has no D connection")
        data.append(design.instances[flop][1]["D"])
    gates, _ = design.cone(data)
    nets = {net for gate in gates for pin, net in design.instances[gate][1].items()
            if pin in design.masters[design.instances[gate][0]]["outputs"]}
    say(f"channel {channel}: {len(gates)} gates and {len(nets)} nets in the cone of the output register")

    signatures = gold_signatures(pairs, register_value(design, values, mask, OUTPUT_VALID), mask)
    candidates = {function: matches(design, values, mask, nets, function, signatures[function], channel)
                  for function in signatures}
    for function, found in candidates.items():
        names = ", ".join(f"{tap['net']} ({tap['polarity']}, fanout {tap['fanout']})" for tap in found[:4])
        say(f"channel {channel}: {len(found)} nets match {function}" + (f": {names}" if names else ""))

    # Take the smallest set whose functions all prove
    for functions in sets:
        if not all(candidates[function] for function in functions):
            continue
        chosen = []
        for function in functions:
            proved = prover.prove(candidates[function])
            if not proved:
                break
            chosen.append(proved[0])
        if len(chosen) == len(functions):
            return chosen
    return None


def choose_status(design, prover, values, mask, nets):
    state = [register_value(design, values, mask, STATE.format(bit=bit)) for bit in range(STATE_WIDTH)]
    stage = register_value(design, values, mask, RESET_STAGE)
    test_mode = values["test_mode"]
    reset_n = (stage & ~test_mode) | (values["core_rst_n"] & test_mode)
    status = mask
    for bit in range(STATE_WIDTH):
        status &= state[bit] if (STATUS_STATE >> bit) & 1 else state[bit] ^ mask
    signatures = {"status": status, "status_not_reset": status & reset_n, RESET_FUNCTION: reset_n}
    found = {function: matches(design, values, mask, nets, function, signature, None)
             for function, signature in signatures.items()}
    for function, taps in found.items():
        say(f"top: {len(taps)} nets match {function}")

    status_tap = None
    for function in STATUS_FUNCTIONS:
        proved = prover.prove(found[function][:4]) if found[function] else []
        if proved:
            status_tap = proved[0]
            break
    return status_tap, found[RESET_FUNCTION]


def reset_copies(design, taps):
    root = design.output_net(RESET_SELECT, design.masters[design.instances[RESET_SELECT][0]]["outputs"][0])
    copies = []
    for tap in taps:
        net = tap["net"]
        while net != root:
            gate = design.gate(net)
            if gate is None or len(design.masters[design.instances[gate][0]]["inputs"]) != 1:
                break
            net = design.inputs_of(gate)[0]
        if net == root:
            copies.append(tap)
    return root, copies


def nearest_copies(copies, root, anchors, placement):
    chosen = [tap for tap in copies if tap["net"] == root]
    for label, anchor in anchors:
        x, y = location(placement, anchor)

        def distance(tap):
            other_x, other_y = location(placement, tap["driver"])
            return abs(other_x - x) + abs(other_y - y)

        best = min(copies, key=distance)
        say(f"top: nearest reset copy to the {label} taps is {best['net']}, {distance(best):.1f} um away in x plus y")
        if best not in chosen:
            chosen.append(best)
    return chosen


# Table

def write_table(path, rows, placement):
    header = ("channel", "function", "polarity", "net", "driver", "pin", "fanout", "x_um", "y_um")
    lines = [header]
    for tap in rows:
        x, y = location(placement, tap["driver"])
        channel = "-" if tap["channel"] is None else str(tap["channel"])
        lines.append((channel, tap["function"], tap["polarity"], tap["net"], tap["driver"], tap["pin"],
                      str(tap["fanout"]), f"{x:.3f}", f"{y:.3f}"))
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    text = ["# Tap points of the output clipped flag, written by scripts/clip_taps.py; each net is proved",
            "# " + "  ".join(word.ljust(width) for word, width in zip(lines[0], widths)).rstrip()]
    for line in lines[1:]:
        text.append("  " + "  ".join(word.ljust(width) for word, width in zip(line, widths)).rstrip())
    Path(path).write_text("\n".join(text) + "\n")


def read_table(path):
    taps = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) < 4:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            channel, function, polarity, net = words[:4]
            if function not in FUNCTIONS:
                fail(f"{path}:{number}: unknown function {function}")
            if polarity not in ("equal", "inverted"):
                fail(f"{path}:{number}: polarity {polarity} is neither equal nor inverted")
            in_channel = function not in STATUS_FUNCTIONS + (RESET_FUNCTION,)
            if in_channel != (channel != "-") or in_channel and channel not in [str(c) for c in range(CHANNELS)]:
                fail(f"{path}:{number}: channel {channel} does not fit {function}")
            taps.append((None if channel == "-" else int(channel), function, polarity, net))
    return taps


def main():
    parser = argparse.ArgumentParser(description="Find and prove tap points of the output saturation")
    parser.add_argument("--netlist", required=True, help="flat final netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the same database")
    parser.add_argument("--out", required=True, help="table of the proved tap points")
    parser.add_argument("--prove", metavar="TABLE", help="prove the nets of this table instead of searching")
    parser.add_argument("--polarity", action="append", default=[], metavar="FUNCTION=POLARITY",
                        help="take only nets of this polarity for the function (equal or inverted)")
    parser.add_argument("--ungated-only", action="store_true",
                        help="leave out the saturation nets gated by the output valid")
    parser.add_argument("--library-dir", default=os.path.join(
        os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lib", "NLDM"))
    parser.add_argument("--work", help="directory of the proof files, next to the table unless given")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each proof")
    args = parser.parse_args()
    for wanted in args.polarity:
        function, _, polarity = wanted.partition("=")
        if function not in FUNCTIONS or polarity not in ("equal", "inverted"):
            fail(f"--polarity {wanted} is not FUNCTION=equal or FUNCTION=inverted")
        WANTED_POLARITY[function] = polarity
    start = time.time()

    # Drop an old table so that a failed run leaves none
    if os.path.exists(args.out):
        os.remove(args.out)
    yosys = shutil.which(args.yosys)
    if yosys is None:
        fail(f"no {args.yosys} on PATH")
    if args.work:
        work = Path(args.work)
        if work.exists() and any(work.iterdir()):
            fail(f"the proof directory {work} is not empty")
    else:
        work = Path(args.out + ".proofs")
        shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True, exist_ok=True)

    # Read the netlist and its cells
    ports, instances = read_netlist(args.netlist)
    say(f"{len(instances)} instances and {len(ports['input'])} input bits in {args.netlist}")
    suffixes = set()
    for master, _ in instances.values():
        match = MASTER.match(master)
        if match:
            suffixes.add(match.group(2))
        elif "ASAP7" in master:
            fail(f"cell {master} has no known threshold voltage suffix")
    masters = read_library(args.library_dir, suffixes, (1 << args.patterns) - 1)
    for master, connections in instances.values():
        if connections and "ASAP7" in master and master not in masters:
            fail(f"cell {master} is in none of the libraries of {args.library_dir}")
    libraries = combinational_libraries(args.library_dir, suffixes)
    design = Design(ports, instances, masters)
    say(f"{len(masters)} library cells, {len(design.registers)} registers, {len(design.drivers)} driven nets")
    prover = Prover(design, work, libraries, yosys, args.jobs, args.timeout)

    # Read the placement
    placement = read_placement(args.def_file)
    say(f"{len(placement)} placed components in {args.def_file}")

    # Search, or prove the listed nets
    if args.prove:
        rows = prove_listed(design, prover, args.prove)
    else:
        rows = search(design, prover, placement, args)

    # Write the table of the proved taps
    if prover.unfinished:
        for tap in prover.unfinished:
            say(f"proof of {tap['function']} on {tap['net']} ended {tap['proof']}")
        fail(f"{len(prover.unfinished)} proofs ended without a verdict, see {work}")
    write_table(args.out, rows, placement)
    for tap in rows:
        x, y = location(placement, tap["driver"])
        scope = "-" if tap["channel"] is None else tap["channel"]
        say(f"tap {scope} {tap['function']} {tap['polarity']} {tap['net']} from {tap['driver']}/{tap['pin']} "
            f"fanout {tap['fanout']} at ({x:.3f}, {y:.3f}) um")
    say(f"PASS, {len(rows)} taps proved by {prover.count} SAT proofs in {prover.seconds:.1f} s of yosys, "
        f"{time.time() - start:.1f} s in all, table in {args.out}")


def search(design, prover, placement, args):
    start = time.time()
    values, channel_pairs, mask = simulate(design, args.patterns, args.seed)
    say(f"simulated {len(values)} nets over {args.patterns} patterns in {time.time() - start:.1f} s")

    # Check the simulation against the saturation of every output bit
    for channel in range(CHANNELS):
        check_simulation(design, values, mask, channel_pairs[channel], channel)
    say("simulated output register data equal the RTL saturation on every channel")

    sets = [functions for functions in CHANNEL_SETS if not (args.ungated_only and functions == GATED)]
    rows = []
    missing = []
    for channel in range(CHANNELS):
        chosen = choose_channel(design, prover, values, mask, channel_pairs[channel], channel, sets)
        if chosen is None:
            missing.append(channel)
            say(f"channel {channel}: no set of nets proved")
            continue
        say(f"channel {channel}: chose {', '.join(tap['function'] + ' on ' + tap['net'] for tap in chosen)}")
        rows.extend(chosen)

    combinational = [net for net in design.drivers if design.gate(net) is not None]
    status_tap, reset_candidates = choose_status(design, prover, values, mask, combinational)
    if status_tap is None:
        fail("no net proved equal to the STATUS state")
    rows.append(status_tap)

    # Pick reset copies near every tap
    root, copies = reset_copies(design, reset_candidates)
    say(f"top: {len(copies)} of the {len(reset_candidates)} nets of the reset function are copies of {root}")
    if not copies:
        fail(f"no copy of the synchronized core reset {root} found")
    anchors = [(f"channel {channel}", next(tap["driver"] for tap in rows if tap["channel"] == channel))
               for channel in range(CHANNELS) if channel not in missing]
    anchors.append(("status", status_tap["driver"]))
    chosen = nearest_copies(copies, root, anchors, placement)
    proved = prover.prove(chosen)
    if len(proved) != len(chosen):
        fail("a chosen copy of the synchronized core reset did not prove")
    rows.extend(proved)

    if missing:
        fail(f"no net proved for channel {', '.join(str(channel) for channel in missing)}")
    return rows


def prove_listed(design, prover, table):
    listed = read_table(table)
    say(f"{len(listed)} nets listed in {table}")
    taps = []
    for channel, function, polarity, net in listed:
        if net not in design.drivers:
            fail(f"no driven net {net} in the netlist")
        taps.append(describe(design, channel, function, polarity, net))
    proved = prover.prove(taps)
    failed = [tap for tap in taps if tap["proof"] != "proved"]
    for tap in failed:
        scope = "top" if tap["channel"] is None else f"channel {tap['channel']}"
        say(f"{scope} {tap['function']} {tap['polarity']} on {tap['net']} {tap['proof']}")

    # Check that every channel, the status and the reset have their taps
    missing = []
    for channel in range(CHANNELS):
        functions = {tap["function"] for tap in proved if tap["channel"] == channel}
        if not any(set(needed) <= functions for needed in CHANNEL_SETS):
            missing.append(f"channel {channel}")
    if not any(tap["function"] in STATUS_FUNCTIONS for tap in proved):
        missing.append("status")
    if not any(tap["function"] == RESET_FUNCTION for tap in proved):
        missing.append("core reset")
    if failed or missing:
        fail(f"{len(failed)} of {len(taps)} listed nets not proved"
             + (f", no complete set for {', '.join(missing)}" if missing else ""))
    return proved


if __name__ == "__main__":
    main()
