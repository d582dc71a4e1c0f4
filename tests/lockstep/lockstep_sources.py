#!/usr/bin/env python3
# Lockstep sources of two releases

import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
GENERATE_FOR = re.compile(
    r"for\s*\(\s*genvar\s+\w+\s*=\s*(\d+)\s*;\s*\w+\s*<\s*(\d+)\s*;[^)]*\)\s*begin\s*:\s*(\w+)")
MACRO_PATTERN = re.compile(r"^fakeram")


def fail(message):
    print(f"lockstep_sources: FAIL {message}")
    sys.exit(1)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_sources(folder):
    files = sorted(folder.glob("*.sv")) + sorted((folder / "models").glob("*.sv"))
    if not files:
        fail(f"no sources in {folder}")
    return {path: path.read_text() for path in files}


def module_names(sources):
    names = {}
    for path, text in sources.items():
        for name in MODULE.findall(strip_comments(text)):
            if name in names:
                fail(f"module {name} is declared in {names[name]} and {path}")
            names[name] = path
    return names


# Rename a module where it is declared or instantiated, never in a comment or a signal name
def rename(text, renames):
    if not renames:
        return text
    pattern = re.compile(r"\b(%s)\b" % "|".join(sorted(renames, key=len, reverse=True)))

    def replace(match):
        before = text[max(0, match.start() - 40):match.start()]
        after = text[match.end():match.end() + 80]
        line_start = text.rfind("\n", 0, match.start()) + 1
        if "//" in text[line_start:match.start()]:
            return match.group(0)
        if re.search(r"\bmodule\s+$", before) or re.match(r"\s*(#|\w+\s*[(\[])", after):
            return renames[match.group(0)]
        return match.group(0)

    return pattern.sub(replace, text)


def write_copy(sources, renames, folder):
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    for path, text in sources.items():
        name = path.name if path.parent.name != "models" else "model_" + path.name
        target = folder / name
        target.write_text(rename(text, renames))
        written.append(target)
    return written


# Read the port list of a module, without its name
def port_header(text, module):
    match = re.search(r"\bmodule\s+%s\b(.*?)\);" % module, strip_comments(text), re.S)
    if not match:
        fail(f"no header of module {module}")
    return " ".join(match.group(1).split())


# List the instances of each module, with the generate loops around them
def instances(sources, names):
    found = {}
    for text in sources.values():
        text = strip_comments(text)
        for module_match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            body = module_match.group(2)
            tokens = re.finditer(
                r"%s|\bbegin\b|\bend\b|\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(" % GENERATE_FOR.pattern,
                body)
            scopes = []
            entries = []
            for token in tokens:
                if token.group(3):
                    scopes.append((token.group(3), int(token.group(1)), int(token.group(2))))
                elif token.group(0) == "begin":
                    scopes.append(None)
                elif token.group(0) == "end":
                    if scopes:
                        scopes.pop()
                elif token.group(4) in names:
                    loops = [scope for scope in scopes if scope]
                    entries.append((token.group(4), token.group(5), loops))
            found[module_match.group(1)] = entries
    return found


def expand(found, module, prefix_path=""):
    paths = []
    for child, name, loops in found.get(module, []):
        bases = [prefix_path]
        for label, low, high in loops:
            bases = [f"{base}{label}[{index}]." for base in bases for index in range(low, high)]
        for base in bases:
            path = f"{base}{name}"
            if MACRO_PATTERN.match(child):
                paths.append((path, child))
            paths.extend(expand(found, child, path + "."))
    return paths


MACRO_BLOCK = """
  // {path}
  bit macro_read_{index};

  always @(posedge core_clk) begin
    if (comparing && !shifted) begin
      macro_edges++;
      compare_macro("{path}", macro_read_{index},
        u_reference.{path}.ce_in, u_candidate.{path}.ce_in,
        u_reference.{path}.we_in, u_candidate.{path}.we_in,
        64'(u_reference.{path}.addr_in), 64'(u_candidate.{path}.addr_in),
        64'(u_reference.{path}.wd_in), 64'(u_candidate.{path}.wd_in),
        64'(u_reference.{path}.rd_out), 64'(u_candidate.{path}.rd_out));
    end
    macro_read_{index} <= u_reference.{path}.ce_in && !u_reference.{path}.we_in
      && u_candidate.{path}.ce_in && !u_candidate.{path}.we_in;
  end
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, type=Path, help="release 1.2's rtl folder")
    parser.add_argument("--candidate", required=True, type=Path, help="the new release's rtl folder")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--top", default="kolding_cal")
    parser.add_argument("--reference-prefix", default="r12_")
    parser.add_argument("--candidate-top", default="lp_kolding_cal")
    arguments = parser.parse_args()

    # Read both releases
    reference = read_sources(arguments.reference)
    candidate = read_sources(arguments.candidate)
    reference_names = module_names(reference)
    candidate_names = module_names(candidate)
    for names, label in ((reference_names, "release 1.2"), (candidate_names, "the new release")):
        if arguments.top not in names:
            fail(f"{label} has no module {arguments.top}")
    print(f"lockstep_sources: release 1.2 from {arguments.reference}, {len(reference_names)} modules")
    print(f"lockstep_sources: new release from {arguments.candidate}, {len(candidate_names)} modules")

    # Prefix every module of release 1.2, and rename the new release's top
    reference_renames = {name: arguments.reference_prefix + name for name in reference_names}
    candidate_renames = {arguments.top: arguments.candidate_top}
    reference_files = write_copy(reference, reference_renames, arguments.out / "reference")
    candidate_files = write_copy(candidate, candidate_renames, arguments.out / "candidate")

    # Check that every module name is now unique
    # The simulator may take the first of two equal module names without an error,
    # and one release would then stand in for the other.
    declared = {}
    for path in reference_files + candidate_files:
        for name in MODULE.findall(strip_comments(path.read_text())):
            if name in declared:
                fail(f"module {name} is declared in {declared[name]} and {path}")
            declared[name] = path
    for path in reference_files:
        text = strip_comments(path.read_text())
        for name in reference_names:
            if re.search(r"(?<!%s)\b%s\s*(#|\w+\s*[(\[])" % (arguments.reference_prefix, name), text):
                fail(f"{path} still instantiates {name} without the prefix")

    # Check the ports of both tops
    reference_ports = port_header(reference[reference_names[arguments.top]], arguments.top)
    candidate_ports = port_header(candidate[candidate_names[arguments.top]], arguments.top)
    if reference_ports != candidate_ports:
        fail(f"the ports of {arguments.top} differ between the releases:\n  {reference_ports}\n  {candidate_ports}")

    # Pair the SRAM macros of both releases by path
    reference_macros = expand(instances(reference, reference_names), arguments.top)
    candidate_macros = expand(instances(candidate, candidate_names), arguments.top)
    if not reference_macros:
        fail("no SRAM macro found in release 1.2")
    if [path for path, _ in reference_macros] != [path for path, _ in candidate_macros]:
        fail(f"the SRAM macros differ between the releases:\n  {reference_macros}\n  {candidate_macros}")
    for path, model in reference_macros:
        print(f"lockstep_sources: macro {path} ({model})")

    # Write the macro checks and the file list
    blocks = [MACRO_BLOCK.format(path=path, index=index) for index, (path, _) in enumerate(reference_macros)]
    macro_file = arguments.out / "lockstep_macros.svh"
    macro_file.write_text(
        "// Generated by tests/lockstep/lockstep_sources.py, do not edit\n\n"
        f"  localparam int MACROS = {len(reference_macros)};\n" + "".join(blocks))
    file_list = arguments.out / "lockstep.f"
    file_list.write_text("".join(f"{path}\n" for path in reference_files + candidate_files))
    print(f"lockstep_sources: PASS {len(reference_files)} + {len(candidate_files)} files, "
          f"{len(reference_macros)} macros paired, in {arguments.out}")


if __name__ == "__main__":
    main()
