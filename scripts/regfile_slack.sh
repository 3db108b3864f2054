#!/usr/bin/env bash
# ============================================================================
# regfile_slack.sh : register-file read and write setup slack
# ============================================================================
set -euo pipefail

# Every group must be reported with objects found, a slack of zero or more
# and no violating endpoint, and the constraints must hold no false or
# multicycle path. A line that is not understood fails the report.
judge() {
  awk '
    BEGIN { bad = 0 }
    NF == 0 { next }
    !header {
      if ($0 ~ /^group +objects +worst_ps +violating +endpoint$/) { header = 1; next }
      print "not a register-file report: " $0; bad = 1; exit
    }
    ($1 == "read" || $1 == "write" || $1 == "enable") && NF == 5 &&
    $2 ~ /^[0-9]+$/ && ($3 ~ /^-?[0-9]+(\.[0-9]+)?$/ || $3 == "none") && $4 ~ /^[0-9]+$/ {
      print
      seen[$1] += 1
      if ($2 == 0)        { print "  no objects found for " $1; bad = 1 }
      if ($3 == "none")   { print "  no path found for " $1; bad = 1 }
      else if ($3 + 0 < 0) { bad = 1 }
      if ($4 + 0 > 0)     { bad = 1 }
      next
    }
    $1 == "exceptions" && NF == 2 && $2 ~ /^[0-9]+$/ {
      print
      seen[$1] += 1
      if ($2 + 0 > 0) { print "  false or multicycle paths in the constraints"; bad = 1 }
      next
    }
    { print "not understood: " $0; bad = 1 }
    END {
      if (!header) { print "no report header"; bad = 1 }
      split("read write enable exceptions", needed, " ")
      for (i = 1; i <= 4; i++) {
        if (seen[needed[i]] != 1) { print "  " needed[i] " reported " seen[needed[i]] + 0 " times"; bad = 1 }
      }
      if (bad) { print "REGFILE SLACK FAIL"; exit 1 }
      print "REGFILE SLACK PASS"
    }' "$1"
}

report=${1:-build/flow/views/regfile_SS.rpt}
if [[ ! -s $report ]]; then
  echo "no report $report"
  echo "REGFILE SLACK FAIL"
  exit 1
fi

# Self-test
# A passing copy is made from the report first. Each fault is then planted
# in a copy of it alone and must fail.
if [[ ${2:-} == --selftest ]]; then
  work=$(mktemp -d)
  trap 'rm -rf "$work"' EXIT
  awk '$1 ~ /^(read|write|enable)$/ && NF == 5 { $3 = "12.5"; $4 = "0" } $1 == "exceptions" { $2 = "0" } { print }' \
    "$report" > "$work/good"
  if ! judge "$work/good" > /dev/null; then
    echo "selftest FAIL: the passing copy of the report failed"
    exit 1
  fi
  declare -A faults=(
    ["negative read slack"]='$1 == "read" { $3 = "-12.5" }'
    ["negative write slack"]='$1 == "write" { $3 = "-12.5" }'
    ["violating endpoints"]='$1 == "write" { $4 = "3" }'
    ["missing write group"]='$1 == "write" { next }'
    ["no path found"]='$1 == "enable" { $3 = "none" }'
    ["no objects found"]='$1 == "read" { $2 = "0" }'
    ["an exception"]='$1 == "exceptions" { $2 = "1" }'
    ["an unparsed line"]='$1 == "write" { print "write worst setup slack 12.5 ps" }'
  )
  for fault in "${!faults[@]}"; do
    awk "${faults[$fault]} { print }" "$work/good" > "$work/bad"
    if judge "$work/bad" > /dev/null; then
      echo "selftest FAIL: $fault passed"
      exit 1
    fi
    echo "planted  $fault: caught"
  done
  : > "$work/bad"
  if judge "$work/bad" > /dev/null; then
    echo "selftest FAIL: an empty report passed"
    exit 1
  fi
  echo "planted  an empty report: caught"
  echo "selftest pass"
fi

judge "$report"
