#!/usr/bin/env bash
# ============================================================================
# equivalence.sh
# Proves a placed netlist equal to its RTL with eqcheck
# ============================================================================

# Arguments: work folder, top, netlist, stages folder, clock, constants, then
# the RTL files. The libraries come from FLOW_HOME through flow/kit.tcl.
set -euo pipefail

work=$1
top=$2
netlist=$3
stages=$4
clock=$5
constants=$6
shift 6
root=$(pwd)

# eqcheck refuses a path through a link and inputs in its own folder
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")
mkdir -p "$work/reference" "$work/netlist" "$work/libraries"

# libraries and inputs, one folder below
slow_libs=$(tclsh <<< "set ::env(FLOW_HOME) $FLOW_HOME; source $root/flow/kit.tcl; puts \$slow_libs")
for lib in $slow_libs; do
  zcat -f "$lib" > "$work/libraries/$(basename "${lib%.gz}")"
done
cp -r "$stages" "$work/stages"
cp "$netlist" "$work/netlist/$top.v"

# reference from the RTL
gatesyn ref --threads "${THREADS:-6}" --top "$top" \
  $(printf -- '--lib %s ' "$work"/libraries/*.lib) \
  -o "$work/reference/$top.v" --findings "$work/reference/findings.txt" "$@" \
  > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }

# job
cd "$work"
"$root/tools/equivalence_job.sh" job.yaml "$top" "reference/$top.v" "netlist/$top.v" stages "$clock" "$constants" libraries/*.lib

# proof: only exit 0 passes
eqcheck --config job.yaml
