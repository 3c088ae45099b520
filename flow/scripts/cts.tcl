# ============================================================================
# cts.tcl                Clock trees, launch row drivers and SRAM clocks
# ============================================================================

source flow/scripts/load_corners.tcl
load_corners 3_4_scan_chains.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ============================================================================
# Forwarded clock port buffers
# ============================================================================

# Every outbound data bit leaves through a BUFx2 port buffer, so the
# forwarding cell gets the same buffer before its tx_fclk pin. A launch flop
# and its output inverter came out about 20 ps slower at SS than the
# forwarding cell, so a delay cell of each lane's own choice delays the
# forwarded clock. All are kept from sizing and removal to hold the match. The forwarding cell is
# freed only while its pins are moved.
set port_master [$db findMaster $cts(port_buffer)]
set forwarders  {}
for {set lane 0} {$lane < 4} {incr lane} {
  set port      [$block findBTerm "tx_fclk\[$lane\]"]
  set port_net  [$port getNet]
  set forwarder [[$port_net getFirstOutput] getInst]
  if {![string match HB* [[$forwarder getMaster] getName]]} {
    utl::error FLW 70 "tx_fclk\[$lane\] is driven by [$forwarder getName], not a forwarding cell."
  }
  dict set forwarders $lane $forwarder
  $forwarder setDoNotTouch 0

  set forward_net [odb::dbNet_create $block tx_fclk_forward_$lane]
  set delayed_net [odb::dbNet_create $block tx_fclk_delayed_$lane]
  set delay       [odb::dbInst_create $block [$db findMaster [lindex $cts(forward_delay) $lane]] tx_fclk_delay_$lane]
  set buffer      [odb::dbInst_create $block $port_master tx_fclk_port_buffer_$lane]
  [$forwarder findITerm Y] disconnect
  [$forwarder findITerm Y] connect $forward_net
  [$delay findITerm A] connect $forward_net
  [$delay findITerm Y] connect $delayed_net
  [$buffer findITerm A] connect $delayed_net
  [$buffer findITerm Y] connect $port_net

  set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  foreach cell [list $delay $buffer] {
    $cell setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMin] + $dbu}]
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
  }
}

# ============================================================================
# Launch rows and SRAM clocks off the tree
# ============================================================================

# A launch flop drives an out<i>_ port through its inverter and port buffer.
# The 264 flops of a lane and its forwarding cell leave the tree here, and
# hang on one lane driver once it is built, so that only clock to output and
# the port buffer are unshared.
proc launch_flop {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set launch {}
foreach port [$block getBTerms] {
  if {[regexp {^out(\d)_} [$port getName] -> lane]} {
    set flop [launch_flop [$port getNet]]
    if {$flop eq ""} {
      utl::error FLW 71 "[$port getName] is not driven by a launch flop."
    }
    dict set launch $lane [$flop getName] $flop
  }
}

# The placer leaves the launch flops where their fan-in pulls them, up to
# 80 um from their pins, which spreads the lane's bits over 120 ps. Each flop,
# its inverter and the hold mux that its QN feeds back to move beside their
# port buffer, so that every bit of a lane drives an equal short wire, and
# detailed placement stacks them into rows along the edge.
proc port_chain {net} {
  set cells {}
  for {set depth 0} {$depth < 4} {incr depth} {
    set inst [[$net getFirstOutput] getInst]
    lappend cells $inst
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $cells
    }
    set net [[$inst findITerm A] getNet]
  }
  return $cells
}

# The launch flops take the strongest scan flop, whose clock to output
# varies least with the load of its hold mux and scan path.
set launch_master [$db findMaster $cts(launch_flop)]
foreach port [$block getBTerms] {
  if {![regexp {^out\d_} [$port getName]]} {
    continue
  }
  set cells  [port_chain [$port getNet]]
  set buffer [lindex $cells 0]
  set flop   [lindex $cells end]
  set hold_mux [[[$flop findITerm D] getNet] getFirstOutput]
  if {$hold_mux ne "NULL"} {
    lappend cells [$hold_mux getInst]
  }
  $flop swapMaster $launch_master
  lassign [centre $buffer] x y
  foreach cell [lrange $cells 1 end] {
    $cell setLocation $x [expr {$y + round(0.27 * $dbu)}]
  }
}

set tree_net [[[dict get $forwarders 0] findITerm A] getNet]
for {set lane 0} {$lane < 4} {incr lane} {
  set flops [dict values [dict get $launch $lane]]
  utl::info FLW 72 "Lane $lane: [llength $flops] launch flops."
  foreach flop [concat $flops [list [dict get $forwarders $lane]]] {
    set clock_pin [expr {[string match HB* [[$flop getMaster] getName]] ? [$flop findITerm A] : [$flop findITerm CLK]}]
    if {[$clock_pin getNet] ne $tree_net} {
      utl::error FLW 73 "[$flop getName] is clocked by [[$clock_pin getNet] getName], not $tree_net."
    }
    $clock_pin disconnect
  }
}

# The SRAM clock pins leave the tree here and get buffers of their own once
# it is built, at a chosen depth.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $cts(sram_master)} {
    set clock_pin [$inst findITerm $cts(sram_clock)]
    if {[$clock_pin getNet] ne $tree_net} {
      utl::error FLW 74 "[$inst getName] is clocked by [[$clock_pin getNet] getName], not $tree_net."
    }
    $clock_pin disconnect
    lappend srams $inst
  }
}

# ============================================================================
# Clock entries
# ============================================================================

# core_clk enters on the west edge, 175 um from the middle of the die where
# the core tree's root sits, and scan_clk on the north edge. The core clock
# mux is placed beside the core_clk pin, so that it switches on the pin's
# sharp edge, and the core tree's trunk carries the clock on to the middle.
# The scan_clk entry wire is rebuilt as cts(entry_stages) strong buffers,
# the first beside the pin and the rest evenly on the way to the middle, in
# place of the repair buffers that placement left on it. The rx clock muxes
# take scan_clk from the end of that entry, so that in shift their trees
# start about as late as the core tree.
set core_box [$block getCoreArea]
set middle_x [expr {([$core_box xMin] + [$core_box xMax]) / 2}]
set middle_y [expr {([$core_box yMin] + [$core_box yMax]) / 2}]
set core_pin [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
foreach inst [$block getInsts] {
  if {[$inst getName] eq "u_core_clock_mux/clock_select"} {
    $inst setLocation [expr {[$core_box xMin] + $dbu}] [expr {([$core_pin yMin] + [$core_pin yMax]) / 2}]
    $inst setPlacementStatus PLACED
  }
}

proc rebuild_entry {port_name stages} {
  global block db dbu cts middle_x middle_y
  set port       [$block findBTerm $port_name]
  set entry_net  [$port getNet]
  set mux_inputs {}
  set nets       [list $entry_net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[string match *clock_mux/clock_select [$inst getName]]} {
          lappend mux_inputs $iterm
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
          odb::dbInst_destroy $inst
        } else {
          utl::error FLW 79 "$port_name reaches [$inst getName], not only clock muxes."
        }
      }
      if {$net ne $entry_net} {
        odb::dbNet_destroy $net
      }
    }
    set nets $next
  }
  if {[llength $mux_inputs] == 0} {
    utl::error FLW 85 "$port_name reaches no clock mux."
  }

  set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set start_x [expr {max([[$block getCoreArea] xMin] + $dbu, min([[$block getCoreArea] xMax] - $dbu, ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
  set start_y [expr {max([[$block getCoreArea] yMin] + $dbu, min([[$block getCoreArea] yMax] - $dbu, ([$pin_box yMin] + [$pin_box yMax]) / 2))}]
  set master  [$db findMaster $cts(entry_buffer)]
  set net     $entry_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $master ${port_name}_entry_buffer_$stage]
    set output [odb::dbNet_create $block ${port_name}_entry_net_$stage]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set share [expr {double($stage) / $stages}]
    $buffer setLocation [expr {round($start_x + $share * ($middle_x - $start_x))}] \
                        [expr {round($start_y + $share * ($middle_y - $start_y))}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    set net $output
  }
  foreach iterm $mux_inputs {
    $iterm disconnect
    $iterm connect $net
  }
  utl::info FLW 86 "$port_name entry: $stages buffers to [llength $mux_inputs] clock mux inputs."
}

rebuild_entry core_clk 0
rebuild_entry scan_clk $cts(entry_stages)

# ============================================================================
# Clock gate clusters
# ============================================================================

# Each clock gate drives up to 273 registers spread over its unit, and the
# tree builder gave every gate a subtree of its own, three to seven levels
# deep, which left the gated registers 105 ps apart. Each gate is therefore
# copied once for every cluster of at most cts(gate_cluster) nearby
# registers and placed at the cluster's centre, so that every gate drives
# its registers directly and the tree sees the gates as sinks.
proc bisect {items limit {span 0}} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $limit && ($span == 0 || $width + $height <= $span || [llength $items] == 1)} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit $span] [bisect [lrange $sorted $half end] $limit $span]]
}

set gate_master [$db findMaster $cts(gate)]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      lassign [centre [$iterm getInst]] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  set clusters [bisect $sinks $cts(gate_cluster) [expr {round($cts(cluster_span) * $dbu)}]]
  $gate swapMaster $gate_master
  set index 0
  foreach cluster $clusters {
    set sum_x 0
    set sum_y 0
    foreach sink $cluster {
      incr sum_x [lindex $sink 0]
      incr sum_y [lindex $sink 1]
    }
    set place_x [expr {$sum_x / [llength $cluster]}]
    set place_y [expr {$sum_y / [llength $cluster]}]
    if {$index == 0} {
      $gate setLocation $place_x $place_y
      $gate setPlacementStatus PLACED
      incr index
      continue
    }
    set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy_$index"]
    set net  [odb::dbNet_create $block "[$gated_net getName]_copy_$index"]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    foreach sink $cluster {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $place_x $place_y
    $copy setPlacementStatus PLACED
    incr index
    incr copies
  }
}
utl::info FLW 83 "Clock gates: [llength $gates], copies added: $copies."

# ============================================================================
# Free register clusters
# ============================================================================

# The registers without a clock gate are grouped in the same way, each
# cluster behind a buffer of about a gate's delay, so that every register of
# a tree sits exactly one cell below the tree's last buffer level.
set roots {}
foreach inst [$block getInsts] {
  if {[string match *clock_mux/clock_select [$inst getName]]} {
    $inst swapMaster [$db findMaster $cts(mux)]
    lappend roots [[$inst findITerm Y] getNet]
  }
}

set free_master [$db findMaster $cts(free_buffer)]
set free_count  0
foreach root $roots {
  set sinks {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lassign [centre [$iterm getInst]] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  foreach cluster [bisect $sinks $cts(free_cluster) [expr {round($cts(cluster_span) * $dbu)}]] {
    set buffer [odb::dbInst_create $block $free_master free_clock_buffer_$free_count]
    set net    [odb::dbNet_create $block free_clock_$free_count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $cluster {
      incr sum_x [lindex $sink 0]
      incr sum_y [lindex $sink 1]
      [lindex $sink 2] disconnect
      [lindex $sink 2] connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
    $buffer setPlacementStatus PLACED
    incr free_count
  }
}
utl::info FLW 84 "Free register buffers: $free_count."

# ============================================================================
# Clock trees
# ============================================================================

# Each tree is built bottom up on one clock mux output. The gate copies and
# free register buffers are split by bisection into groups of at most the
# level's fanout, each group gets a buffer at its centre, and the same is
# done to those buffers, level by level, until one root buffer beside the
# mux remains. Every register is thus the same number of cells from its
# pin, and each net spans only its own group. The levels are kept by tree
# and level, so that the SRAM clocks and launch rows can be fed at a chosen
# depth.
set tree_levels {}
set tree_buffers 0
proc build_tree {root} {
  global block db cts tree_buffers
  set mux     [[$root getFirstOutput] getInst]
  set drivers {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      lassign [centre $inst] x y
      lappend drivers [list $x $y $iterm]
    }
  }
  set levels {}
  set level  1
  while {1} {
    set fanout [lindex $cts(fanouts) [expr {min($level, [llength $cts(fanouts)]) - 1}]]
    set master [$db findMaster [lindex $cts(level_buffers) [expr {min($level, [llength $cts(level_buffers)]) - 1}]]]
    set groups [expr {[llength $drivers] <= $fanout ? [list $drivers] : [bisect $drivers $fanout]}]
    set buffers {}
    set next    {}
    foreach group $groups {
      set name   "clock_tree_${tree_buffers}"
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      set net    [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      set sum_x 0
      set sum_y 0
      foreach driver $group {
        incr sum_x [lindex $driver 0]
        incr sum_y [lindex $driver 1]
        [lindex $driver 2] disconnect
        [lindex $driver 2] connect $net
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $root
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend buffers $buffer
      lappend next [list $x $y [$buffer findITerm A]]
      incr tree_buffers
    }
    lappend levels $buffers
    if {[llength $groups] == 1} {
      build_trunk $mux [lindex $buffers 0]
      break
    }
    set drivers $next
    incr level
  }
  utl::info FLW 75 "[$root getName]: [llength $levels] buffer levels, [join [lmap buffers $levels {llength $buffers}] { }] buffers from the leaves up."
  return $levels
}

# The root buffer sits at the centre of its tree. A trunk longer than
# cts(trunk_span) gets a strong buffer beside the mux and one every
# cts(trunk_span) um on the way, so that the mux drives only a short wire. A
# shorter one is left to the root buffer, which then moves beside the mux.
proc build_trunk {mux root_buffer} {
  global block db dbu cts tree_buffers
  lassign [centre $mux] start_x start_y
  lassign [centre $root_buffer] end_x end_y
  set length [expr {(abs($end_x - $start_x) + abs($end_y - $start_y)) / double($dbu)}]
  set stages [expr {$length < $cts(trunk_span) ? 0 : int(ceil($length / $cts(trunk_span)))}]
  if {$stages == 0} {
    $root_buffer setLocation $start_x $start_y
  }
  set master [$db findMaster $cts(entry_buffer)]
  set input  [$root_buffer findITerm A]
  for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
    set name   "clock_tree_${tree_buffers}"
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set net    [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set feed [$input getNet]
    $input disconnect
    $input connect $net
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $feed
    set share [expr {double($stage) / $stages}]
    $buffer setLocation [expr {round($start_x + $share * ($end_x - $start_x))}] \
                        [expr {round($start_y + $share * ($end_y - $start_y))}]
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
    incr tree_buffers
  }
  utl::info FLW 87 "[[[$mux findITerm Y] getNet] getName] trunk: [format %.0f $length] um, $stages buffers."
}

foreach root $roots {
  dict set tree_levels [$root getName] [build_tree $root]
}

# The buffer of a tree level nearest to a point
proc nearest_buffer {tree level point} {
  set best     ""
  set distance 0
  foreach buffer [lindex [dict get $::tree_levels $tree] [expr {$level - 1}]] {
    lassign [centre $buffer] x y
    set here [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $here < $distance} {
      set best     $buffer
      set distance $here
    }
  }
  return $best
}
set core_tree [$tree_net getName]

# ============================================================================
# SRAM clocks on the register tree
# ============================================================================

# Each SRAM gets a buffer of its own beside its clock pin. On a leaf net its
# pin and the wire to it made it 60 to 130 ps late, which cost about 100 ps
# of hold on every write data pin and slowed the read path. The buffer
# therefore stands beside a tree buffer cts(sram_level) levels above the
# gates, so that the SRAM is clocked about a gate delay ahead of its input
# and output registers.
set buffer_master [$db findMaster $cts(sram_buffer)]
set index 0
foreach sram $srams {
  set clock_pin [$sram findITerm $cts(sram_clock)]
  set box       [$clock_pin getBBox]
  set point     [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set feeder    [nearest_buffer $core_tree $cts(sram_level) $point]
  set buffer    [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set net       [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  set beside [expr {[$sram getOrient] eq "MY" ? [[$sram getBBox] xMax] + 2 * $dbu : [[$sram getBBox] xMin] - 4 * $dbu}]
  $buffer setLocation $beside [lindex $point 1]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$feeder findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  utl::info FLW 76 "[$sram getName] clock on [$net getName], beside [$feeder getName]."
  incr index
}

# ============================================================================
# Launch row drivers
# ============================================================================

# One driver of 265 sinks gave 170 ps of slew at the far flops and made
# their clock to output 50 ps slower than the forwarding path. Each lane
# driver therefore feeds a few row buffers, each clocking the flops of one
# stretch of the row, and the forwarding cell sits on the middle stretch.
# The lane driver stands beside the nearest buffer of the tree's last level,
# so that the row buffers take the place of the gates.
set driver_master [$db findMaster $cts(launch_driver)]
set row_master    [$db findMaster $cts(buffer)]
for {set lane 0} {$lane < 4} {incr lane} {
  set forwarder [dict get $forwarders $lane]
  set flops     {}
  set sum_x     0
  set sum_y     0
  foreach flop [dict values [dict get $launch $lane]] {
    lassign [centre $flop] x y
    lappend flops [list $x $flop]
    incr sum_x $x
    incr sum_y $y
  }
  set flops  [lsort -integer -index 0 $flops]
  set middle [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]

  set driver [odb::dbInst_create $block $driver_master launch_clock_driver_$lane]
  set net    [odb::dbNet_create $block launch_clock_$lane]
  $net setSigType CLOCK
  $driver setLocation {*}$middle
  $driver setPlacementStatus PLACED
  set feeder [nearest_buffer $core_tree 1 $middle]
  [$driver findITerm A] connect [[$feeder findITerm A] getNet]
  [$driver findITerm Y] connect $net
  $driver setDoNotTouch 1

  set count [llength $flops]
  set forward_x [lindex [centre $forwarder] 0]
  set nearest ""
  for {set row 0} {$row < $cts(launch_rows)} {incr row} {
    set stretch [lrange $flops [expr {$row * $count / $cts(launch_rows)}] [expr {($row + 1) * $count / $cts(launch_rows) - 1}]]
    set sum_x 0
    set sum_y 0
    foreach entry $stretch {
      lassign [centre [lindex $entry 1]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set row_x [expr {$sum_x / [llength $stretch]}]
    set row_y [expr {$sum_y / [llength $stretch]}]

    set buffer    [odb::dbInst_create $block $row_master launch_row_buffer_${lane}_$row]
    set row_net   [odb::dbNet_create $block launch_row_clock_${lane}_$row]
    $row_net setSigType CLOCK
    $buffer setLocation $row_x $row_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $row_net
    $buffer setDoNotTouch 1
    foreach entry $stretch {
      [[lindex $entry 1] findITerm CLK] connect $row_net
    }
    if {$nearest eq "" || abs($row_x - $forward_x) < $nearest_distance} {
      set nearest          $row_net
      set nearest_distance [expr {abs($row_x - $forward_x)}]
    }
  }
  [$forwarder findITerm A] connect $nearest
  $forwarder setDoNotTouch 1
  utl::info FLW 77 "Lane $lane: launch driver beside [$feeder getName], [llength $flops] flops on $cts(launch_rows) row buffers, forwarding cell on [$nearest getName]."
}


# ============================================================================
# Legal placement
# ============================================================================

connect_supplies
detailed_placement -max_displacement $cts(displacement)
check_placement -verbose

# ============================================================================
# Clock gate strength
# ============================================================================

# Gate copies over cts(gate_slew) at SS on placement wires take
# cts(gate_strong) here, before any route. Enlarged after routing, they
# moved once hold was mended (run R8) or got long detours (run R9).
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set strong_master [$db findMaster $cts(gate_strong)]
set strong 0
foreach cell [get_cells -hierarchical *] {
  if {![string match ICG* [get_property $cell ref_name]] || [get_property $cell ref_name] eq $cts(gate_strong)} {
    continue
  }
  set net   [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  if {$worst > $cts(gate_slew)} {
    [sta::sta_to_db_inst $cell] swapMaster $strong_master
    incr strong
  }
}
detailed_placement -max_displacement $cts(displacement)
check_placement -verbose
utl::info FLW 88 "Clock gates: $strong of [expr {[llength $gates] + $copies}] take $cts(gate_strong)."

# ============================================================================
# Tree figures
# ============================================================================

estimate_parasitics -placement
utl::redirectFileBegin $reports/4_1_cts_clocks.rpt
report_clock_skew
report_clock_latency
utl::redirectFileEnd

utl::info FLW 78 "Clock tree buffers: $tree_buffers, free register buffers: $free_count."

write_db $results/4_1_cts.odb
