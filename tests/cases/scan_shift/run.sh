#!/bin/sh
# ============================================================================
# run.sh                 Scan shift simulation of the routed netlist
# ============================================================================

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)

netlist=${1:-${NETLIST:-$root/build/flow/results/asap7/solan_rpb/base/6_final.v}}
chains=${2:-${CHAINS:-$root/build/flow/reports/asap7/solan_rpb/base/scan_chains.txt}}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
build=${BUILD_DIR:-$root/build/scan_shift}
time_limit=${TIME_LIMIT:-900}

fail() {
  echo "SCAN SHIFT FAIL $*"
  exit 1
}

# ============================================================================
# Inputs
# ============================================================================

for file in "$netlist" "$chains" "$root/sim/fakeram7_256x256.sv" "$here/scan_shift_tb.sv"; do
  [ -f "$file" ] || fail "missing input $file"
done
kit_files=$(ls "$kit"/asap7sc7p5t_*.v 2>/dev/null)
[ -n "$kit_files" ] || fail "no cell models in $kit"
rm -rf "$build/cells"
mkdir -p "$build/cells" || fail "cannot create $build"
build=$(cd "$build" && pwd)
echo "Netlist $netlist"
echo "Chains  $chains"

# ============================================================================
# Chain file
# ============================================================================

# The header gives each chain's domain, length and inversion. The position
# lines must then list exactly that many flops per chain, from position 0 up,
# and no flop twice. Each position also becomes a line of sample_flops() in
# the testbench, which reads that flop's QN by its instance name.
awk -v table="$build/chains.tab" -v flops="$build/chain_flops.txt" -v probes="$build/chain_flops.svh" '
  BEGIN {
    print "task automatic sample_flops(int snapshot);" > probes
  }
  function bad(reason) {
    print "Chain file line " NR ": " reason
    broken = 1
    exit 1
  }
  /^[[:space:]]*(#|$)/ {
    next
  }
  NF == 6 && $4 ~ /^(yes|no)$/ {
    if ($1 !~ /^[0-9]+$/ || $3 !~ /^[0-9]+$/ || $3 == 0)
      bad("chain or length is not a number")
    if ($5 != "scan_in[" $1 "]" || $6 != "scan_out[" $1 "]")
      bad("ports do not match chain " $1)
    if ($1 in size)
      bad("chain " $1 " listed twice")
    size[$1]     = $3
    domain[$1]   = $2
    inverted[$1] = ($4 == "yes")
    next
  }
  NF == 3 && $1 ~ /^[0-9]+$/ && $2 ~ /^[0-9]+$/ {
    if (!($1 in size))
      bad("position of chain " $1 " before its header")
    if ($2 != count[$1] + 0)
      bad("chain " $1 " position " $2 " out of order")
    if ($3 in seen)
      bad($3 " listed twice")
    seen[$3] = 1
    count[$1]++
    print $3 > flops
    print "  flop_state[" $1 "][" $2 "][snapshot] = dut.\\" $3 " .QN;" > probes
    next
  }
  {
    bad("not a header or position line")
  }
  END {
    if (broken)
      exit 1
    chains = 0
    for (chain in size)
      chains++
    if (chains != 16) {
      print "Chain file lists " chains " chains, expected 16"
      exit 1
    }
    for (chain = 0; chain < 16; chain++) {
      if (!(chain in size)) {
        print "Chain file has no chain " chain
        exit 1
      }
      if (count[chain] != size[chain]) {
        print "Chain " chain " has length " size[chain] " but " count[chain] + 0 " positions"
        exit 1
      }
      print chain, domain[chain], size[chain], inverted[chain] > table
    }
    print "endtask" > probes
  }
' "$chains" || fail "cannot parse $chains"

# ============================================================================
# Run-time netlist
# ============================================================================

# Tap, fill and decap cells have no function, so they are left out of the
# copy that is simulated.
awk '
  $1 ~ /^(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*_ASAP7_75t_[A-Z]+$/ {
    skip = 1
    removed++
  }
  !skip {
    print
  }
  skip && /;/ {
    skip = 0
  }
  END {
    print removed + 0 > "/dev/stderr"
  }
' "$netlist" > "$build/netlist.v" 2> "$build/removed.txt" || fail "cannot copy $netlist"
echo "Physical cells left out: $(cat "$build/removed.txt")"

# Every scan flop must sit on exactly one chain. Spare flops, named
# spare_<group>_sdfh_<index>, must sit on none.
: > "$build/spare_flops.txt"
awk -v spares="$build/spare_flops.txt" '
  $1 ~ /^SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+$/ {
    name = $2
    sub(/^\\/, "", name)
    if (name ~ /^spare_g[0-9]+_sdfh_[0-9]+$/)
      print name > spares
    else
      print name
  }
' "$build/netlist.v" | sort > "$build/netlist_flops.txt"
sort "$build/chain_flops.txt" > "$build/chain_flops_sorted.txt"
spare_chained=$(sort "$build/spare_flops.txt" | comm -12 - "$build/chain_flops_sorted.txt" | wc -l)
echo "Spare flops: $(wc -l < "$build/spare_flops.txt"), $spare_chained of them on chains"
[ "$spare_chained" -eq 0 ] || fail "$spare_chained spare flops are listed on a chain"
unchained=$(comm -23 "$build/netlist_flops.txt" "$build/chain_flops_sorted.txt" | wc -l)
unknown=$(comm -13 "$build/netlist_flops.txt" "$build/chain_flops_sorted.txt" | wc -l)
echo "Scan flops: $(wc -l < "$build/netlist_flops.txt") in the netlist, $(wc -l < "$build/chain_flops.txt") on chains"
[ "$unchained" -eq 0 ] || fail "$unchained scan flops of the netlist are on no chain"
[ "$unknown" -eq 0 ] || fail "$unknown chain positions name no scan flop of the netlist"

# ============================================================================
# Cell models
# ============================================================================

# The kit models name only the RVT cells. Copies renamed for the LVT and SLVT
# cells are made at run time. The flops' extra gates that only feed timing
# check conditions are left out of every copy, because they nearly double
# the run time and the checks are not run.
for vt in R L SL; do
  for file in $kit_files; do
    awk '/Additional timing gates/ { skip = 1 } /^\tspecify/ { skip = 0 } !skip' "$file" |
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" > "$build/cells/$(basename "$file" .v)_$vt.v" ||
      fail "cannot copy $file"
  done
done

# ============================================================================
# Simulation
# ============================================================================

cd "$build" || exit 1
timeout "$time_limit" iverilog -g2012 -I "$build" -o scan_shift.vvp -s scan_shift_tb \
  "$here/scan_shift_tb.sv" netlist.v "$root/sim/fakeram7_256x256.sv" cells/*.v \
  > compile.log 2>&1 || { tail -20 compile.log; fail "compile, see $build/compile.log"; }

timeout "$time_limit" vvp -n scan_shift.vvp +chains=chains.tab > simulation.log 2>&1
status=$?
grep '^SCAN' simulation.log
[ $status -ne 124 ] || fail "time-out after $time_limit s"
[ $status -eq 0 ] || fail "simulation exit status $status"

# ============================================================================
# Result
# ============================================================================

grep -q '^SCAN SHIFT FAIL' simulation.log && exit 1
grep -q '^SCAN SHIFT PASS' simulation.log || fail "no result line in $build/simulation.log"
passed=$(grep -c '^SCAN chain .* PASS$' simulation.log)
[ "$passed" -eq 16 ] || fail "$passed of 16 chains passed"
exit 0
