#!/usr/bin/env bash
# Written SDC of one mode against the project's SDC
#
# Usage: tests/views/check_sdc.sh MODE PROJECT_SDC WRITTEN_SDC OUT_DIR
#        (INPUT_DB, INPUT_SPEF, MACROS and CORNER in the environment, and MODE_EXCEPTIONS, the
#        files of exceptions that the sign-off reads beside PROJECT_SDC, if any)

set -u
mode=$1
project=$2
written=$3
out=$4
# The written file names one reference pin a clock, chosen across all three corners, where the
# project's SDC picks it again at the corner timed. That moved port slacks by up to 0.012 ns.
tolerance=0.020
threads=${THREADS:-4}
mkdir -p "$out"

fail() {
  echo "FAIL  $mode: $1"
  echo "SDC CHECK FAILED: $mode"
  exit 1
}

# Refuse a file that sources anything or computes its budgets
[ -s "$written" ] || fail "no written SDC $written"
if grep -n -E '^[[:space:]]*(source|set)[[:space:]]|/opt/signoff|mean_arrival|[[:space:]]\$[A-Za-z_:{]|\[expr' \
  "$written" > "$out/$mode.text.log"; then
  fail "$written sources a file or computes a value: $(head -1 "$out/$mode.text.log")"
fi
echo "$mode: $written sources no file and holds plain numbers"

# Time the routed design under each SDC, one session each
for side in project written; do
  sdc=$project
  exceptions=${MODE_EXCEPTIONS:-}
  [ $side = written ] && sdc=$written && exceptions=
  start=$(date +%s)
  CHECK_SDC=$sdc CHECK_EXCEPTIONS=$exceptions openroad -no_init -no_splash -threads "$threads" -exit tests/views/slacks.tcl \
    > "$out/$mode.$side.log" 2>&1 || fail "timing under $sdc stopped, see $out/$mode.$side.log"
  grep '^SLACK ' "$out/$mode.$side.log" > "$out/$mode.$side.slacks"
  [ "$(wc -l < "$out/$mode.$side.slacks")" -eq 8 ] || fail "no slacks under $sdc, see $out/$mode.$side.log"
  echo "$mode: timed under $sdc${exceptions:+ and $exceptions} at the $CORNER corner in $(( $(date +%s) - start )) s"
done

# Compare figure by figure
printf "%-6s %-6s %-6s %11s %11s\n" "" check figure project written
paste "$out/$mode.project.slacks" "$out/$mode.written.slacks" | awk -v mode=$mode -v tol=$tolerance '
  {
    same = $4 != "none" && $8 != "none" && ($4 - $8) ^ 2 <= tol ^ 2
    if (!same) bad++
    printf "%-6s %-6s %-6s %11s %11s\n", same ? "PASS" : "FAIL", $2, $3, $4, $8
  }
  END { exit bad > 0 }' || fail "slacks differ by more than $tolerance ns"
echo "SDC CHECK PASSED: $mode, 8 slacks within $tolerance ns"
