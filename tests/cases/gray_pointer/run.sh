#!/bin/sh
# ============================================================================
# run.sh                 Gray pointer check at every buffer depth
# ============================================================================

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/gray_pointer}
mkdir -p "$build"
failed=0

for depth in 6 7 8 9 10 11 12; do
  verilator --binary --timing -j 1 \
    -GDEPTH=$depth --top-module gray_pointer_tb \
    -Mdir "$build/depth$depth" \
    "$here/gray_pointer_tb.sv" "$here/ICGx2_ASAP7_75t_L.sv" \
    "$rtl/rpb_sync.sv" "$rtl/rpb_clock_gate.sv" "$rtl/rpb_elastic_buffer.sv" \
    > "$build/depth$depth.log" 2>&1 || { cat "$build/depth$depth.log"; exit 1; }
  "$build/depth$depth/Vgray_pointer_tb" +verilator+quiet || failed=1
done

exit $failed
