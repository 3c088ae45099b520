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
      "$CHECK_OUT"/clock_trees_*.rpt "$CHECK_OUT"/clock_slew_*.rpt "$CHECK_OUT"/utilization_vt.rpt "$CHECK_OUT"/summary.txt

# A check passes only when it exits cleanly with a PASS line. A NOTE line,
# from a figure that is reported but not judged, counts only with a clean
# exit. An optional third argument names the mode.
run_check() {
  local check=$1 corner=$2 mode=${3:-} name run
  name="$check $(case $corner in slow) echo SS ;; fast) echo FF ;; typical) echo TT ;; esac) $mode"
  run=${check}_$corner${mode:+_$mode}
  local log=$logs/$run.log
  local start=$SECONDS
  CHECK_CORNER=$corner CHECK_MODE=$mode openroad -no_init -threads 4 -exit checks/$check.tcl > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E '^(PASS|FAIL|NOTE) ' "$log" | tail -n 1)
  if [ $status -ne 0 ] && [[ $verdict != FAIL* ]]; then
    verdict="FAIL ${name% }: stopped with exit $status, $(grep -m 1 -E '^\[ERROR|^Error' "$log")"
  elif [ $status -eq 0 ] && [[ $verdict != PASS* && $verdict != NOTE* ]]; then
    verdict="FAIL ${name% }: no verdict, see $log"
  fi
  printf '%-4s %4d s  %s\n' "${verdict%% *}" $((SECONDS - start)) "${verdict#* }" > "$logs/$run.verdict"
}

# ============================================================================
# Checks, two sessions at once
# ============================================================================

for corner in slow fast; do
  ( run_check lane_skew $corner; run_check clock_trees $corner; run_check clock_slew $corner func ) &
done
( run_check clock_slew typical func; run_check clock_slew typical shift ) &
wait
( run_check clock_slew slow shift ) &
( run_check clock_slew fast shift ) &
run_check utilization_vt all
wait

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
  for run in lane_skew_slow lane_skew_fast clock_trees_slow clock_trees_fast \
             clock_slew_typical_func clock_slew_typical_shift clock_slew_slow_func clock_slew_slow_shift \
             clock_slew_fast_func clock_slew_fast_shift utilization_vt_all; do
    cat "$logs/$run.verdict" 2>/dev/null || echo "FAIL         $run: did not run"
  done
} > "$summary"
cat "$summary"
! grep -q '^FAIL' "$summary"
