#!/usr/bin/env bash
# ============================================================================
# read_views.sh : hand-off views read back in fresh sessions
# ============================================================================
set -euo pipefail

export VIEWS=${1:-build/flow/views}
export OUT=${2:-build/flow/views_readback}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$OUT"

# Abstract and netlist with supply pins
openroad -no_init -threads 2 -exit scripts/read_views_layout.tcl 2>&1 | tee "$OUT/layout.log"

# Netlist, SDC and SPEF, then the Liberty model against them
for corner in SS FF; do
  VIEW=netlist MODE=func CORNER=$corner sta -no_init -threads 2 -exit scripts/read_views_timing.tcl 2>&1 \
    | grep -v '^Warning 1212' | tee "$OUT/netlist_func_$corner.log"
  VIEW=model CORNER=$corner sta -no_init -threads 2 -exit scripts/read_views_timing.tcl 2>&1 \
    | grep -v '^Warning 1212' | tee "$OUT/model_$corner.log"
done
VIEW=netlist MODE=shift CORNER=SS sta -no_init -threads 2 -exit scripts/read_views_timing.tcl 2>&1 \
  | grep -v '^Warning 1212' | tee "$OUT/netlist_shift_SS.log"

# A constraint that the timer did not take stops the reading.
if grep -H -i 'warning\|error' "$OUT"/netlist_*.log "$OUT"/model_*.log; then
  echo "views read back with warnings"
  exit 1
fi
echo "views read back"
