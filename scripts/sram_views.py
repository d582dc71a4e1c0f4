#!/usr/bin/env python3
# SRAM corner views

import argparse
import gzip
import pathlib
import re
import sys

SRAMS = ("fakeram_256x64", "fakeram7_256x32", "fakeram7_128x64")
FLOP = "DFFHQNx1_ASAP7_75t_R"
BUFFER = "BUFx4_ASAP7_75t_R"
TIME_UNITS = {"1ps": 1e-12, "1ns": 1e-9}
LOAD_UNITS = {"ff": 1e-15, "pf": 1e-12}


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.items = []

    def groups(self, kind, name=None):
        return [item for item in self.items if isinstance(item, Group) and item.kind == kind
                and (name is None or item.args[:1] == [name])]

    def group(self, kind, name=None):
        found = self.groups(kind, name)
        if len(found) != 1:
            raise LibertyError(f"expected one {kind}({name or ''}) in {self.kind}({', '.join(self.args)}), found {len(found)}")
        return found[0]

    def simple(self, name):
        for item in self.items:
            if isinstance(item, list) and item[0] == "simple" and item[1] == name:
                return item[2].strip('"')
        return None

    def complex(self, name):
        for item in self.items:
            if isinstance(item, list) and item[0] == "complex" and item[1] == name:
                return item
        return None


# Split the text into tokens
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\|"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"\\]+', re.S)


def tokenize(text, source):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise LibertyError(f"{source}: cannot read the text at offset {position}")
        token = match.group(0)
        position = match.end()
        if token[0].isspace() or token.startswith("/*") or token == "\\":
            continue
        tokens.append(token)
    return tokens


def parse_items(tokens, index, parent, source):
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            return index + 1
        if token in "{}():;,":
            raise LibertyError(f"{source}: unexpected '{token}' in {parent.kind}({', '.join(parent.args)})")
        name = token
        index += 1
        if index >= len(tokens):
            break
        if tokens[index] == ":":
            if index + 1 >= len(tokens) or tokens[index + 1] in "{}():;,":
                raise LibertyError(f"{source}: attribute {name} has no value")
            parent.items.append(["simple", name, tokens[index + 1]])
            index += 2
            if index < len(tokens) and tokens[index] == ";":
                index += 1
        elif tokens[index] == "(":
            args = []
            index += 1
            while index < len(tokens) and tokens[index] != ")":
                if tokens[index] != ",":
                    args.append(tokens[index])
                index += 1
            if index >= len(tokens):
                break
            index += 1
            if index < len(tokens) and tokens[index] == "{":
                group = Group(name, args)
                index = parse_items(tokens, index + 1, group, source)
                parent.items.append(group)
            else:
                parent.items.append(["complex", name, args])
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
        else:
            raise LibertyError(f"{source}: cannot read the statement {name} {tokens[index]}")
    raise LibertyError(f"{source}: ends inside {parent.kind}({', '.join(parent.args)})")


def read_library(path):
    opener = gzip.open if path.suffix == ".gz" else open
    try:
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        raise LibertyError(f"cannot read {path}: {error}")
    tokens = tokenize(text, path.name)
    if len(tokens) < 4 or tokens[0] != "library" or tokens[1] != "(":
        raise LibertyError(f"{path.name}: does not begin with a library group")
    top = Group("file", [])
    end = parse_items(tokens + ["}"], 0, top, path.name)
    if end != len(tokens) + 1:
        raise LibertyError(f"{path.name}: text after the library group")
    library = top.group("library")
    library.source = path.name
    return library


# Read a table and the meaning of its indices
def numbers(text):
    try:
        return [float(value) for value in text.strip('"').replace(",", " ").split()]
    except ValueError:
        raise LibertyError(f"cannot read numbers in {text}")


def table_of(library, group):
    template = library.groups("lu_table_template", group.args[0])
    variables = []
    indices = []
    for position in (1, 2):
        variable = template[0].simple(f"variable_{position}") if template else None
        index = group.complex(f"index_{position}") or (template[0].complex(f"index_{position}") if template else None)
        if variable is None and index is None:
            break
        if variable is None or index is None:
            raise LibertyError(f"{library.source}: {group.kind} has index_{position} without its variable")
        variables.append(variable)
        indices.append(numbers(index[2][0]))
    values_attribute = group.complex("values")
    if values_attribute is None or not indices:
        raise LibertyError(f"{library.source}: {group.kind} has no values or no index")
    rows = [numbers(row) for row in values_attribute[2]]
    if len(indices) == 1:
        rows = [value for row in rows for value in row]
        if len(rows) != len(indices[0]):
            raise LibertyError(f"{library.source}: {group.kind} has {len(rows)} values for {len(indices[0])} points")
    elif len(rows) != len(indices[0]) or any(len(row) != len(indices[1]) for row in rows):
        raise LibertyError(f"{library.source}: {group.kind} does not match its {len(indices[0])}x{len(indices[1])} index")
    return {"variables": variables, "indices": indices, "values": rows}


def interpolate(axis, value):
    value = min(max(value, axis[0]), axis[-1])
    for low in range(len(axis) - 1):
        if value <= axis[low + 1]:
            span = axis[low + 1] - axis[low]
            return low, (value - axis[low]) / span if span else 0.0
    return len(axis) - 2, 1.0


# Evaluate a kit table at named variables, clamped to its range
def lookup(table, point):
    coordinates = []
    for variable, axis in zip(table["variables"], table["indices"]):
        if variable not in point:
            raise LibertyError(f"no value for the kit's table variable {variable}")
        coordinates.append(interpolate(axis, point[variable]))
    if len(coordinates) == 1:
        low, weight = coordinates[0]
        values = table["values"]
        return values[low] * (1 - weight) + values[low + 1] * weight
    (row, row_weight), (column, column_weight) = coordinates
    values = table["values"]
    upper = values[row][column] * (1 - column_weight) + values[row][column + 1] * column_weight
    lower = values[row + 1][column] * (1 - column_weight) + values[row + 1][column + 1] * column_weight
    return upper * (1 - row_weight) + lower * row_weight


def timing_group(library, cell_name, pin_name, related, timing_type):
    cell = library.group("cell", cell_name)
    pin = cell.group("pin", pin_name)
    for timing in pin.groups("timing"):
        if timing.simple("related_pin") == related and timing.simple("timing_type") == timing_type:
            return timing
    raise LibertyError(f"{library.source}: {cell_name}/{pin_name} has no {timing_type} arc from {related}")


def kit_table(library, cell_name, pin_name, related, timing_type, kind):
    timing = timing_group(library, cell_name, pin_name, related, timing_type)
    return table_of(library, timing.group(kind))


def window(kit, edge):
    return mean(kit.tables[f"setup_{edge}"]["values"]) + mean(kit.tables[f"hold_{edge}"]["values"])


def mean(values):
    flat = [value for row in values for value in (row if isinstance(row, list) else [row])]
    return sum(flat) / len(flat)


def units_of(library):
    time_unit = library.simple("time_unit")
    load_unit = library.complex("capacitive_load_unit")
    if time_unit not in TIME_UNITS or load_unit is None or load_unit[2][1].lower() not in LOAD_UNITS:
        raise LibertyError(f"{library.source}: unknown time or load unit")
    return TIME_UNITS[time_unit], float(load_unit[2][0]) * LOAD_UNITS[load_unit[2][1].lower()]


def corner_conditions(library):
    conditions = library.groups("operating_conditions")
    if len(conditions) != 1:
        raise LibertyError(f"{library.source}: expected one operating_conditions group")
    values = {name: conditions[0].simple(name) for name in ("process", "temperature", "voltage")}
    if None in values.values():
        raise LibertyError(f"{library.source}: incomplete operating_conditions")
    return conditions[0].args[0], values


class KitCorner:
    def __init__(self, kit_dir, corner):
        self.corner = corner
        self.flop_library = read_library(single(kit_dir, f"asap7sc7p5t_SEQ_RVT_{corner}_nldm_*.lib*"))
        self.buffer_library = read_library(single(kit_dir, f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_*.lib*"))
        self.time_unit, self.load_unit = units_of(self.flop_library)
        if units_of(self.buffer_library) != (self.time_unit, self.load_unit):
            raise LibertyError(f"{self.buffer_library.source}: units differ from {self.flop_library.source}")
        self.conditions = corner_conditions(self.flop_library)
        self.tables = {}
        for edge in ("rise", "fall"):
            self.tables[f"clock_{edge}"] = kit_table(self.flop_library, FLOP, "QN", "CLK", "rising_edge", f"cell_{edge}")
            self.tables[f"setup_{edge}"] = kit_table(self.flop_library, FLOP, "D", "CLK", "setup_rising", f"{edge}_constraint")
            self.tables[f"hold_{edge}"] = kit_table(self.flop_library, FLOP, "D", "CLK", "hold_rising", f"{edge}_constraint")
            self.tables[f"transition_{edge}"] = kit_table(self.buffer_library, BUFFER, "Y", "A", "combinational", f"{edge}_transition")


def single(kit_dir, pattern):
    found = sorted(kit_dir.glob(pattern))
    if len(found) != 1:
        raise LibertyError(f"expected one kit file {pattern} in {kit_dir}, found {len(found)}")
    return found[0]


# Work out the factors of one corner for one SRAM table
class Scaler:
    def __init__(self, typical, corner, sram):
        self.typical = typical
        self.corner = corner
        sram_time, sram_load = units_of(sram)
        self.time_scale = sram_time / typical.time_unit
        self.load_scale = sram_load / typical.load_unit
        self.log = []
        self.constraint = {}
        # Scale constraints by the flop's setup-plus-hold window, because its setup and hold
        # times alone cross zero and give no usable ratio. A constraint never drops below its
        # typical value, since a shorter setup or hold time at FF would be optimistic.
        for edge in ("rise", "fall"):
            windows = [window(kit, edge) for kit in (typical, corner)]
            if min(windows) <= 0:
                raise LibertyError(f"the kit's {edge} setup-plus-hold window is not positive ({windows})")
            ratio = windows[1] / windows[0]
            self.constraint[edge] = max(1.0, ratio)
            self.log.append(f"setup and hold {edge} {ratio:.3f}, applied {self.constraint[edge]:.3f}")

    def ratio(self, name, point):
        typical = lookup(self.typical.tables[name], point)
        corner = lookup(self.corner.tables[name], point)
        if typical <= 0 or corner <= 0:
            raise LibertyError(f"the kit's {name} table is not positive at {point}")
        return corner / typical

    def clock_to_output(self, edge, table):
        factors = []
        for slew in table["indices"][0]:
            row = []
            for load in table["indices"][1]:
                point = {"input_net_transition": slew * self.time_scale,
                         "total_output_net_capacitance": load * self.load_scale}
                row.append(self.ratio(f"clock_{edge}", point))
            factors.append(row)
        self.log.append(f"clock-to-output {edge} " + " / ".join(" ".join(f"{value:.3f}" for value in row) for row in factors))
        return factors

    def transition(self, edge, table, slew):
        factors = []
        for load in table["indices"][0]:
            point = {"input_net_transition": slew * self.time_scale,
                     "total_output_net_capacitance": load * self.load_scale}
            factors.append(self.ratio(f"transition_{edge}", point))
        self.log.append(f"output transition {edge} " + " ".join(f"{value:.3f}" for value in factors))
        return factors


def format_number(value):
    return f"{value:.4f}"


def set_values(group, rows):
    attribute = group.complex("values")
    if rows and isinstance(rows[0], list):
        attribute[2] = ['"' + ", ".join(format_number(value) for value in row) + '"' for row in rows]
    else:
        attribute[2] = ['"' + ", ".join(format_number(value) for value in rows) + '"']


def set_simple(group, name, value):
    for item in group.items:
        if isinstance(item, list) and item[0] == "simple" and item[1] == name:
            item[2] = value
            return
    raise LibertyError(f"{group.kind} has no {name} to set")


def timing_groups(cell):
    for kind in ("pin", "bus"):
        for pin in cell.groups(kind):
            for timing in pin.groups("timing"):
                yield pin, timing


# Scale every timing table of one SRAM
def scale_sram(sram, typical, corner):
    scaler = Scaler(typical, corner, sram)
    cell = sram.group("cell")
    counts = {"rising_edge": 0, "setup_rising": 0, "hold_rising": 0}
    clock_factors = []
    for pin, timing in timing_groups(cell):
        timing_type = timing.simple("timing_type")
        if timing_type not in counts:
            raise LibertyError(f"{sram.source}: no rule to scale a {timing_type} arc on {pin.args[0]}")
        counts[timing_type] += 1
        if timing_type == "rising_edge":
            for edge in ("rise", "fall"):
                delay = timing.group(f"cell_{edge}")
                table = table_of(sram, delay)
                if table["variables"] != ["input_net_transition", "total_output_net_capacitance"]:
                    raise LibertyError(f"{sram.source}: unexpected variables {table['variables']} of cell_{edge}")
                factors = scaler.clock_to_output(edge, table)
                clock_factors.extend(value for row in factors for value in row)
                set_values(delay, [[value * factor for value, factor in zip(row, factor_row)]
                                   for row, factor_row in zip(table["values"], factors)])
                clock_slews = table["indices"][0]
                slope = timing.group(f"{edge}_transition")
                table = table_of(sram, slope)
                if table["variables"] != ["total_output_net_capacitance"]:
                    raise LibertyError(f"{sram.source}: unexpected variables {table['variables']} of {edge}_transition")
                # Take the buffer at the sharpest clock slew, because the SRAM's output driver sees an internal edge
                factors = scaler.transition(edge, table, min(clock_slews))
                set_values(slope, [value * factor for value, factor in zip(table["values"], factors)])
        else:
            for edge in ("rise", "fall"):
                constraint = timing.group(f"{edge}_constraint")
                table = table_of(sram, constraint)
                set_values(constraint, [[value * scaler.constraint[edge] for value in row] for row in table["values"]])
    if min(counts.values()) == 0:
        raise LibertyError(f"{sram.source}: missing arcs, found {counts}")

    # Stretch the minimum clock period with the slowest clock-to-output factor
    clock_pin = cell.group("pin", "clk")
    period = clock_pin.simple("min_period")
    if period is None:
        raise LibertyError(f"{sram.source}: clk has no min_period")
    period_factor = max(1.0, max(clock_factors))
    set_simple(clock_pin, "min_period", format_number(float(period) * period_factor))
    scaler.log.append(f"min_period {period_factor:.3f}")
    return scaler.log


def set_corner(sram, name, corner):
    conditions_name, values = corner.conditions
    sram.args = [f"{name}_{corner.corner.lower()}"]
    set_simple(sram, "nom_process", values["process"])
    set_simple(sram, "nom_temperature", values["temperature"])
    set_simple(sram, "nom_voltage", values["voltage"])
    set_simple(sram, "default_operating_conditions", conditions_name)
    conditions = sram.group("operating_conditions")
    conditions.args = [conditions_name]
    for attribute in ("process", "temperature", "voltage"):
        set_simple(conditions, attribute, values[attribute])


# Write a group tree back as Liberty
def write_group(group, depth, out):
    indent = "  " * depth
    out.append(f"{indent}{group.kind} ({', '.join(group.args)}) {{")
    for item in group.items:
        if isinstance(item, Group):
            write_group(item, depth + 1, out)
        elif item[0] == "simple":
            out.append(f"{indent}  {item[1]} : {item[2]};")
        elif item[1] == "values" and len(item[2]) > 1:
            rows = f", \\\n{indent}    ".join(item[2])
            out.append(f"{indent}  values ( \\\n{indent}    {rows} \\\n{indent}  );")
        else:
            out.append(f"{indent}  {item[1]} ({', '.join(item[2])});")
    out.append(f"{indent}}}")


def main():
    parser = argparse.ArgumentParser(description="Scale the kit's typical SRAM views to the slow and fast corners.")
    parser.add_argument("--kit", required=True, type=pathlib.Path, help="the kit's NLDM folder")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="folder for the views")
    parser.add_argument("--sram", action="append", help="SRAM master (default: the three of the design)")
    arguments = parser.parse_args()
    srams = arguments.sram or list(SRAMS)

    try:
        # Read the kit's reference cells at each corner
        print(f"sram_views: reading {FLOP} and {BUFFER} at TT, SS and FF from {arguments.kit}")
        kit = {corner: KitCorner(arguments.kit, corner) for corner in ("TT", "SS", "FF")}
        for corner in kit.values():
            print(f"sram_views: {corner.corner} is {corner.conditions[0]} "
                  f"({corner.conditions[1]['voltage']} V, {corner.conditions[1]['temperature']} C)")

        # Write each SRAM at each corner
        arguments.out.mkdir(parents=True, exist_ok=True)
        for name in srams:
            source = arguments.kit / f"{name}.lib"
            for corner_name in ("TT", "SS", "FF"):
                sram = read_library(source)
                if sram.args != [name]:
                    raise LibertyError(f"{source.name}: library is named {sram.args}, not {name}")
                log = [] if corner_name == "TT" else scale_sram(sram, kit["TT"], kit[corner_name])
                set_corner(sram, name, kit[corner_name])
                for line in log:
                    print(f"sram_views: {name} {corner_name} {line}")
                if corner_name == "TT":
                    header = [f"{name} at TT, generated by scripts/sram_views.py as a copy of the kit's {source.name}",
                              "under a library name of its own."]
                else:
                    header = [f"{name} at {corner_name} ({kit[corner_name].conditions[0]}), generated by scripts/sram_views.py",
                              f"from the kit's typical view {source.name}. An estimate: each table is the typical one",
                              f"scaled by the ratio of the kit's RVT cells between TT and {corner_name}. Clock-to-output by",
                              f"{FLOP} CLK to QN, output transition by {BUFFER}, both at the table's own slew",
                              f"and load, and setup and hold by {FLOP}'s mean setup-plus-hold window, never below 1.",
                              "Factors:"] + log
                out = ["/*"] + [f" * {line}" for line in header] + [" */"]
                write_group(sram, 0, out)
                path = arguments.out / f"{name}_{corner_name.lower()}.lib"
                path.write_text("\n".join(out) + "\n")
                read_library(path)
                print(f"sram_views: wrote {path}")
    except LibertyError as error:
        print(f"sram_views: FAIL {error}", file=sys.stderr)
        return 1
    print(f"sram_views: PASS {len(srams)} SRAMs at TT, SS and FF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
