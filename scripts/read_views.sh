#!/usr/bin/env bash
# ============================================================================
# read_views.sh : hand-off views read back in fresh sessions
# ============================================================================
set -euo pipefail

export VIEWS=${1:-build/flow/views}
export OUT=${2:-build/flow/views_readback}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$OUT"

# At a point other than the SDC's, only the ports are read back
if [ -n "${POINT:-}" ]; then
  status=0
  for corner in SS TT FF; do
    VIEW=netlist MODE=func CORNER=$corner sta -no_init -threads 2 -exit scripts/read_views_timing.tcl 2>&1 \
      | grep -v '^Warning 1212' > "$OUT/netlist_${POINT}_$corner.log"
    VIEW=model CORNER=$corner sta -no_init -threads 2 -exit scripts/read_views_timing.tcl 2>&1 \
      | grep -v '^Warning 1212' > "$OUT/model_${POINT}_$corner.log"
    grep -h "^point\|^model " "$OUT/model_${POINT}_$corner.log"
    grep -q "^model bar  pass ($corner)" "$OUT/model_${POINT}_$corner.log" || status=1
  done
  if grep -H -i 'warning\|error' "$OUT"/netlist_"${POINT}"_*.log "$OUT"/model_"${POINT}"_*.log; then
    status=1
  fi
  [ $status -eq 0 ] && echo "views read back at $POINT" || echo "views read back at $POINT with failures"
  exit $status
fi

# Abstract and netlist with supply pins
openroad -no_init -threads 2 -exit scripts/read_views_layout.tcl 2>&1 | tee "$OUT/layout.log"

# Netlist, SDC and SPEF, then the Liberty model against them
for corner in SS TT FF; do
  VIEW=netlist MODE=func CORNER=$corner sta -no_init -threads 2 -exit scripts/read_views_timing.tcl 2>&1 \
    | grep -v '^Warning 1212' | tee "$OUT/netlist_func_$corner.log"
  VIEW=model CORNER=$corner sta -no_init -threads 2 -exit scripts/read_views_timing.tcl 2>&1 \
    | grep -v '^Warning 1212' | tee "$OUT/model_$corner.log"
done
VIEW=netlist MODE=shift CORNER=SS sta -no_init -threads 2 -exit scripts/read_views_timing.tcl 2>&1 \
  | grep -v '^Warning 1212' | tee "$OUT/netlist_shift_SS.log"

# Bar self-test: every hold arc of the slow model 5 ps too short must fail
planted="$OUT/planted"
rm -rf "$planted"
mkdir -p "$planted/views"
for file in "$VIEWS"/*; do
  ln -s "$(realpath "$file")" "$planted/views/"
done
rm "$planted/views/caliper_img_SS.lib"
python3 - "$VIEWS/caliper_img_SS.lib" "$planted/views/caliper_img_SS.lib" <<'PLANT'
import re, sys
text = open(sys.argv[1]).read()
tables = 0
def shorter(match):
    global tables
    tables += 1
    return 'values("' + ", ".join(f"{float(value) - 5:.5f}" for value in match.group(1).split(",")) + '")'
def hold_arc(group):
    return re.sub(r'values\("([-0-9., ]+)"\)', shorter, group.group(0))
text, count = re.subn(r"timing_type : hold_rising;.*?\n      \}\n", hold_arc, text, flags=re.S)
if count == 0 or tables != 2 * count:
    sys.exit(f"planted  {count} hold arcs with {tables} tables, not two each")
open(sys.argv[2], "w").write(text)
print(f"planted  {count} hold arcs 5 ps short ({tables} tables)")
PLANT
cp "$OUT/ports_func_SS.tcl" "$planted/"
VIEWS="$planted/views" OUT="$planted" VIEW=model CORNER=SS sta -no_init -threads 2 -exit scripts/read_views_timing.tcl 2>&1 \
  | grep -v '^Warning 1212' > "$planted/model_SS.log"

status=0
for corner in SS TT FF; do
  if ! grep -q "^model bar  pass ($corner)" "$OUT/model_$corner.log"; then
    echo "model bar not met at $corner"
    status=1
  fi
done
if grep -q "^MODEL BAR FAIL (SS)" "$planted/model_SS.log"; then
  echo "planted  model bar caught the short hold arcs"
else
  echo "planted  model bar MISSED the short hold arcs"
  status=1
fi

# A constraint that the timer did not take stops the reading.
if grep -H -i 'warning\|error' "$OUT"/netlist_*.log "$OUT"/model_*.log; then
  echo "views read back with warnings"
  status=1
fi
if [ $status -ne 0 ]; then
  echo "views read back with failures"
  exit 1
fi
echo "views read back"
