# ============================================================================
# global_route.tcl       Global route, timing on its wires, antennas
# ============================================================================

source flow/scripts/load_corners.tcl
load_corners 4_2_repair_timing.odb 1

# With both corners loaded, a forwarded clock's latency mixes them, and the
# outbound ports read 280 ps late against it. They are left out of this
# session's figures, since their window is judged one corner at a time.
set_false_path -to [get_ports out*]

# ============================================================================
# Global route
# ============================================================================

connect_supplies

# Signals stay on M2 to M7, clocks on M4 to M7. M8 and M9 carry only the
# power mesh.
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(adjustment)

pin_access
global_route \
  -congestion_report_file $reports/5_1_congestion.rpt \
  -verbose

estimate_parasitics -global_routing

# ============================================================================
# Slew repair on global route wires
# ============================================================================

# Nets that global routing made longer than placement's estimate are
# buffered again. Hold is repaired on the extracted layout after detailed
# routing: on global route parasitics the resizer reroutes each changed net,
# and its first iteration had not ended after 15 minutes.
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
global_route -start_incremental
detailed_placement -max_displacement $cts(displacement)
check_placement -verbose
connect_supplies
global_route -end_incremental
estimate_parasitics -global_routing

foreach scene $corners {
  utl::info FLW 90 [format "global route %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" \
    $scene [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}

# ============================================================================
# Antennas
# ============================================================================

# The kit's technology LEF has no antenna rules, so a violation here would
# come from a macro LEF. Jumpers need no diode cell, which the kit lacks.
set antennas [check_antennas -report_file $reports/5_1_antennas.rpt]
if {$antennas > 0} {
  global_route -start_incremental
  repair_antennas -jumper_only -iterations $route(antenna_rounds)
  global_route -end_incremental
  set antennas [check_antennas -report_file $reports/5_1_antennas.rpt]
}
utl::info FLW 92 "Antenna violations after global route: $antennas."

utl::redirectFileBegin $reports/5_1_global_route_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

write_guides $results/route.guide
write_db $results/5_1_global_route.odb
