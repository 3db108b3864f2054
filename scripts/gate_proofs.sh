#!/usr/bin/env bash
# ============================================================================
# gate_proofs.sh : stream clock gates proved equal to release 1.2
# ============================================================================
# Release 1.2's axis_in and axis_out are taken from git and renamed. Each
# proof must pass, and each self-test, whose gate enable misses one kind of
# update, must fail with a counterexample. Anything else fails the run.
set -u -o pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
# gates.sby names this folder.
OUT=$ROOT/build/gate_proofs
PREVIOUS=${PREVIOUS:-4ece770}
LIMIT=${LIMIT:-900}

for tool in git yosys sby yices-smt2; do
  command -v "$tool" > /dev/null || { echo "gate_proofs: $tool not found"; exit 1; }
done

# ----------------------------------------------------------------------------
# Release 1.2's units and the planted faults
# ----------------------------------------------------------------------------
rm -rf "$OUT"
mkdir -p "$OUT/planted/rtl"
for unit in axis_in axis_out; do
  git -C "$ROOT" show "$PREVIOUS:rtl/$unit.sv" > "$OUT/$unit.previous" || { echo "gate_proofs: no $unit at $PREVIOUS"; exit 1; }
  sed "s/^module $unit (/module ${unit}_previous (/" "$OUT/$unit.previous" >> "$OUT/previous.sv"
done

# The head register's gate misses the loads of a word that is being taken
sed 's/^  assign head_en = load_taken | rst;/  assign head_en = load_held | rst;/' \
  "$ROOT/rtl/axis_out.sv" > "$OUT/planted/rtl/axis_out.sv"
# The beat register's gate misses the shifts
sed 's/^  assign beat_en = (ready_q & !discard_q) | ant_take | rst;/  assign beat_en = (ready_q \& !discard_q) | rst;/' \
  "$ROOT/rtl/axis_in.sv" > "$OUT/planted/rtl/axis_in.sv"
for unit in axis_in axis_out; do
  if cmp -s "$ROOT/rtl/$unit.sv" "$OUT/planted/rtl/$unit.sv"; then
    echo "gate_proofs: the fault was not planted in $unit"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
cd "$ROOT/tests/formal"
for task in axis_out axis_out_selftest axis_in axis_in_selftest; do
  timeout "$LIMIT" sby -f -d "$OUT/$task" gates.sby "$task" > "$OUT/$task.log" 2>&1 &
done
wait

# sby gives 0 for PASS and 2 for FAIL; a self-test must fail in the base case.
failed=0
printf '%-20s %-8s %s\n' task expected result
for task in axis_out axis_out_selftest axis_in axis_in_selftest; do
  expected=PASS
  [[ $task == *_selftest ]] && expected=FAIL
  result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$OUT/$task.log" | tail -n 1)
  result=${result:-NONE}
  printf '%-20s %-8s %s\n' "$task" "$expected" "$result"
  [ "$result" = "$expected" ] || failed=1
done
[ $failed -eq 0 ] && echo "gate proofs passed" || echo "gate proofs FAILED"
exit $failed
