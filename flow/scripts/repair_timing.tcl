# ============================================================================
# repair_timing.tcl      Setup and hold repair on the built tree
# ============================================================================

source flow/scripts/load_corners.tcl
load_corners 4_1_cts.odb 1

# With both corners loaded, a forwarded clock's latency mixes them, and the
# outbound ports read 280 ps late against it. They are left out of repair,
# since their window is set by the launch rows and judged one corner at a
# time.
set_false_path -to [get_ports out*]

set block [ord::get_db_block]
estimate_parasitics -placement

proc report_slack {label} {
  foreach corner $::corners {
    utl::info FLW 80 [format "%-14s %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" \
      $label $corner [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
}

proc cell_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

report_slack "before repair"
set before [cell_names]

# ============================================================================
# Repair
# ============================================================================

# Scan stitching and the clock gate copies came after placement's repair,
# and left long scan and enable nets over the slew limit.
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
report_slack "after design"

# Setup first, then hold, each against both corners. The SRAM inputs and the
# inbound pins need most of the hold buffers.
repair_timing -setup \
  -setup_margin  $repair(setup_margin) \
  -repair_tns    $repair(tns_percent) \
  -verbose
report_slack "after setup"

# One pass leaves endpoints that need more than one buffer, most of them
# at the SRAM data pins, so hold is repaired a second time.
foreach pass {1 2} {
  repair_timing -hold \
    -hold_margin        $repair(hold_margin) \
    -max_buffer_percent $repair(buffer_percent)
  report_slack "hold pass $pass"
}

detailed_placement -max_displacement $cts(displacement)
check_placement -verbose
connect_supplies
estimate_parasitics -placement
report_slack "placed"

# ============================================================================
# Cells added
# ============================================================================

# A new buffer counts towards an inbound lane when it lies on the path from
# an in<i>_ port, which repair reaches through the port buffer.
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict set added $inst 1
  }
}

set inbound 0
foreach port [$block getBTerms] {
  if {![string match in* [$port getName]]} {
    continue
  }
  set nets [list [$port getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          continue
        }
        if {[dict exists $added $inst]} {
          incr inbound
        }
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    set nets $next
  }
}

set kinds {}
foreach inst [dict keys $added] {
  dict incr kinds [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]
}
utl::info FLW 81 "Cells added by repair: [dict size $added], on the inbound lanes: $inbound."
utl::info FLW 82 "By kind: [lsort -stride 2 -index 1 -integer -decreasing $kinds]"

write_db $results/4_2_repair_timing.odb
