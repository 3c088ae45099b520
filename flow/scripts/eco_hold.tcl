# ============================================================================
# eco_hold.tcl           Hold repair on the routed, extracted layout
# ============================================================================

source flow/scripts/load_corners.tcl
load_corners 5_2_detail_route.odb 1

# With both corners loaded, a forwarded clock's latency mixes them, so the
# outbound ports are left out here and judged one corner at a time.
set_false_path -to [get_ports out*]

set block [ord::get_db_block]

proc report_slack {label} {
  foreach scene $::corners {
    utl::info FLW 130 [format "%-14s %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" \
      $label $scene [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
}

# ============================================================================
# Extraction
# ============================================================================

foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance $route(${layer}_resistance)
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $results/5_2_eco_extracted.spef
foreach scene $corners {
  read_spef -corner $scene $results/5_2_eco_extracted.spef
}
report_slack "extracted"

# ============================================================================
# Endpoints short of hold
# ============================================================================

# The resizer's hold repair reroutes every net it changes, and on this
# layout its first iteration had not ended after several minutes. Each
# endpoint short of the margin at either corner instead gets a chain of
# eco(buffer) cells in front of its pin, one for every eco(step_fast) of
# shortfall at FF or eco(step_slow) at SS, as long as setup at SS keeps
# eco(setup_reserve) per cell.
set shortfall {}
foreach scene $corners {
  set step [expr {$scene eq "fast" ? $eco(step_fast) : $eco(step_slow)}]
  foreach path [find_timing_paths -path_delay min -corner $scene -slack_max $repair(route_margin) \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin    [get_property $path endpoint]
    set needed [expr {int(ceil(($repair(route_margin) - [get_property $path slack]) / $step))}]
    if {[sta::sta_to_db_pin $pin] eq "NULL"} {
      continue
    }
    set name [get_full_name $pin]
    if {![dict exists $shortfall $name] || [dict get $shortfall $name] < $needed} {
      dict set shortfall $name $needed
    }
  }
}

set buffer_master [[ord::get_db] findMaster $eco(buffer)]
set added    0
set skipped  {}
set touched  {}
set index    0
global_route -start_incremental
dict for {name needed} $shortfall {
  set pin   [sta::find_pin $name]
  set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack]
  set room  [expr {int(floor($setup / $eco(setup_reserve)))}]
  if {$room < $needed} {
    lappend skipped $name
    set needed $room
  }
  if {$needed <= 0} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net   [$iterm getNet]
  dict set touched [$net getName] $net
  set location [[$iterm getInst] getLocation]
  $iterm disconnect
  for {set count 0} {$count < $needed} {incr count} {
    set buffer [odb::dbInst_create [ord::get_db_block] $buffer_master eco_hold_buffer_$index]
    set output [odb::dbNet_create [ord::get_db_block] eco_hold_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set net $output
    incr index
    incr added
  }
  $iterm connect $net
}
utl::info FLW 131 "Hold ECO: [dict size $shortfall] endpoints short, $added cells added, [llength $skipped] held back by setup."
foreach name [lrange $skipped 0 19] {
  utl::info FLW 133 "Held back by setup: $name"
}

# ============================================================================
# Legal placement and wires
# ============================================================================

# Every other cell is locked while the new buffers are legalised, so that
# only their nets need routing. Any cell that still moved has its nets
# routed again too.
set before {}
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_hold_buffer_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $cts(displacement)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [$block getInsts] {
  if {[dict get $before [$inst getName]] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 134 "Hold ECO: [dict size $touched] nets routed again."

connect_supplies
global_route -end_incremental

# ============================================================================
# Routing
# ============================================================================

set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
detailed_route \
  -output_drc  $reports/5_2_eco_drc.rpt \
  -verbose 1
set antennas [check_antennas -report_file $reports/5_2_eco_antennas.rpt]
utl::info FLW 132 "Antenna violations after the hold ECO: $antennas."

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $results/5_2_eco_repaired.spef
foreach scene $corners {
  read_spef -corner $scene $results/5_2_eco_repaired.spef
}
report_slack "repaired"

write_db $results/5_2_eco_hold.odb
