#!/usr/bin/env bash
# ============================================================================
# run.sh                 Target checks on the routed database
# ============================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/asap7/solan_rpb/base
export CHECK_ODB=${1:-$results/6_final.odb}
export CHECK_SPEF=${2:-$results/6_final.spef}
export CHECK_SDC=${CHECK_SDC:-constraints/solan_rpb_func.sdc}
export CHECK_OUT=${CHECK_OUT:-build/checks}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
logs=$CHECK_OUT/logs
mkdir -p "$logs"
rm -f "$logs"/*.verdict "$CHECK_OUT"/lane_skew*.rpt "$CHECK_OUT"/lane_skew*_bits.txt \
      "$CHECK_OUT"/clock_trees_*.rpt "$CHECK_OUT"/utilization_vt.rpt "$CHECK_OUT"/summary.txt

# A check passes only when it exits cleanly with a PASS line.
run_check() {
  local check=$1 corner=$2 name
  name="$check $(case $corner in slow) echo SS ;; fast) echo FF ;; esac)"
  local log=$logs/${check}_$corner.log
  local start=$SECONDS
  CHECK_CORNER=$corner openroad -no_init -threads 4 -exit checks/$check.tcl > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E '^(PASS|FAIL) ' "$log" | tail -n 1)
  if [ $status -ne 0 ] && [[ $verdict != FAIL* ]]; then
    verdict="FAIL ${name% }: stopped with exit $status, $(grep -m 1 -E '^\[ERROR|^Error' "$log")"
  elif [ $status -eq 0 ] && [[ $verdict != PASS* ]]; then
    verdict="FAIL ${name% }: no verdict, see $log"
  fi
  printf '%-4s %4d s  %s\n' "${verdict%% *}" $((SECONDS - start)) "${verdict#* }" > "$logs/${check}_$corner.verdict"
}

# ============================================================================
# Checks, two sessions at once
# ============================================================================

for corner in slow fast; do
  ( run_check lane_skew $corner; run_check clock_trees $corner ) &
done
wait
run_check utilization_vt all

# ============================================================================
# Hand-off tables and summary
# ============================================================================

if [ -f "$CHECK_OUT/lane_skew_slow.rpt" ] && [ -f "$CHECK_OUT/lane_skew_fast.rpt" ]; then
  cat "$CHECK_OUT/lane_skew_slow.rpt" "$CHECK_OUT/lane_skew_fast.rpt" > "$CHECK_OUT/lane_skew.rpt"
  { cat "$CHECK_OUT/lane_skew_slow_bits.txt"; tail -n +2 "$CHECK_OUT/lane_skew_fast_bits.txt"; } \
    > "$CHECK_OUT/lane_skew_bits.txt"
fi

summary=$CHECK_OUT/summary.txt
{
  echo "Target checks of $CHECK_ODB with $CHECK_SPEF"
  echo
  for run in lane_skew_slow lane_skew_fast clock_trees_slow clock_trees_fast utilization_vt_all; do
    cat "$logs/$run.verdict" 2>/dev/null || echo "FAIL         $run: did not run"
  done
} > "$summary"
cat "$summary"
! grep -q '^FAIL' "$summary"
