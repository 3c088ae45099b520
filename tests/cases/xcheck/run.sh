#!/bin/sh
# ============================================================================
# run.sh                 Four-state check of the outputs after reset
# ============================================================================

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/xcheck}
mkdir -p "$build" || exit 1

# RTL list from the design description
design=${DESIGN_JSON:-design.json}
rtl=$(cd "$root" && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || exit 1
[ -n "$rtl" ] || { echo "XCHECK FAIL no RTL files in $design"; exit 1; }

# Kit cells get the behavioural models beside this script, the macro its
# simulation model
cd "$root" || exit 1
iverilog -g2012 -o "$build/xcheck.vvp" -s solan_rpb_xcheck_tb \
  "$here/solan_rpb_xcheck_tb.sv" \
  "$here/ICGx2_ASAP7_75t_L.sv" "$here/AO22x2_ASAP7_75t_L.sv" \
  "$here/INVx2_ASAP7_75t_L.sv" "$here/HB3xp67_ASAP7_75t_L.sv" \
  sim/fakeram7_256x256.sv $rtl \
  > "$build/compile.log" 2>&1 || { cat "$build/compile.log"; echo "XCHECK FAIL compile"; exit 1; }

# Extra arguments go to the simulation, such as +reset_cycles=N
timeout 300 vvp -n "$build/xcheck.vvp" "$@" > "$build/xcheck.log" 2>&1
status=$?
cat "$build/xcheck.log"
[ $status -eq 0 ] || { echo "XCHECK FAIL simulation exit status $status"; exit 1; }
grep -q "XCHECK FAIL" "$build/xcheck.log" && exit 1
grep -q "^XCHECK PASS" "$build/xcheck.log" || { echo "XCHECK FAIL no result line"; exit 1; }
exit 0
