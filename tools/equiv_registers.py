#!/usr/bin/env python3
"""Registers of a register-by-register proof between two generic gate netlists."""

import argparse
import json
import re
import sys

CELL = re.compile(r"^  \\\$_(?P<kind>S?DFF\w*?|DLATCH\w*?)_ +\\?(?P<name>\S+) *\((?P<pins>.*?)\);\n",
                  re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?:,|\s*$)", re.DOTALL)
HEADER = re.compile(r"^(module\s+\S+\s*\()(.*?)(\)\s*;)", re.MULTILINE | re.DOTALL)


def base_name(cell):
    return cell.split("$_")[0]


def read_list(path):
    patterns = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            parts = text.split(None, 1)
            if len(parts) < 2:
                sys.exit(f"equiv-rtl-release: {path}:{number} gives no reason for {parts[0]}")
            regex = re.compile("^" + ".*".join(re.escape(piece) for piece in parts[0].split("*")) + "$")
            patterns.append((parts[0], regex, parts[1]))
    return patterns


def registers(text):
    found = {}
    for cell in CELL.finditer(text):
        found[base_name(cell.group("name"))] = cell
    return found


def index_key(name):
    """Order a bank's bits by their indices, the first one most significant."""
    return [int(number) for number in re.findall(r"\[(\d+)\]", name)]


def cut(text, cells, names, port_names=None):
    """Turn each named register into a top input that drives its output."""
    port_names = port_names or {}
    ports = []
    pieces = []
    last = 0
    for name in sorted(names, key=lambda item: cells[item].start()):
        cell = cells[name]
        pins = dict(PIN.findall(cell.group("pins")))
        if "Q" not in pins:
            sys.exit(f"equiv-rtl-release: register {name} has no output pin")
        port = "\\cut." + port_names.get(name, name) + " "
        ports.append(port)
        pieces.append(text[last:cell.start()])
        pieces.append(f"  assign {pins['Q'].strip()} = {port};\n")
        last = cell.end()
    pieces.append(text[last:])
    body = "".join(pieces)

    header = HEADER.search(body)
    if not header:
        sys.exit("equiv-rtl-release: no module header")
    declarations = "".join(f"  input {port};\n" for port in ports)
    return (body[:header.start()] + header.group(1) + header.group(2) + "".join(", " + port for port in ports)
            + header.group(3) + "\n" + declarations + body[header.end():])


def command_cut(arguments):
    patterns = read_list(arguments.list)
    texts = {}
    found = {}
    for side in ("golden", "candidate"):
        with open(getattr(arguments, side)) as handle:
            texts[side] = handle.read()
        found[side] = registers(texts[side])
        if not found[side]:
            sys.exit(f"equiv-rtl-release: no register in the {side} netlist")

    # Match the listed patterns
    reasons = {}
    for pattern, regex, reason in patterns:
        hits = [name for side in found for name in found[side] if regex.match(name)]
        if not hits:
            sys.exit(f"equiv-rtl-release: FAIL the listed pattern {pattern} matches no register")
        for name in hits:
            reasons.setdefault(name, reason)

    # Cut the listed registers that both sides hold
    both = set(found["golden"]) & set(found["candidate"])
    cuts = sorted(name for name in reasons if name in both)

    # Pair a listed bank that is named differently on the two sides, bit by bit in index order
    # A pattern that matches registers of one side only on both sides (a bank stored as an array in
    # one release and as a vector in the other) must match as many on each; both sides' bits are
    # then cut into the same inputs, named after the golden bits.
    renamed = {"golden": {}, "candidate": {}}
    for pattern, regex, reason in patterns:
        only = {side: sorted((name for name in found[side] if regex.match(name) and name not in both),
                             key=index_key) for side in found}
        if only["golden"] and only["candidate"]:
            if len(only["golden"]) != len(only["candidate"]):
                sys.exit(f"equiv-rtl-release: FAIL the listed pattern {pattern} matches {len(only['golden'])} "
                         f"golden and {len(only['candidate'])} candidate registers of one side only")
            for golden, candidate in zip(only["golden"], only["candidate"]):
                renamed["golden"][golden] = golden
                renamed["candidate"][candidate] = golden

    for side in ("golden", "candidate"):
        with open(getattr(arguments, "out_" + side), "w") as handle:
            handle.write(cut(texts[side], found[side], cuts + sorted(renamed[side]), renamed[side]))

    table = {}
    for name in sorted(set(found["golden"]) | set(found["candidate"])):
        if name in reasons and (name in both or name in renamed["golden"] or name in renamed["candidate"]):
            status = "left to simulation"
        elif name in both:
            status = "paired"
        elif name in found["golden"]:
            status = "golden only"
        else:
            status = "candidate only"
        table[name] = {"status": status, "reason": reasons.get(name, "")}
    with open(arguments.table, "w") as handle:
        json.dump(table, handle, indent=1)
    counts = {}
    for entry in table.values():
        counts[entry["status"]] = counts.get(entry["status"], 0) + 1
    print("equiv-rtl-release: register bits " + ", ".join(f"{counts[key]} {key}" for key in sorted(counts)))


def command_result(arguments):
    with open(arguments.table) as handle:
        table = json.load(handle)
    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"equiv-rtl-release: FAIL no report of the proof ({error})")

    verdict = report.get("verdict", "")
    differing = set()
    for difference in report.get("comparison", {}).get("differences", []):
        for side in ("golden", "candidate"):
            point = difference.get(side) or ""
            differing.add(base_name(point.split(":")[0]))

    # Give every register its outcome
    rows = []
    for name, entry in table.items():
        status = entry["status"]
        if status == "paired":
            if verdict == "EQUIVALENT":
                status = "equal"
            elif name in differing:
                status = "differs"
            else:
                status = "unproved"
        rows.append((name, status, entry["reason"]))
    with open(arguments.out, "w") as handle:
        handle.write(f"# Registers of the proof, verdict {verdict}\n")
        for name, status, reason in rows:
            handle.write(f"{name}\t{status}\t{reason}\n")

    counts = {}
    for _, status, _ in rows:
        counts[status] = counts.get(status, 0) + 1
    print("equiv-rtl-release: " + ", ".join(f"{counts[key]} {key}" for key in sorted(counts)))
    # Fail on any difference that the list does not give
    failed = verdict != "EQUIVALENT"
    for name, status, reason in rows:
        if status == "differs" or (status in ("golden only", "candidate only") and not reason):
            print(f"equiv-rtl-release: FAIL {status} {name}")
            failed = True
        elif status in ("golden only", "candidate only"):
            print(f"equiv-rtl-release: {status} {name}, listed: {reason}")
    if report.get("comparison", {}).get("differences_truncated") and verdict != "EQUIVALENT":
        print("equiv-rtl-release: NOTE the tool left further differences out of its report")
    if verdict != "EQUIVALENT":
        sys.exit(f"equiv-rtl-release: FAIL verdict {verdict or 'missing'}")
    if failed:
        sys.exit("equiv-rtl-release: FAIL registers of one side that the list does not give")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    cut_parser = commands.add_parser("cut")
    cut_parser.add_argument("--list", required=True)
    cut_parser.add_argument("--golden", required=True)
    cut_parser.add_argument("--candidate", required=True)
    cut_parser.add_argument("--out-golden", required=True)
    cut_parser.add_argument("--out-candidate", required=True)
    cut_parser.add_argument("--table", required=True)
    result_parser = commands.add_parser("result")
    result_parser.add_argument("--table", required=True)
    result_parser.add_argument("--report", required=True)
    result_parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "cut":
        command_cut(arguments)
    else:
        command_result(arguments)


if __name__ == "__main__":
    main()
