#!/bin/bash
# Equivalence job file for RTL against RTL
set -euo pipefail
kind=$1 top=$2 clocks=$3 libs=$4 wall=$5 threads=$6

quote() { local out=""; for word in $1; do out+="${out:+, }'$word'"; done; echo "[$out]"; }

echo "input_paths:"
if [ "$kind" = refine ]; then
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.gates.v', 'in/ref.v.boxes']"
else
    echo "  - ['in/golden.gates.v', 'in/boxes.v']"
    echo "  - ['in/candidate.gates.v', 'in/boxes.v']"
fi
echo "verilog_design1_top: '$top'"
echo "verilog_design2_top: '$top'"
echo "liberty_files: $(quote "$libs")"

# The generic gates against the RTL they came from, as the flow's own proof runs
if [ "$kind" = refine ]; then
    echo "mode: replace"
    echo "coarse_cells: true"
fi

# Two RTLs register by register, each clock gate read as the load enable of its registers
if [ "$kind" = paired ]; then
    echo "registers: paired"
    echo "clock_gates: as_enables"
    echo "coarse_cells: false"
fi
echo "fine_cells: both"
echo "golden_x: free"
echo "clock: $(quote "$clocks")"

# The clocks are asynchronous to each other, which the pulse rule cannot judge. The
# crossings are checked at sign-off instead.
echo "control_rule: off"

# Compare in functional mode only
echo "constants: {scan_en: 0, test_mode: 0}"
echo "max_reported_differences: 100000"
echo "budget_wall_s: $wall"
echo "threads: $threads"
echo "report_json: report.json"
echo "log_file: eqcheck.log"
