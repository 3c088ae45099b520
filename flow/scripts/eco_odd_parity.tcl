# ============================================================================
# eco_odd_parity.tcl     Odd parity ECO on the release 1.0 layout
# ============================================================================

set start [clock seconds]
source flow/scripts/load_corners.tcl
load_corners 6_final.odb 1

# With both corners loaded, a forwarded clock's latency mixes them, so the
# outbound ports are left out of this session's figures and judged one
# corner at a time.
set_false_path -to [get_ports out*]

set eco_results $::env(ECO_RESULTS)
set eco_reports $::env(ECO_REPORTS)
file mkdir $eco_results $eco_reports
set block [ord::get_db_block]

foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance $route(${layer}_resistance)
}
define_process_corner -ext_model_index 0 X

# ============================================================================
# Parity roots
# ============================================================================

# Each lane's unit word carries 16 parity bits, each the output of its own
# tree of two-input XOR and XNOR gates. Inverting the root gate of a tree
# inverts its bit and nothing else, so every root takes the complementary
# gate of the same drive and footprint.
set roots {}
for {set lane 0} {$lane < 4} {incr lane} {
  for {set bit 0} {$bit < 16} {incr bit} {
    set net [$block findNet "g_lane\\\[$lane\\\].u_lane_in/unit_parity\\\[$bit\\\]"]
    if {$net eq "NULL"} {
      utl::error FLW 301 "Lane $lane has no parity net for bit $bit."
    }
    set driver [$net getFirstOutput]
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^g_lane\\\[(\d)\\\]\.u_lane_in/unit_parity_tree/} [$inst getName] -> tree_lane] || $tree_lane != $lane ||
        ![regexp {^(XOR2|XNOR2)(x\w+_ASAP7_75t_\w+)$} $master -> function drive]} {
      utl::error FLW 302 "[$net getName] is driven by [$inst getName] ($master), not by a parity tree gate."
    }
    lappend roots [list $inst [expr {$function eq "XOR2" ? "XNOR2" : "XOR2"}]$drive]
  }
}

# Worst setup and hold slack through each root, over both corners
proc report_roots {label} {
  global roots eco_reports
  set file [open $eco_reports/eco_roots_$label.txt w]
  puts $file [format "# %-52s %-24s %9s %9s" gate cell setup hold]
  set worst_setup 1e9
  set worst_hold  1e9
  foreach root $roots {
    set inst  [lindex $root 0]
    set pin   [get_pins "[$inst getName]/Y"]
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold  [expr {min($worst_hold, $hold)}]
    puts $file [format "  %-52s %-24s %9.1f %9.1f" [$inst getName] [[$inst getMaster] getName] $setup $hold]
  }
  close $file
  utl::info FLW 303 [format "%-6s parity roots: worst setup %.1f ps, worst hold %.1f ps" $label $worst_setup $worst_hold]
  foreach scene {slow fast} {
    utl::info FLW 304 [format "%-6s %-4s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" \
      $label $scene [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
  return [list $worst_setup $worst_hold]
}

# ============================================================================
# Timing before
# ============================================================================

foreach scene $corners {
  read_spef -corner $scene $results/6_final.spef
}
report_roots before

# ============================================================================
# Netlist edit
# ============================================================================

global_route -start_incremental
set touched {}
foreach root $roots {
  lassign $root inst name
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
    utl::error FLW 305 "$name is missing or differs in width from [[$inst getMaster] getName]."
  }
  utl::info FLW 306 "[$inst getName]: [[$inst getMaster] getName] to $name"
  $inst swapMaster $master
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net 1
    }
  }
}
utl::info FLW 307 "[llength $roots] parity roots swapped in place, [dict size $touched] nets to route again."

# The pins of the complementary gate lie elsewhere in the cell, so each
# swapped gate's three nets lose their wires and are routed again. No
# cell moves, so the placement stays legal as it is.
check_placement -verbose
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_routing_layers -signal $route(signal_layers) -clock $route(tree_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(adjustment)
global_route -end_incremental

# ============================================================================
# Detailed route
# ============================================================================

detailed_route \
  -output_drc  $eco_reports/eco_drc.rpt \
  -output_maze $eco_results/eco_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

set violations [drt::detailed_route_num_drvs]
set antennas   [check_antennas -report_file $eco_reports/eco_antennas.rpt]
utl::info FLW 308 "ECO route: $violations violations, $antennas antenna violations."
if {$violations > 0 || $antennas > 0} {
  utl::error FLW 309 "The ECO route left $violations violations and $antennas antenna violations."
}
connect_supplies
check_placement -verbose

# ============================================================================
# Database, netlist and DEF
# ============================================================================

# As in the final stage, the database and DEF are written before
# extraction, which drops the router's patches.
write_db  $eco_results/6_final.odb
write_def $eco_results/6_final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $eco_results/6_final.v

# ============================================================================
# Timing after
# ============================================================================

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $eco_results/6_final.spef
foreach scene $corners {
  read_spef -corner $scene $eco_results/6_final.spef
}
lassign [report_roots after] worst_setup worst_hold

utl::redirectFileBegin $eco_reports/6_final_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
utl::redirectFileEnd

if {$worst_setup < 0 || $worst_hold < 0} {
  utl::error FLW 310 "A parity path misses timing after the ECO, see $eco_reports/eco_roots_after.txt."
}
utl::info FLW 311 "Odd parity ECO: [expr {[clock seconds] - $start}] s in all."
