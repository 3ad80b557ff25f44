#!/bin/bash
# ============================================================================
# equivalence_job.sh
# Writes the equivalence job of one level
# ============================================================================

# Arguments: job file, top, reference, netlist, stages folder, clocks, constants, libraries.
# Paths are relative to the folder in which eqcheck runs, and lie below it.
set -euo pipefail

job=$1
top=$2
reference=$3
netlist=$4
stages=$5
clocks=$6
constants=$7
shift 7

quote_list() {
  local items=() item
  for item in "$@"; do
    items+=("'$item'")
  done
  local IFS=,
  echo "[${items[*]}]"
}

cat > "$job" <<JOB
input_paths:
  - ['$reference', '$reference.boxes']
  - ['$netlist', '$reference.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quote_list "$@")
mode: replace
golden_x: free
coarse_cells: true
clock: $(quote_list $clocks)
constants: {$constants}
ignored_cells: ['TAPCELL_ASAP7_75t_L']
hints: ['$stages']
threads: ${THREADS:-6}
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB
