#!/usr/bin/env bash
# ============================================================================
# mutant_proofs.sh : formal proofs of the surviving mutants
# ============================================================================
# Every proof must pass and every self-test must fail with a counterexample.
# Anything else, including a time-out or an undecided proof, fails the run.
set -u -o pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
OUT=$(mkdir -p "${1:-$ROOT/build/mutant_proofs}" && cd "${1:-$ROOT/build/mutant_proofs}" && pwd)
JOBS=${JOBS:-4}
LIMIT=${LIMIT:-1800}

# file, task and expected sby status, longest first
RUNS="
mutant_92   sequencer           PASS
mutant_104  order               PASS
mutant_104  order_selftest      FAIL
mutant_92   sequencer_selftest  FAIL
mutant_1    proof               PASS
mutant_1    selftest            FAIL
mutant_0    proof               PASS
mutant_0    selftest            FAIL
mutant_8    proof               PASS
mutant_8    selftest            FAIL
units       lane                PASS
units       lane_selftest       FAIL
units       image               PASS
units       image_selftest      FAIL
mutant_104  regfile             PASS
mutant_104  regfile_selftest    FAIL
"

for tool in yosys sby yosys-abc; do
  command -v "$tool" > /dev/null || { echo "mutant_proofs: $tool not found"; exit 1; }
done

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
run() {
  timeout "$LIMIT" sby -f -d "$OUT/$1_$2" "$1.sby" "$2" > "$OUT/$1_$2.log" 2>&1
  echo $? > "$OUT/$1_$2.rc"
}

cd "$ROOT/tests/formal"

while read -r file task expected; do
  [ -n "$file" ] || continue
  rm -f "$OUT/${file}_${task}.rc"
  while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do wait -n; done
  run "$file" "$task" &
done <<< "$RUNS"
wait

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
# sby returns 0 for PASS and 2 for FAIL; 124 is the time limit.
failed=0
printf '%-12s %-20s %-8s %-8s %s\n' file task expected result time
while read -r file task expected; do
  [ -z "$file" ] && continue
  rc=$(cat "$OUT/${file}_${task}.rc" 2>/dev/null || echo missing)
  case "$rc" in
    0)   result=PASS ;;
    2)   result=FAIL ;;
    124) result=TIMEOUT ;;
    *)   result="rc=$rc" ;;
  esac
  seconds=$(grep -o 'Elapsed clock time.*(\([0-9]*\))' "$OUT/${file}_${task}.log" 2>/dev/null | grep -o '([0-9]*)' | tr -d '()')
  verdict=ok
  if [ "$result" != "$expected" ]; then
    verdict=WRONG
    failed=$((failed + 1))
  fi
  printf '%-12s %-20s %-8s %-8s %5s s  %s\n' "$file" "$task" "$expected" "$result" "${seconds:--}" "$verdict"
done <<< "$RUNS"

if [ "$failed" -ne 0 ]; then
  echo "MUTANT PROOFS FAIL: $failed of $(echo "$RUNS" | awk 'NF == 3' | wc -l) runs not as expected"
  exit 1
fi
echo "MUTANT PROOFS PASS"
