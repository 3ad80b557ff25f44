#!/usr/bin/env bash
# ============================================================================
# xcheck_sim.sh
# Four-state simulation of a file list with Poppy
# ============================================================================

set -euo pipefail

# file list, top module, log, then plusargs
files=$1
top=$2
log=$3
shift 3

mkdir -p "$(dirname "$log")"
poppy sim -f "$files" --top "$top" --seed 1 --threads "${THREADS:-2}" -nospecify "$@" > "$log" 2>&1 \
  || { status=$?; tail -20 "$log"; echo "simulation of $top failed with status $status, see $log"; exit "$status"; }
