# ============================================================================
# check_floorplan.tcl    Floorplan, pin, layer and scan targets
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/macros.tcl

# The constraints are read as written, with the func mode's case analysis.
read_db $results/$::env(FLOW_CHECK_ODB)
read_constraints

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

set failures 0
set report [open $reports/flow_check.rpt w]
proc check {name pass detail} {
  set verdict [expr {$pass eq "note" ? "NOTE" : ($pass ? "PASS" : "FAIL")}]
  set line [format "%-4s  %-34s %s" $verdict $name $detail]
  puts $::report $line
  puts $line
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
}

# ============================================================================
# Targets
# ============================================================================

# The plan's floorplan and the specification's top signal layer
set target(utilization)   0.52
set target(aspect)        2.0
set target(die)           {358.56 179.28}
set target(banks)         8
set target(channel)       16.0
set target(row_width)     330.0
set target(south_pins)    1448
set target(outbound_span) 60.0
set target(power_layers)  {M8 M9}

set limits [open signoff/solan_rpb.limits.toml]
regexp -line {^top_layer\s*=\s*"(\w+)"} [read $limits] -> target(top_layer)
close $limits

# ============================================================================
# Outline and utilization
# ============================================================================

set width  [um [$die dx]]
set height [um [$die dy]]
check "outline 2:1, long edge south" [expr {abs($width - $target(aspect) * $height) < 0.001}] \
  [format "die %.3f x %.3f um" $width $height]

# The outline was sized at RTL freeze for the target utilization and stays
# fixed, so the cells that later changes add raise the start above it. The
# start is reported, and the outline is held to the frozen one.
lassign $target(die) frozen_width frozen_height
check "outline fixed at RTL freeze" \
  [expr {abs($width - $frozen_width) < 0.001 && abs($height - $frozen_height) < 0.001}] \
  [format "die %.3f x %.3f um, frozen %.3f x %.3f um" $width $height $frozen_width $frozen_height]

set start [odb::dbDoubleProperty_find $block floorplan_utilization]
set start [expr {$start eq "NULL" ? 0 : [$start getValue]}]
check "flow utilization setting" [expr {$floorplan(utilization) == $target(utilization)}] \
  "settings $floorplan(utilization), target $target(utilization)"
check "starting utilization" note \
  [format "%.1f %% of the core, cells and macros, against the %.0f %% at which the outline was sized" \
    [expr {100 * $start}] [expr {100 * $target(utilization)}]]

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
check "placed utilization" note \
  [format "%.1f %% of the core, cells, taps and macros" [expr {100 * $area / ([um [$core dx]] * [um [$core dy]])}]]

# ============================================================================
# Macro row
# ============================================================================

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $floorplan(macro)} {
    lappend banks [list [um [[$inst getBBox] xMin]] $inst]
  }
}
set banks [lsort -real -index 0 $banks]
check "bank count" [expr {[llength $banks] == $target(banks)}] "[llength $banks] $floorplan(macro)"

set orient_ok 1
set flush_ok  1
set status_ok 1
set grid_ok   1
set orients   {}
foreach bank $banks {
  set inst [lindex $bank 1]
  set box  [$inst getBBox]
  set want [expr {[llength $orients] % 2 ? "R0" : "MY"}]
  lappend orients [$inst getOrient]
  if {[$inst getOrient] ne $want} {
    set orient_ok 0
  }
  if {[$box yMax] != [$core yMax] || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
    set flush_ok 0
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    set status_ok 0
  }
  # Pin centres sit 0.060 um above the origin in steps of 0.144 um, so
  # they meet the M4 tracks (0.012 + n * 0.048 um) from a 0.048 um origin.
  if {[$box yMin] % 48 != 0} {
    set grid_ok 0
  }
}
check "bank orientation, west bank MY" $orient_ok $orients
check "row flush with north core edge" $flush_ok "every bank inside the core, top at [um [$core yMax]] um"
check "banks fixed" $status_ok "placement status"
check "bank pins on M4 tracks" $grid_ok "bank origins on the 0.048 um grid"

set gaps {}
set east_edge {}
foreach bank $banks {
  set box [[lindex $bank 1] getBBox]
  if {$east_edge ne ""} {
    lappend gaps [format %.3f [um [expr {[$box xMin] - $east_edge}]]]
  }
  set east_edge [$box xMax]
}
set gaps_ok [expr {[llength $gaps] == $target(banks) - 1}]
foreach gap $gaps index [lsearch -all $gaps *] {
  set want [expr {$index % 2 ? 0.0 : $target(channel)}]
  if {$gap eq "" || abs($gap - $want) > 0.001} {
    set gaps_ok 0
  }
}
check "channels and back-to-back pairs" $gaps_ok "gaps $gaps um"

set row_width [expr {[um $east_edge] - [lindex $banks 0 0]}]
check "macro row width" [expr {abs($row_width - $target(row_width)) < 0.001}] \
  [format "%.3f um in a core of %.3f um" $row_width [um [$core dx]]]

set lanes   [bank_lanes $block $floorplan(macro)]
set pair_ok 1
foreach bank $banks index [lsearch -all $banks *] {
  set lane [expr {$index / 2}]
  if {![dict exists $lanes $lane] || [lsearch -exact [dict get $lanes $lane] [lindex $bank 1]] < 0} {
    set pair_ok 0
  }
}
check "pair k above lane k" $pair_ok "read data traced to the out<i>_ ports"

# ============================================================================
# Keep-outs
# ============================================================================

# Rows stop a halo short of every bank. Cells are held to the halo too once
# they sit on rows, which global placement does not yet guarantee.
set halo [expr {round($floorplan(halo) * $dbu)}]
proc near_bank {box} {
  foreach bank $::banks {
    set keep [[lindex $bank 1] getBBox]
    if {[$box xMax] > [$keep xMin] - $::halo && [$box xMin] < [$keep xMax] + $::halo &&
        [$box yMax] > [$keep yMin] - $::halo && [$box yMin] < [$keep yMax] + $::halo} {
      return 1
    }
  }
  return 0
}

set row_ys    {}
set row_close 0
foreach row [$block getRows] {
  dict set row_ys [[$row getBBox] yMin] 1
  if {[near_bank [$row getBBox]]} {
    incr row_close
  }
}
check "bank halo, rows" [expr {$halo > 0 && $row_close == 0}] "$row_close rows within $floorplan(halo) um of a bank"

set off_row 0
set close   0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {![dict exists $row_ys [[$inst getBBox] yMin]]} {
    incr off_row
  } elseif {[near_bank [$inst getBBox]]} {
    incr close
  }
}
if {$off_row == 0} {
  check "bank halo, cells" [expr {$close == 0}] "$close cells within $floorplan(halo) um of a bank"
} else {
  check "bank halo, cells" note "not judged, $off_row cells are not yet on rows"
}

# ============================================================================
# Pins
# ============================================================================

set order {}
set file  [open $pins(order_file)]
while {[gets $file line] >= 0} {
  if {![regexp {^\s*(#|$)} $line]} {
    lappend order $line
  }
}
close $file

# Lane pins go south in their lane's group, core_clk west, the rest north.
set unplaced  0
set file_ok   1
set sides_ok  1
set layers_ok 1
set south     0
foreach entry $order {
  lassign $entry edge group port
  if {[regexp {^(in|out)(\d)_} $port -> kind lane] || [regexp {^(rx|tx)_fclk\[(\d)\]$} $port -> kind lane]} {
    set plan [list south [string map {rx in tx out} $kind]$lane]
  } elseif {$port eq "core_clk"} {
    set plan [list west $group]
  } else {
    set plan [list north $group]
  }
  if {[list $edge $group] ne $plan} {
    set file_ok 0
  }

  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    incr unplaced
    continue
  }
  set box   [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x     [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  dict lappend positions $group $x
  switch $edge {
    south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set want $pins(south_layer); incr south }
    north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set want $pins(north_layer) }
    west  { set on_edge [expr {[$box xMin] == [$die xMin]}]; set want $pins(west_layer) }
  }
  if {!$on_edge} {
    set sides_ok 0
  }
  if {$layer ne $want} {
    set layers_ok 0
  }
}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
}
check "every pin placed" [expr {$unplaced == 0 && [llength $order] == $signal_pins}] \
  "[llength $order] listed, $signal_pins in the design, $unplaced unplaced"
check "pin file edges and groups" $file_ok "$pins(order_file) against the plan's edges"
check "pin sides" $sides_ok "south lanes, west core_clk, north test and reset"
check "south pin count and layer" [expr {$south == $target(south_pins) && $layers_ok && $pins(south_layer) eq "M5"}] \
  "$south pins on $pins(south_layer)"

set order_ok 1
set west_end 0.0
for {set lane 0} {$lane < 4} {incr lane} {
  foreach kind {in out} {
    set xs [dict get $positions $kind$lane]
    if {$xs ne [lsort -real -increasing $xs] || [lindex $xs 0] <= $west_end} {
      set order_ok 0
    }
    set west_end [lindex $xs end]
  }
}
check "pin order, lanes west to east" $order_ok "each group rises west to east in file order"

set middle_ok 1
set span_ok   1
set under_ok  1
set spans     {}
for {set lane 0} {$lane < 4} {incr lane} {
  foreach {kind clock} [list in rx_fclk\[$lane\] out tx_fclk\[$lane\]] {
    set group {}
    foreach entry $order {
      if {[lindex $entry 1] eq "$kind$lane"} {
        lappend group [lindex $entry 2]
      }
    }
    if {[lsearch -exact $group $clock] != ([llength $group] - 1) / 2} {
      set middle_ok 0
    }
  }
  set xs   [dict get $positions out$lane]
  set span [expr {[lindex $xs end] - [lindex $xs 0]}]
  lappend spans [format %.1f $span]
  if {abs($span - $target(outbound_span)) > 3.0} {
    set span_ok 0
  }
  set pair_x0 [um [[[lindex $banks [expr {2 * $lane}] 1] getBBox] xMin]]
  set pair_x1 [um [[[lindex $banks [expr {2 * $lane + 1}] 1] getBBox] xMax]]
  if {[lindex $xs 0] < $pair_x0 || [lindex $xs end] > $pair_x1} {
    set under_ok 0
  }
}
check "forwarded clocks mid-lane" $middle_ok "rx_fclk\[i\] among the inbound, tx_fclk\[i\] among the outbound pins"
check "outbound spread" $span_ok "spans $spans um"
check "outbound pins under their pair" $under_ok "within the pair's extent"

# ============================================================================
# Routing layers
# ============================================================================

set top_signal [lindex [split $route(signal_layers) -] end]
set top_clock  [lindex [split $route(clock_layers) -] end]
set top_level  [[$tech findLayer $target(top_layer)] getRoutingLevel]
check "signal layers" [expr {[[$tech findLayer $top_signal] getRoutingLevel] <= $top_level &&
                             [[$tech findLayer $top_clock] getRoutingLevel] <= $top_level}] \
  "signals $route(signal_layers), clocks $route(clock_layers), limit $target(top_layer)"

set pin_level 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set pin_level [expr {max($pin_level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
# Every point of a routed wire lies on the layer of its segment or via end.
set signal_level 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_RECT} {
      set signal_level [expr {max($signal_level, [[$decoder getLayer] getRoutingLevel])}]
    }
  }
}
check "pins and wires below the limit" [expr {$pin_level <= $top_level && $signal_level <= $top_level}] \
  "highest pin level $pin_level, signal wire level $signal_level"

set supply_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set supply_layers [[$box getTechLayer] getName] [$net getSigType] 1
      }
    }
  }
}
set mesh_ok [expr {$route(power_only) eq $target(power_layers)}]
foreach layer $target(power_layers) {
  if {![dict exists $supply_layers $layer] || [lsort [dict keys [dict get $supply_layers $layer]]] ne {GROUND POWER}} {
    set mesh_ok 0
  }
}
check "M8 and M9 carry the power mesh" $mesh_ok "supply layers [dict keys $supply_layers]"

# ============================================================================
# Spare cells
# ============================================================================

# A cell named as a spare must be the plan's cell for the function in its
# name, sit outside every bank halo, be locked and kept, and have every
# input on a tie cell of its own group and its outputs open, except for
# the clock. A spare flop's clock pin must be on a free-running core_clk
# leaf or on its group's clock buffer, whose input is on a core_clk level
# net and whose output drives only the group's flops. Only cells that pass
# are left out of the scan check below.
source flow/settings_spares.tcl
set spare_master [dict create tie $spares(tie) clkbuf $spares(clock_buffer)]
foreach entry $spares(group) {
  dict set spare_master [lindex $entry 0] [lindex $entry 1]
}

# The core_clk tree's nets that may carry spare clocks. A free-running leaf
# is driven by one of the tree's free buffers and loads only register clock
# pins that are not a lane's launch flops. A level net is driven by one of
# the tree's level buffers and loads only the clock pins of clock gates,
# free buffers and spare clock buffers. Both must reach the core clock mux
# through buffers alone, so no clock gate lies above them.
source flow/settings_route.tcl
proc reaches_core_mux {inst} {
  for {set depth 0} {$depth < 30} {incr depth} {
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [set up [$input getFirstOutput]] eq "NULL"} {
      return 0
    }
    set inst [$up getInst]
    if {[string map {\\ {}} [$inst getName]] eq "u_core_clock_mux/clock_select"} {
      return 1
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 0
}

proc free_core_leaf {net} {
  global spare_master spares
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne [dict get $spare_master clkbuf] ||
      [string match spare_* [[$driver getInst] getName]] || ![reaches_core_mux [$driver getInst]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load   [$iterm getInst]
    set master [$load getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] ||
        [[$iterm getMTerm] getName] ne $spares(clock_pin) || [string match *u_lane_out/out_* [$load getName]]} {
      return 0
    }
  }
  return 1
}

proc core_level_net {net} {
  global spare_master cts
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $cts(buffer) ||
      ![reaches_core_mux [$driver getInst]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load   [$iterm getInst]
    set master [[$load getMaster] getName]
    if {!([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK") &&
        $master ne [dict get $spare_master clkbuf]} {
      return 0
    }
  }
  return 1
}

proc spare_fault {inst} {
  global spare_master spares
  set name [$inst getName]
  if {![regexp {^spare_(g\d+)_([a-z0-9]+)_\d+$} $name -> group function] || ![dict exists $spare_master $function]} {
    return "name outside the pattern spare_<group>_<function>_<index>"
  }
  if {[[$inst getMaster] getName] ne [dict get $spare_master $function]} {
    return "[[$inst getMaster] getName] is not the $function cell"
  }
  if {[near_bank [$inst getBBox]]} {
    return "inside a bank halo"
  }
  if {[$inst getPlacementStatus] ne "LOCKED" || ![$inst isDoNotTouch]} {
    return "not locked and kept"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    # A flop's clock pin is of type CLOCK in the LEF, every other pin of
    # type SIGNAL; both are judged.
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net  [$iterm getNet]
    set pin  [$mterm getName]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$function eq "clkbuf"} {
        if {$net eq "NULL" || [llength [$net getITerms]] < 2 || [llength [$net getBTerms]] > 0} {
          return "clock buffer output $pin drives no spare flop"
        }
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && (![string match spare_${group}_sdfh_* [[$load getInst] getName]] ||
                                        [[$load getMTerm] getName] ne $spares(clock_pin))} {
            return "clock buffer output $pin drives [[$load getInst] getName] outside the group's flop clocks"
          }
        }
      } elseif {$function eq "tie"} {
        if {$net eq "NULL" || [llength [$net getITerms]] < 2 || [llength [$net getBTerms]] > 0} {
          return "tie output $pin drives no spare"
        }
        foreach load [$net getITerms] {
          if {![string match spare_${group}_* [[$load getInst] getName]]} {
            return "tie output $pin drives [[$load getInst] getName] outside the group"
          }
        }
      } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        return "output $pin is not open"
      }
      continue
    }
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$function eq "clkbuf"} {
      if {![core_level_net $net]} {
        return "clock buffer input $pin is not on a core_clk level net"
      }
      continue
    }
    if {$function eq "sdfh" && $pin eq $spares(clock_pin)} {
      if {[free_core_leaf $net]} {
        continue
      }
      if {$driver ne "NULL" && [string match spare_${group}_clkbuf_* [[$driver getInst] getName]] &&
          [core_level_net [[[$driver getInst] findITerm A] getNet]]} {
        continue
      }
      return "clock pin $pin is neither on a free-running core_clk leaf nor on its group's clock buffer"
    }
    if {$driver eq "NULL" || ![string match spare_${group}_tie_* [[$driver getInst] getName]] ||
        [[[$driver getInst] getMaster] getName] ne [dict get $spare_master tie]} {
      return "input $pin is not tied within its group"
    }
  }
  return ""
}

set spare_ok {}
set spare_bad {}
set spare_count {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set fault [spare_fault $inst]
  if {$fault eq ""} {
    dict set spare_ok [$inst getName] 1
    regexp {^spare_g\d+_([a-z0-9]+)_} [$inst getName] -> function
    dict incr spare_count $function
  } else {
    lappend spare_bad "[$inst getName]: $fault"
  }
}
if {[dict size $spare_ok] + [llength $spare_bad] == 0} {
  check "spare cells" note "none in this database"
} else {
  check "spare cells" [expr {[llength $spare_bad] == 0}] \
    [expr {[llength $spare_bad] ? "[llength $spare_bad] faulty, first [lindex $spare_bad 0]" :
           "[dict size $spare_ok] tied, open and clocked as planned ($spare_count)"}]
}

# ============================================================================
# Scan flops and supplies
# ============================================================================

# Repair may buffer scan_en on its way to the flops.
set scan_enable [[$block findBTerm scan_en] getNet]
proc driven_from {net root} {
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq $root} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set scan 0
set plain {}
set loose 0
set unpowered 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr unpowered
      }
    }
  }
  if {[dict exists $spare_ok [$inst getName]]} {
    continue
  }
  if {[string match SDFH* [$master getName]]} {
    incr scan
    if {[[$inst findITerm SI] getNet] eq "NULL" ||
        ![driven_from [[$inst findITerm SE] getNet] $scan_enable]} {
      incr loose
    }
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    lappend plain [$inst getName]
  }
}
check "scan flops" [expr {$scan > 0 && [llength $plain] == 0}] \
  "$scan SDFH, [llength $plain] other flops [lrange $plain 0 2]"
check "scan enable and input" [expr {$loose == 0}] "$loose scan flops with SE off scan_en or SI open"
check "supply pins" [expr {$unpowered == 0}] "$unpowered supply pins off VDD or VSS"

# ============================================================================
# Constraints
# ============================================================================

# A forwarded clock's port is the source of its generated clock and has no
# output delay of its own, so it is not taken as an unconstrained endpoint.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}

utl::redirectFileBegin $reports/flow_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
utl::redirectFileEnd
set setup [open $reports/flow_check_setup.rpt]
set heading  ""
set problems {}
foreach line [split [read $setup] \n] {
  if {[regexp {^Warning: (.*)} $line -> heading]} {
    if {![string match *unconstrained* $heading]} {
      dict set problems $heading {}
    }
    continue
  }
  set item [string trim $line]
  if {$item eq "" || ([string match *unconstrained* $heading] && [dict exists $clock_ports $item])} {
    continue
  }
  dict lappend problems $heading $item
}
close $setup
set summary {}
dict for {heading items} $problems {
  lappend summary "[llength $items] under '$heading' ([lindex $items 0])"
}
check "constrained design" [expr {[dict size $problems] == 0}] \
  [expr {[dict size $problems] ? [join $summary "; "] : "no unconstrained endpoint, unclocked register or loop"}]

close $report
if {$failures > 0} {
  utl::error FLW 50 "$failures floorplan checks failed, see $reports/flow_check.rpt."
}
