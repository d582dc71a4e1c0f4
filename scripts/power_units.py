#!/usr/bin/env python3
"""Power of the top by unit, clock tree and register bank"""

import argparse
import collections
import csv
import json
import re
import sys

SUFFIX = re.compile(r"\$_\w+_$")
INDEX = re.compile(r"\[\d+\]")
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SCAN_PINS = {"SI", "SE"}
MACRO_CELLS = ("fakeram", "lane_receiver")
SRAM_COUNT = 6
GATE_SINKS = 64

# Registers that stay on the free-running clock whatever their load share
UNGATED = {
    "u_packet_handler.response_data": "cfg_out_data port register",
    "u_packet_handler.response_valid": "cfg_out_valid port register",
    "u_packet_handler.response_error": "cfg_out_data port register",
    "u_packet_handler.ready": "cfg_in_ready port register",
    "u_correction.out_data": "out_data port register",
    "u_core_reset.stage1": "reset synchronizer",
    "u_core_reset.stage2": "reset synchronizer",
}

# Multiplier stages of the correlator, and the enable that uses each stage's value
# An offset is the number of cycles from the stage holding a value to the accumulator
# cycle that adds it, from the correlator's pipeline.
MULTIPLIER_STAGES = [
    ("u_estimator.u_correlator.u_square.partial_*", [("power_add", 1), ("correlate_add", 6), ("correlate_add", 10)]),
    ("u_estimator.u_correlator.u_square.product", [("power_add", 0), ("correlate_add", 5), ("correlate_add", 9)]),
    ("u_estimator.u_correlator.sample_delay[*]", [("correlate_add", 5), ("correlate_add", 6), ("correlate_add", 9),
                                                  ("correlate_add", 10)]),
    ("u_estimator.u_correlator.square_delay[*]", [("correlate_add", 3), ("correlate_add", 4), ("correlate_add", 7),
                                                  ("correlate_add", 8)]),
    ("u_estimator.u_correlator.u_cube.partial_*", [("correlate_add", 4), ("correlate_add", 8)]),
    ("u_estimator.u_correlator.u_cube.product", [("correlate_add", 3), ("correlate_add", 7)]),
    ("u_estimator.u_correlator.reference_delay[*]", [("correlate_add", 3), ("correlate_add", 4), ("correlate_add", 5),
                                                     ("correlate_add", 6)]),
    ("u_estimator.u_correlator.error_aligned", [("correlate_add", 3)]),
    ("u_estimator.u_correlator.error_operand", [("correlate_add", 2)]),
    ("u_estimator.u_correlator.reference_operand", [("correlate_add", 2)]),
    ("u_estimator.u_correlator.square_operand", [("correlate_add", 2), ("correlate_add", 6)]),
    ("u_estimator.u_correlator.cube_operand", [("correlate_add", 2), ("correlate_add", 6)]),
    ("u_estimator.u_correlator.square_lag[*]", [("correlate_add", 2), ("correlate_add", 3), ("correlate_add", 4),
                                                ("correlate_add", 5)]),
    ("u_estimator.u_correlator.cube_lag[*]", [("correlate_add", 2), ("correlate_add", 3), ("correlate_add", 4),
                                              ("correlate_add", 5)]),
    ("u_estimator.u_correlator.u_skew.partial_*", [("correlate_add", 1)]),
    ("u_estimator.u_correlator.u_skew.product", [("correlate_add", 0)]),
    ("u_estimator.u_correlator.u_square_term.partial_*", [("correlate_add", 1)]),
    ("u_estimator.u_correlator.u_square_term.product", [("correlate_add", 0)]),
    ("u_estimator.u_correlator.u_cube_term.partial_*", [("correlate_add", 1)]),
    ("u_estimator.u_correlator.u_cube_term.product", [("correlate_add", 0)]),
    ("u_estimator.u_correlator.u_square_lag_term.partial_*", [("correlate_add", 1)]),
    ("u_estimator.u_correlator.u_square_lag_term.product", [("correlate_add", 0)]),
    ("u_estimator.u_correlator.u_cube_lag_term.partial_*", [("correlate_add", 1)]),
    ("u_estimator.u_correlator.u_cube_lag_term.product", [("correlate_add", 0)]),
]


def fail(message):
    print(f"power_units: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_table(path, columns):
    try:
        with open(path) as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames is None or not set(columns) <= set(reader.fieldnames):
                fail(f"{path} lacks one of the columns {', '.join(columns)}")
            return list(reader)
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_power(path):
    power = {}
    for row in read_table(path, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]):
        try:
            power[plain(row["instance"])] = {
                "cell": row["cell"],
                "internal": float(row["internal_w"]) * 1e3,
                "switching": float(row["switching_w"]) * 1e3,
                "leakage": float(row["leakage_w"]) * 1e3,
                "total": float(row["total_w"]) * 1e3,
            }
        except ValueError:
            fail(f"{path}: unparsable power of {row['instance']}")
    return power


def read_groups(path):
    groups = {}
    try:
        with open(path) as log:
            for line in log:
                if line.startswith("GROUP "):
                    _, group, name = line.rstrip("\n").split(" ", 2)
                    groups[plain(name)] = group
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not groups:
        fail(f"no GROUP lines in {path}")
    return groups


def module_path(instance):
    """The register's module and generate scope, with indices collapsed."""
    parts = SUFFIX.sub("", instance).split(".")
    return INDEX.sub("[*]", ".".join(parts[:-1])) or "top"


def bank_of(instance):
    """The register's RTL signal, with array and bit indices collapsed."""
    name = SUFFIX.sub("", instance)
    name = re.sub(r"\[\d+\]$", "", name)
    return INDEX.sub("[*]", name)


def unit_of(path, depth):
    """The path up to its depth-th module instance."""
    kept = []
    modules = 0
    for part in path.split("."):
        if modules == depth:
            break
        kept.append(part)
        modules += part.startswith("u_")
    while kept and not kept[-1].startswith("u_"):
        kept.pop()
    return ".".join(kept) or "top"


def table(header, rows):
    """Format an RST list-table."""
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}" if str(cell) != "" else "     -")
    return "\n".join(lines) + "\n"


def heading(title):
    return f"{title}\n{'~' * len(title)}\n\n"


def mw(value):
    return f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description="Split the sign-off's power of the top by unit, clock tree and bank")
    parser.add_argument("signoff", help="the sign-off's folder of the top, such as build/signoff/kolding_cal_4800")
    parser.add_argument("measure", help="folder with connectivity.tsv, clock_only.tsv, annotated.tsv, banks.tsv, edges.tsv")
    parser.add_argument("--out", required=True, help="RST file of tables")
    parser.add_argument("--banks-out", required=True, help="TSV of every bank")
    args = parser.parse_args()

    # Read the sign-off's report and instance power
    try:
        with open(f"{args.signoff}/report.json") as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the figures of {args.signoff}/report.json: {error}")
    power = read_power(f"{args.signoff}/power/instances.tsv")
    groups = read_groups(f"{args.signoff}/power/clocks.log")
    print(f"power_units: {len(power)} instances, {len(groups)} grouped")

    # Check the rerun against the sign-off
    annotated = read_power(f"{args.measure}/annotated.tsv")
    clock_only = read_power(f"{args.measure}/clock_only.tsv")
    signoff_total = sum(entry["total"] for entry in power.values())
    rerun_total = sum(entry["total"] for entry in annotated.values())
    print(f"power_units: instance sum {signoff_total:.4f} mW in the sign-off, {rerun_total:.4f} mW in the rerun")
    if abs(signoff_total - rerun_total) > 1e-3 * signoff_total:
        fail("the rerun does not reproduce the sign-off's instance power")

    # Class every instance
    kind = {}
    for name, entry in power.items():
        cell = entry["cell"]
        if cell.startswith(MACRO_CELLS):
            kind[name] = "macro"
        elif groups.get(name) == "clock":
            kind[name] = "clock"
        elif groups.get(name) == "sequential":
            kind[name] = "register"
        elif PHYSICAL_CELL.match(cell):
            kind[name] = "physical"
        else:
            kind[name] = "logic"
    for name in clock_only:
        if kind.get(name) != "register":
            fail(f"{name} has clock-only power but is no register of the sign-off's groups")
    registers = [name for name in power if kind[name] == "register"]
    missing = [name for name in registers if name not in clock_only]
    if missing:
        fail(f"{len(missing)} registers have no clock-only power, first {missing[0]}")

    # Read the connectivity
    drivers = {}
    sinks = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for row in read_table(f"{args.measure}/connectivity.tsv", ["instance", "cell", "pin", "direction", "net"]):
        name = plain(row["instance"])
        net = row["net"]
        if name == "PORT":
            if row["direction"] == "INPUT":
                drivers[net] = ("PORT", row["pin"])
            else:
                sinks[net].append(("PORT", row["pin"]))
            continue
        if name not in kind:
            fail(f"{name} of the connectivity is not in the instance report")
        if row["direction"] == "OUTPUT":
            drivers[net] = (name, row["pin"])
            outputs[name].append(net)
        else:
            sinks[net].append((name, row["pin"]))
            inputs[name].append((row["pin"], net))

    # Follow every clock pin back to the root or a clock gate
    def clock_source(name):
        for pin, net in inputs[name]:
            if pin == "CLK":
                while True:
                    driver, _ = drivers.get(net, ("PORT", ""))
                    if driver == "PORT":
                        return "root"
                    if power[driver]["cell"].startswith("ICG"):
                        return driver
                    net = next((n for p, n in inputs[driver] if p == "A"), None)
                    if net is None:
                        fail(f"clock buffer {driver} has no input A")
        fail(f"register {name} has no clock pin")

    gate_of = {name: clock_source(name) for name in registers}

    # Endpoints of the logic, each register or macro once
    # A logic cell is charged to the registers, clock gates and macros that its output reaches
    # first, in shares by their count. Cells that reach only scan inputs or ports are charged to
    # the registers that feed them.
    order = []
    state = {}
    for name in power:
        if kind[name] != "logic" or name in state:
            continue
        stack = [(name, False)]
        while stack:
            current, done = stack.pop()
            if done:
                state[current] = 2
                order.append(current)
                continue
            if state.get(current):
                continue
            state[current] = 1
            stack.append((current, True))
            for net in outputs[current]:
                for sink, _ in sinks[net]:
                    if sink != "PORT" and kind[sink] == "logic" and not state.get(sink):
                        stack.append((sink, False))
    reached = {}
    for name in order:
        endpoints = set()
        for net in outputs[name]:
            for sink, pin in sinks[net]:
                if sink == "PORT" or pin in SCAN_PINS:
                    continue
                if kind[sink] == "logic":
                    endpoints |= reached[sink]
                elif kind[sink] in ("register", "macro", "clock"):
                    endpoints.add(sink)
        reached[name] = frozenset(endpoints)

    # Walk back from scan-only cells to the registers that feed them
    def feeding(name):
        seen = set()
        found = set()
        stack = [name]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for _, net in inputs[current]:
                driver, _ = drivers.get(net, ("PORT", ""))
                if driver == "PORT":
                    continue
                if kind[driver] == "logic":
                    stack.append(driver)
                elif kind[driver] in ("register", "macro"):
                    found.add(driver)
        return found

    def owner_path(name):
        if kind[name] == "register":
            return module_path(name)
        if kind[name] == "clock":
            return INDEX.sub("[*]", re.sub(r"\.u_gate\.u_icg$", "", name))
        return re.sub(r"^u_lane\d$", "u_lane[*]", INDEX.sub("[*]", re.sub(r"\.u_macro$", "", name)))

    charge = collections.defaultdict(float)
    bank_logic = collections.defaultdict(float)
    unreached = 0.0
    for name in order:
        endpoints = reached[name]
        total = power[name]["total"]
        if not endpoints:
            endpoints = feeding(name)
        if not endpoints:
            unreached += total
            charge["unreached"] += total
            continue
        share = total / len(endpoints)
        for endpoint in endpoints:
            charge[owner_path(endpoint)] += share
            if kind[endpoint] == "register":
                bank_logic[bank_of(endpoint)] += share
            elif kind[endpoint] == "clock":
                bank_logic[f"enable of {owner_path(endpoint)}"] += share
    print(f"power_units: {len(order)} logic cells charged, {unreached:.4f} mW reach nothing")

    # Sum by class
    by_kind = collections.defaultdict(float)
    for name, entry in power.items():
        by_kind[kind[name]] += entry["total"]
    standard = sum(by_kind[name] for name in ("clock", "register", "logic", "physical"))
    for name, key in (("clock", "clock_power_mw"), ("register", "sequential_power_mw"), ("logic", "combinational_power_mw")):
        if abs(by_kind[name] - figures[key]) > 1e-3:
            fail(f"{name} power {by_kind[name]:.4f} mW differs from the report's {key} {figures[key]:.4f}")
    standard_figure = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    print(f"power_units: standard cells {standard:.4f} mW from instances, {standard_figure:.4f} mW from the report")

    lines = []

    # Split of the sign-off's power
    sram_view = sum(entry["total"] for name, entry in power.items() if entry["cell"].startswith("fakeram"))
    sram_fixed = 1.8 * SRAM_COUNT
    lanes = figures["macro_power_mw"] - sram_view - sram_fixed
    standard_parts = {
        part: sum(entry[part] for name, entry in power.items() if kind[name] != "macro")
        for part in ("internal", "switching", "leakage")
    }
    lines.append(heading("Split"))
    lines.append(table(["Part", "mW", "Share of the total"], [
        ["Clock tree (buffers and clock gates)", mw(figures["clock_power_mw"]), f"{figures['clock_power_mw'] / figures['power_mw']:.1%}"],
        ["Registers", mw(figures["sequential_power_mw"]), f"{figures['sequential_power_mw'] / figures['power_mw']:.1%}"],
        ["Logic", mw(figures["combinational_power_mw"]), f"{figures['combinational_power_mw'] / figures['power_mw']:.1%}"],
        ["**Standard cells**", f"**{mw(standard_figure)}**", f"{standard_figure / figures['power_mw']:.1%}"],
        ["SRAM views, six (estimate)", mw(sram_view), f"{sram_view / figures['power_mw']:.1%}"],
        ["SRAM fixed figure, 1.8 mW each (estimate)", mw(sram_fixed), f"{sram_fixed / figures['power_mw']:.1%}"],
        ["Lane partitions, four, from their own run", mw(lanes), f"{lanes / figures['power_mw']:.1%}"],
        ["Pads", mw(figures["pad_power_mw"]), ""],
        ["**Total** (``power_mw``, estimate)", f"**{mw(figures['power_mw'])}**", "100%"],
    ]))
    lines.append("\n")
    lines.append(table(["Kind", "Standard cells, mW", "Whole block, mW (estimate)"], [
        ["Internal", mw(standard_parts["internal"]), mw(figures["internal_power_mw"])],
        ["Switching", mw(standard_parts["switching"]), mw(figures["switching_power_mw"])],
        ["Leakage", mw(standard_parts["leakage"]), mw(figures["leakage_power_mw"])],
    ]))
    lines.append("\n")

    # Clock-pin power of every register
    clock_pin = {name: clock_only[name]["internal"] + clock_only[name]["switching"] for name in registers}

    # Power by unit
    unit_rows = collections.defaultdict(lambda: collections.defaultdict(float))
    for name in registers:
        unit = unit_of(module_path(name), 2)
        unit_rows[unit]["flops"] += 1
        unit_rows[unit]["registers"] += power[name]["total"]
        unit_rows[unit]["clock_pin"] += clock_pin[name]
    for path, value in charge.items():
        unit_rows[unit_of(path, 2) if path != "unreached" else "unreached"]["logic"] += value
    clock_cells = [name for name in power if kind[name] == "clock"]
    gates = [name for name in clock_cells if power[name]["cell"].startswith("ICG")]
    for name in gates:
        unit_rows[unit_of(owner_path(name), 2)]["gates"] += power[name]["total"]
    level_one = collections.defaultdict(lambda: collections.defaultdict(float))
    for unit, row in unit_rows.items():
        for key, value in row.items():
            level_one[unit.split(".")[0]][key] += value
    rows = []
    labels = {"u_lane[*]": "u_lane[*] (logic into the partitions)", "unreached": "logic that reaches no register"}
    for top_unit in sorted(level_one, key=lambda name: -sum(level_one[name][k] for k in ("registers", "logic", "gates"))):
        row = level_one[top_unit]
        if not any(row.values()) or (top_unit == "unreached" and row["logic"] < 0.005):
            continue
        total = row["registers"] + row["logic"] + row["gates"]
        rows.append([f"**{labels.get(top_unit, top_unit)}**", f"**{int(row['flops'])}**", f"**{mw(row['registers'])}**",
                     f"**{mw(row['clock_pin'])}**", f"**{mw(row['logic'])}**", f"**{mw(row['gates'])}**", f"**{mw(total)}**"])
        children = [unit for unit in unit_rows if unit.split(".")[0] == top_unit and unit != top_unit]
        if not children:
            continue
        for unit in sorted([top_unit] + children, key=lambda name: -sum(unit_rows[name][k] for k in ("registers", "logic", "gates"))):
            child = unit_rows[unit]
            total = child["registers"] + child["logic"] + child["gates"]
            label = unit if unit != top_unit else f"{unit} (own registers)"
            rows.append([label, int(child["flops"]), mw(child["registers"]), mw(child["clock_pin"]),
                         mw(child["logic"]), mw(child["gates"]), mw(total)])
    buffers = [name for name in clock_cells if name not in gates]
    buffer_power = sum(power[name]["total"] for name in buffers)
    rows.append(["Clock tree buffers", "", "", "", "", "", mw(buffer_power)])
    all_units = sum(row["registers"] + row["logic"] + row["gates"] for row in level_one.values()) + buffer_power
    rows.append(["**Standard cells**", f"**{len(registers)}**", f"**{mw(by_kind['register'])}**",
                 f"**{mw(sum(clock_pin.values()))}**", f"**{mw(by_kind['logic'])}**",
                 f"**{mw(sum(power[name]['total'] for name in gates))}**", f"**{mw(all_units)}**"])
    lines.append(heading("By unit"))
    lines.append(table(["Unit", "Flops", "Registers, mW", "of which clock pins, mW", "Logic, mW", "Clock gates, mW",
                        "Total, mW"], rows))
    lines.append("\n")

    # Clock tree
    sinks_of_buffer = collections.Counter()
    for name in registers + gates:
        for pin, net in inputs[name]:
            if pin == "CLK":
                driver, _ = drivers.get(net, ("PORT", ""))
                if driver != "PORT":
                    sinks_of_buffer[driver] += 1
    leaf = [name for name in buffers if sinks_of_buffer[name]]
    leaf_power = sum(power[name]["total"] for name in leaf)
    gated_registers = [name for name in registers if gate_of[name] != "root"]
    register_clock_pins = sum(clock_pin.values())
    tree_total = buffer_power + sum(power[name]["total"] for name in gates) + register_clock_pins
    lines.append(heading("Clock tree"))
    lines.append(table(["Part", "Cells", "mW"], [
        ["Buffers driving registers or gates (leaf)", len(leaf), mw(leaf_power)],
        ["Other tree buffers", len(buffers) - len(leaf), mw(buffer_power - leaf_power)],
        ["Clock gates (ICG)", len(gates), mw(sum(power[name]["total"] for name in gates))],
        ["**Clock tree cells** (``clock_power_mw``)", len(clock_cells), f"**{mw(figures['clock_power_mw'])}**"],
        ["Register clock pins, ungated", len(registers) - len(gated_registers),
         mw(sum(clock_pin[name] for name in registers if gate_of[name] == 'root'))],
        ["Register clock pins, behind a gate", len(gated_registers), mw(sum(clock_pin[name] for name in gated_registers))],
        ["**Clock tree with register clock pins**", "", f"**{mw(tree_total)}**"],
    ]))
    lines.append("\n")

    # Leaf buffer power per register, by its share of the buffer's sinks
    leaf_share = {}
    for name in registers:
        for pin, net in inputs[name]:
            if pin == "CLK":
                driver, _ = drivers.get(net, ("PORT", ""))
                leaf_share[name] = power[driver]["total"] / sinks_of_buffer[driver] if driver in sinks_of_buffer else 0.0

    # Banks
    bank_loads = {}
    for row in read_table(f"{args.measure}/banks.tsv", ["bank", "flops", "loads", "edges", "share"]):
        bank_loads[row["bank"]] = (int(row["loads"]), int(row["edges"]), int(row["flops"]))
    banks = collections.defaultdict(list)
    for name in registers:
        banks[bank_of(name)].append(name)
    for bank in banks:
        if bank not in bank_loads:
            fail(f"bank {bank} has no load count")
        if bank_loads[bank][2] != len(banks[bank]):
            fail(f"bank {bank} has {len(banks[bank])} flops in the netlist and {bank_loads[bank][2]} in the count")

    def mechanism(names):
        kinds = collections.Counter()
        for name in names:
            if gate_of[name] != "root":
                kinds["clock gate"] += 1
            elif re.search(r"\$_S?DFFE_", name):
                kinds["hold multiplexer"] += 1
            else:
                kinds["none"] += 1
        return ", ".join(kind_name if count == len(names) else f"{kind_name} ({count})"
                         for kind_name, count in kinds.most_common())

    gate_power = sum(power[name]["total"] for name in gates) / len(gates)
    bank_rows = []
    for bank, names in banks.items():
        loads, edges, _ = bank_loads[bank]
        share = loads / edges
        register_power = sum(power[name]["total"] for name in names)
        pins = sum(clock_pin[name] for name in names)
        leaves = sum(leaf_share[name] for name in names)
        data = register_power - pins - sum(clock_only[name]["leakage"] for name in names)
        how = mechanism(names)
        gating = 0.0
        tree = 0.0
        if "clock gate" not in how and bank not in UNGATED:
            gating = (1.0 - share) * pins - -(-len(names) // GATE_SINKS) * gate_power
            tree = (1.0 - share) * leaves
        bank_rows.append({
            "bank": bank, "flops": len(names), "loads": loads, "edges": edges, "share": share, "mechanism": how,
            "registers": register_power, "clock_pins": pins, "data": data, "leaf": leaves,
            "logic": bank_logic.get(bank, 0.0), "gating": gating, "tree": tree,
        })
    bank_rows.sort(key=lambda row: -row["registers"])
    with open(args.banks_out, "w") as handle:
        handle.write("# Written by scripts/power_units.py from the sign-off's power report and the bank loads of "
                     "scripts/power_banks.py\n")
        handle.write("bank\tflops\tloads\tedges\tshare\tmechanism\tregisters_mw\tclock_pins_mw\tdata_mw\t"
                     "leaf_buffers_mw\tlogic_mw\tgating_saving_mw\ttree_saving_mw\tungated\n")
        for row in bank_rows:
            handle.write(f"{row['bank']}\t{row['flops']}\t{row['loads']}\t{row['edges']}\t{row['share']:.4f}\t"
                         f"{row['mechanism']}\t{row['registers']:.4f}\t{row['clock_pins']:.4f}\t{row['data']:.4f}\t"
                         f"{row['leaf']:.4f}\t{row['logic']:.4f}\t{row['gating']:.4f}\t{row['tree']:.4f}\t"
                         f"{UNGATED.get(row['bank'], '')}\n")
    print(f"power_units: {len(bank_rows)} banks written to {args.banks_out}")
    lines.append(heading("Banks"))
    lines.append(table(["Bank", "Flops", "Loads a new value", "Hold", "Registers, mW", "of which clock pins, mW",
                        "Input logic, mW"],
                       [[f"``{row['bank']}``", row["flops"], f"{row['share']:.1%}", row["mechanism"], mw(row["registers"]),
                         mw(row["clock_pins"]), mw(row["logic"])] for row in bank_rows if row["registers"] >= 0.1]))
    small = [row for row in bank_rows if row["registers"] < 0.1]
    lines.append(f"\n{len(small)} smaller banks with {sum(row['flops'] for row in small)} flops take "
                 f"{mw(sum(row['registers'] for row in small))} mW in their registers.\n\n")

    # Gating estimate
    gateable = [row for row in bank_rows if row["gating"] > 0 and row["share"] < 0.5]
    gateable.sort(key=lambda row: -(row["gating"] + row["tree"]))
    shown = [row for row in gateable if row["gating"] + row["tree"] >= 0.02]
    lines.append(heading("Gateable banks"))
    lines.append(table(["Bank", "Flops", "Loads a new value", "Hold", "Registers, mW", "Clock pins, mW",
                        "Gating saves, mW", "Leaf buffers save, mW"],
                       [[f"``{row['bank']}``", row["flops"], f"{row['share']:.1%}", row["mechanism"], mw(row["registers"]),
                         mw(row["clock_pins"]), mw(row["gating"]), mw(row["tree"])] for row in shown]))
    rest = gateable[len(shown):]
    lines.append(f"\n{len(rest)} further banks below 0.02 mW each save {mw(sum(row['gating'] for row in rest))} mW "
                 f"and {mw(sum(row['tree'] for row in rest))} mW. All {len(gateable)} banks that load in under half "
                 f"the cycles: {mw(sum(row['gating'] for row in gateable))} mW by gating and "
                 f"{mw(sum(row['tree'] for row in gateable))} mW in leaf buffers. A gate costs "
                 f"{gate_power * 1e3:.2f} uW, the mean of the {len(gates)} gates of the run, one per {GATE_SINKS} "
                 f"flops.\n\n")

    # Multiplier operands
    edges_rows = read_table(f"{args.measure}/edges.tsv", ["edge", "time", "banks"])
    enables = {}
    for name in ("offset_add", "power_add", "correlate_add"):
        column = f"u_estimator.u_correlator.{name}"
        if column not in edges_rows[0]:
            fail(f"edges.tsv has no column {column}")
        enables[name] = [row[column] == "1" for row in edges_rows]
    changed = [set(row["banks"].split(",")) if row["banks"] else set() for row in edges_rows]
    count = len(edges_rows)
    multiplier_rows = []
    isolation = 0.0
    isolation_pins = 0.0
    for pattern, uses in MULTIPLIER_STAGES:
        expression = re.compile("^" + re.escape(pattern).replace(r"\*", r"[^.]*") + "$")
        members = [bank for bank in banks if expression.match(bank)]
        if not members:
            fail(f"no bank matches {pattern}")
        used = [any(0 <= edge + offset < count and enables[enable][edge + offset] for enable, offset in uses)
                for edge in range(count)]
        loads = [bool(changed[edge] & set(members)) for edge in range(count)]
        names = [name for bank in members for name in banks[bank]]
        discarded = sum(1 for edge in range(count) if loads[edge] and not used[edge])
        logic = sum(bank_logic.get(bank, 0.0) for bank in members)
        data = sum(row["data"] for row in bank_rows if row["bank"] in members)
        held = discarded / sum(loads) if sum(loads) else 0.0
        isolation += held * (data + logic)
        isolation_pins += held * sum(row["clock_pins"] for row in bank_rows if row["bank"] in members)
        multiplier_rows.append([f"``{pattern}``", len(names), f"{sum(loads) / count:.1%}", f"{sum(used) / count:.1%}",
                                f"{discarded / count:.1%}", mw(sum(power[name]['total'] for name in names)), mw(data),
                                mw(logic), mw(held * (data + logic))])
    lines.append(heading("Multiplier operands"))
    lines.append(table(["Stage", "Flops", "Loads a new value", "Value used", "Loads and discarded", "Registers, mW",
                        "of which data, mW", "Input logic, mW", "Held in discarded loads, mW"], multiplier_rows))
    lines.append(f"\nHolding every stage in the loads whose value is discarded: {mw(isolation)} mW of data and logic, "
                 f"and {mw(isolation_pins)} mW of clock pins where the hold is a clock gate.\n\n")
    usage = {name: sum(values) / count for name, values in enables.items()}
    lines.append("Enables: " + ", ".join(f"``{name}`` {value:.1%}" for name, value in usage.items()) + " of the edges.\n")

    with open(args.out, "w") as handle:
        handle.write("".join(lines))
    print(f"power_units: tables written to {args.out}")


if __name__ == "__main__":
    main()
