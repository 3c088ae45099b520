#!/bin/sh
# ============================================================================
# path_excerpts.sh       Worst paths of a sign-off run, one per report
# ============================================================================

# usage: path_excerpts.sh SIGNOFF_FOLDER OUTPUT RUN_NAME
folder=$1
output=$2
run=$3

{
  echo "Worst setup and hold path of each mode and corner, run $run."
  echo "Written by flow/scripts/path_excerpts.sh from the sign-off command's"
  echo "timing reports; times in ns."
  for mode in func shift; do
    for corner in SS FF; do
      for check in setup hold; do
        report=$folder/timing/$mode/$corner/$check.rpt
        echo
        echo "==== $mode $corner $check ===="
        if [ ! -f "$report" ]; then
          echo "missing: $report"
          exit 1
        fi
        awk '/^Startpoint/ { seen++ } seen == 1 { print } /slack \(/ && seen == 1 { exit }' "$report"
      done
    done
  done
} > "$output"
