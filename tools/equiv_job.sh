#!/bin/bash
# Equivalence job file
set -euo pipefail
folder=$1 top=$2 clocks=$3 libs=$4 wall=$5 threads=$6 coarse=${7:-true}

quote() { local out=""; for word in $1; do out+="${out:+, }'$word'"; done; echo "[$out]"; }

echo "input_paths:"
echo "  - ['in/ref.v', 'in/ref.v.boxes']"
echo "  - ['in/net.v', 'in/ref.v.boxes']"
echo "verilog_design1_top: '$top'"
echo "verilog_design2_top: '$top'"
echo "liberty_files: $(quote "$libs")"
echo "mode: replace"
echo "golden_x: free"

# The RTL's reference holds word cells; a netlist as golden holds library cells only.
echo "coarse_cells: $coarse"
echo "clock: $(quote "$clocks")"

# The clocks are asynchronous to each other, which the pulse rule cannot judge. The
# crossings are checked at sign-off instead.
echo "control_rule: off"

# Scan is compared in functional mode only.
echo "constants: {scan_en: 0}"

if [ -d "$folder/in/stages" ]; then
    echo "hints: ['in/stages']"
fi
echo "budget_wall_s: $wall"
echo "threads: $threads"
echo "report_json: report.json"
echo "log_file: eqcheck.log"
