#!/usr/bin/env python3
"""Run the testbench's clip run on release 1.4.1's RTL, on release 1.4's RTL and on mutants of the fix.

The patched RTL must pass the clip run. Release 1.4's RTL must fail it, and must fail each case of
the run alone (selected with +clip_cases). Each mutant changes one detail of the output clipped
flag in a copy of the patched RTL and must fail the clip run. A mutant whose text is not found in
the RTL, a build that fails, a run that ends without a verdict or a time-out fails the check.

The bench's file list is taken from the copy's own list (build/bench/bench.f of the copy), with the
files under rtl/ read from the folder under test.
"""

import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys
import time

VERILATOR_FLAGS = ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--x-assign", "unique", "--x-initial", "unique"]

CASES = "abcdefg"

OUTPUT_CLIP_BLOCK = """  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      output_clip <= 1'b0;
    end else begin
      output_clip <= |channel_clip;
    end
  end"""

# name: (file, old text, new text, what the mutant does)
MUTANTS = {
    "no_window": ("correction_pipeline.sv",
                  "clip_detect <= window_valid && (",
                  "clip_detect <= (",
                  "a clip counts in any valid output cycle, beside invalid cycles too"),
    "no_lag_cycle": ("correction_pipeline.sv",
                     "localparam int OLDEST = WINDOW_OLDEST < -1 ? WINDOW_OLDEST : -1;",
                     "localparam int OLDEST = WINDOW_OLDEST;",
                     "the window check leaves out the polynomial lag's cycle"),
    "newest_short": ("correction_pipeline.sv",
                     "localparam int NEWEST = (channel + TAP_COUNT) / 4;",
                     "localparam int NEWEST = (channel + TAP_COUNT) / 4 - 1;",
                     "the window check leaves out the newest cycle that the differentiator reads"),
    "high_off_by_one": ("correction_pipeline.sv",
                        "window_valid && (rounded > 21'sd32767 ||",
                        "window_valid && (rounded > 21'sd32766 ||",
                        "a final sum of 32767 counts as a clip"),
    "low_off_by_one": ("correction_pipeline.sv",
                       "|| rounded < -21'sd32768);",
                       "|| rounded < -21'sd32767);",
                       "a final sum of -32768 counts as a clip"),
    "high_only": ("correction_pipeline.sv",
                  "(rounded > 21'sd32767 || rounded < -21'sd32768)",
                  "(rounded > 21'sd32767)",
                  "only clips at the upper limit count"),
    "channel_3_dropped": ("correction_pipeline.sv",
                          "assign channel_clip[channel] = clip_detect;",
                          "assign channel_clip[channel] = clip_detect && channel != 3;",
                          "channel 3 never sets the bit"),
    "early": ("correction_pipeline.sv",
              OUTPUT_CLIP_BLOCK,
              "  assign output_clip = |channel_clip;",
              "the bit sets one edge early, without the combining register"),
    "late": ("correction_pipeline.sv",
             OUTPUT_CLIP_BLOCK,
             """  logic output_clip_early;
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      output_clip_early <= 1'b0;
      output_clip <= 1'b0;
    end else begin
      output_clip_early <= |channel_clip;
      output_clip <= output_clip_early;
    end
  end""",
             "the bit sets one edge late"),
    "detect_no_reset": ("correction_pipeline.sv",
                        "if (!core_rst_n) begin\n        clip_detect <= 1'b0;\n      end else begin",
                        "begin",
                        "the channel detect registers keep a clip through a core reset"),
    "combine_no_reset": ("correction_pipeline.sv",
                         "if (!core_rst_n) begin\n      output_clip <= 1'b0;\n    end else begin",
                         "begin",
                         "the combining register keeps a clip through a core reset"),
    "sticky_no_reset": ("packet_handler.sv",
                        "if (!core_rst_n) begin\n      output_clipped <= 1'b0;\n    end else begin",
                        "begin",
                        "the sticky bit keeps its value through a core reset"),
    "clear_wins": ("packet_handler.sv",
                   "output_clipped <= (output_clipped && !status_clear) || output_clip;",
                   "output_clipped <= (output_clipped || output_clip) && !status_clear;",
                   "a clear wins over a clip at the clearing edge"),
    "never_cleared": ("packet_handler.sv",
                      "output_clipped <= (output_clipped && !status_clear) || output_clip;",
                      "output_clipped <= output_clipped || output_clip;",
                      "a read status never clears the bit"),
    "lane_reset_clears": ("packet_handler.sv",
                          "output_clipped <= (output_clipped && !status_clear) || output_clip;",
                          "output_clipped <= (output_clipped && !status_clear && !(|lane_in_reset)) || output_clip;",
                          "a lane in reset clears the bit"),
    "bit_15": ("packet_handler.sv",
               "{block_count, 1'b0, output_clipped,",
               "{block_count, output_clipped, 1'b0,",
               "the flag is reported in bit 15"),
}


def log(message):
    print(message, flush=True)


def make_variant(name, rtl, work, edits):
    """Copy the RTL folder and apply the edits; fail when an edit's text is not there exactly once."""
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(rtl, os.path.join(folder, "rtl"))
    for file_name, old, new in edits:
        path = os.path.join(folder, "rtl", file_name)
        with open(path) as handle:
            text = handle.read()
        count = text.count(old)
        if count != 1:
            raise RuntimeError(f"{name}: the text to change occurs {count} times in {file_name}, not once")
        with open(path, "w") as handle:
            handle.write(text.replace(old, new))
    return folder


def build(folder, bench_list, tree, build_jobs, timeout):
    """Build the bench on the folder's RTL; returns the binary's path."""
    lines = []
    with open(bench_list) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if line.startswith("rtl/"):
                lines.append(os.path.join(folder, line))
            else:
                lines.append(os.path.join(tree, line))
    with open(os.path.join(folder, "bench.f"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    command = ["verilator"] + VERILATOR_FLAGS + ["-j", str(build_jobs), "--top-module", "kolding_cal_tb",
                                                 "-f", os.path.join(folder, "bench.f"),
                                                 "--Mdir", os.path.join(folder, "obj"), "-o", "kolding_cal_tb"]
    with open(os.path.join(folder, "build.log"), "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    binary = os.path.join(folder, "obj", "kolding_cal_tb")
    if result.returncode != 0 or not os.path.exists(binary):
        raise RuntimeError(f"the bench does not build in {folder}, log {folder}/build.log")
    return binary


def run(binary, folder, tree, label, extra, timeout):
    """Run the clip run; returns PASS or FAIL by the bench's verdict, raises on no verdict."""
    log_path = os.path.join(folder, f"{label}.log")
    command = [binary, "+test=clip", "+cases=" + os.path.join(tree, "tests/cases"),
               "+lane_period_ns=1.666", "+period_ns=0.833", "+verilator+seed+1"] + extra
    with open(log_path, "w") as handle:
        subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=tree)
    with open(log_path) as handle:
        text = handle.read()
    closing = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if "BENCH FAIL" in text:
        first = next((line for line in text.splitlines() if "BENCH FAIL" in line), "")
        return "FAIL", first.strip()[:160]
    if closing and closing[-1] == "BENCH PASS":
        return "PASS", ""
    raise RuntimeError(f"{label}: the run in {folder} ended without a verdict, log {log_path}")


def job(name, rtl, edits, args, case_runs):
    start = time.time()
    folder = make_variant(name, rtl, args.work, edits)
    binary = build(folder, args.bench_list, args.tree, args.build_jobs, args.timeout)
    results = [("clip", *run(binary, folder, args.tree, "clip", [], args.timeout))]
    for case in case_runs:
        results.append((f"case {case}", *run(binary, folder, args.tree, f"case_{case}",
                                             [f"+clip_cases={case}"], args.timeout)))
    return name, results, time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tree", required=True, help="release 1.4.1's copy, with its tests/cases and bench list")
    parser.add_argument("--rtl", required=True, help="the patched RTL folder")
    parser.add_argument("--base-rtl", required=True, help="release 1.4's RTL folder")
    parser.add_argument("--bench-list", required=True, help="the copy's bench file list")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--build-jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--only", default="", help="comma-separated mutant names, every mutant by default")
    args = parser.parse_args()
    # The runs start in the copy, so every path is made absolute first
    for name in ("tree", "rtl", "base_rtl", "bench_list", "work"):
        setattr(args, name, os.path.abspath(getattr(args, name)))

    for path in (args.tree, args.rtl, args.base_rtl, args.bench_list):
        if not os.path.exists(path):
            log(f"clip-mutants: FAIL {path} is missing")
            return 1
    if shutil.which("verilator") is None:
        log("clip-mutants: FAIL verilator is not installed")
        return 1
    os.makedirs(args.work, exist_ok=True)
    names = [name for name in args.only.split(",") if name] or list(MUTANTS)
    for name in names:
        if name not in MUTANTS:
            log(f"clip-mutants: FAIL no mutant named {name}")
            return 1

    jobs = [("patched", args.rtl, [], []), ("release_1_4", args.base_rtl, [], list(CASES))]
    for name in names:
        file_name, old, new, _ = MUTANTS[name]
        jobs.append((name, args.rtl, [(file_name, old, new)], []))

    failures = []
    survivors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(job, name, rtl, edits, args, cases): name for name, rtl, edits, cases in jobs}
        outcome = {}
        for future in concurrent.futures.as_completed(futures):
            name = futures[future]
            try:
                outcome[name] = future.result()
            except Exception as error:  # a build failure, a missing text, a time-out or no verdict
                failures.append(f"{name}: {error}")
                log(f"clip-mutants: ERROR {name}: {error}")
                continue
            _, results, took = outcome[name]
            for label, verdict, first in results:
                log(f"clip-mutants: {name} {label}: {verdict} in {took:.0f} s {first}")

    for name, _, _, _ in jobs:
        if name not in outcome:
            continue
        _, results, _ = outcome[name]
        for label, verdict, _ in results:
            if name == "patched":
                if verdict != "PASS":
                    failures.append(f"the patched RTL fails the clip run")
            elif verdict != "FAIL":
                survivors.append(f"{name} {label}")

    for name in names:
        log(f"clip-mutants: mutant {name}: {MUTANTS[name][3]}")
    for survivor in survivors:
        log(f"clip-mutants: SURVIVOR {survivor} passes the clip run")
    for failure in failures:
        log(f"clip-mutants: FAIL {failure}")
    if failures or survivors:
        log(f"clip-mutants: FAIL {len(failures)} errors, {len(survivors)} survivors")
        return 1
    log(f"clip-mutants: PASS the patched RTL passes; release 1.4's RTL fails the run and each of its "
        f"{len(CASES)} cases; {len(names)} mutants fail the run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
