# ============================================================================
# eco_spares.tcl         Spare cell groups on the routed layout
# ============================================================================

set start [clock seconds]
source flow/scripts/load_corners.tcl
source flow/settings_spares.tcl

# The stage starts from the flow's final database and writes beside it.
set results $::env(SPARE_START)
load_corners 6_final.odb 1

# With both corners loaded, a forwarded clock's latency mixes them, so the
# outbound ports are left out of this session's figures and judged one
# corner at a time.
set_false_path -to [get_ports out*]

set spare_results $::env(FLOW_RESULTS)
set spare_reports $::env(FLOW_REPORTS)
file mkdir $spare_results
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance $route(${layer}_resistance)
}
define_process_corner -ext_model_index 0 X

proc timing_figures {label} {
  global corners
  set figures {}
  foreach scene $corners {
    set setup [sta::worst_slack -max -scene $scene]
    set hold  [sta::worst_slack -min -scene $scene]
    utl::info FLW 401 [format "%-6s %-4s setup WNS %7.2f ps  TNS %9.1f ps  hold WNS %7.2f ps  TNS %9.1f ps" \
      $label $scene $setup [sta::total_negative_slack -max -scene $scene] \
      $hold [sta::total_negative_slack -min -scene $scene]]
    lappend figures $setup $hold
  }
  return $figures
}

# ============================================================================
# Timing before
# ============================================================================

foreach scene $corners {
  read_spef -corner $scene $results/6_final.spef
}
set before [timing_figures before]

# ============================================================================
# Cell mix of the routed layout
# ============================================================================

# Logic cells by function, drive and flavour, from which the group's mix
# and drives are chosen
set mix {}
foreach inst [$block getInsts] {
  if {![regexp {^([A-Z0-9]+?)(x[0-9a-zA-Z]+)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> function drive flavour] ||
      [regexp {^(FILLER|DECAP|TAPCELL)} $function]} {
    continue
  }
  dict incr mix "$function $drive $flavour"
}
set file [open $spare_reports/spare_mix.rpt w]
puts $file [format "%-10s %-8s %8s %8s %8s" function drive LVT SLVT total]
set logic_cells 0
foreach key [lsort -unique [lmap {key count} $mix {lrange $key 0 1}]] {
  set lvt  [expr {[dict exists $mix "$key L"] ? [dict get $mix "$key L"] : 0}]
  set slvt [expr {[dict exists $mix "$key SL"] ? [dict get $mix "$key SL"] : 0}]
  puts $file [format "%-10s %-8s %8d %8d %8d" {*}$key $lvt $slvt [expr {$lvt + $slvt}]]
  incr logic_cells [expr {$lvt + $slvt}]
}
puts $file [format "%-19s %8s %8s %8d" all "" "" $logic_cells]
close $file

# ============================================================================
# Group points
# ============================================================================

# The logic band lies below the bank row, the channels between its
# back-to-back pairs, and the side strips between the row and the core's
# edges. Each region is cut into the fewest tiles whose corners lie within
# the reach of the tile's centre, and each tile gets one group there.
set core  [$block getCoreArea]
set halo  [expr {round($floorplan(halo) * $dbu)}]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $floorplan(macro)} {
    lappend banks [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin]]
  }
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 2 * $floorplan(pairs)} {
  utl::error FLW 402 "Found [llength $banks] banks, not [expr {2 * $floorplan(pairs)}]."
}
set row_bottom [expr {[tcl::mathfunc::min {*}[lmap bank $banks {lindex $bank 2}]] - $halo}]

set regions {}
lappend regions [list band [$core xMin] [$core yMin] [$core xMax] $row_bottom $spares(reach)]
lappend regions [list side [$core xMin] $row_bottom [expr {[lindex $banks 0 0] - $halo}] [$core yMax] $spares(reach)]
foreach west [lrange $banks 0 end-1] east [lrange $banks 1 end] {
  if {[lindex $east 0] > [lindex $west 1]} {
    lappend regions [list channel [expr {[lindex $west 1] + $halo}] $row_bottom \
                                  [expr {[lindex $east 0] - $halo}] [$core yMax] $spares(channel_reach)]
  }
}
lappend regions [list side [expr {[lindex $banks end 1] + $halo}] $row_bottom [$core xMax] [$core yMax] $spares(reach)]

proc tiles {width height reach} {
  set best {}
  for {set columns 1} {$columns <= 100} {incr columns} {
    set half_width [expr {$width / (2.0 * $columns)}]
    if {$half_width >= $reach} {
      continue
    }
    set rows [expr {int(ceil($height / (2.0 * sqrt($reach ** 2 - $half_width ** 2))))}]
    if {$best eq "" || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
      set best [list $columns $rows]
    }
  }
  return $best
}

set groups {}
set plan [open $spare_reports/spare_plan.rpt w]
puts $plan [format "%-8s %10s %10s %10s %10s %6s %8s %8s %9s" region x0 y0 x1 y1 reach columns rows corner]
foreach region $regions {
  lassign $region kind x0 y0 x1 y1 reach
  set width  [expr {($x1 - $x0) / double($dbu)}]
  set height [expr {($y1 - $y0) / double($dbu)}]
  lassign [tiles $width $height $reach] columns rows
  set far_corner [expr {hypot($width / $columns, $height / $rows) / 2}]
  puts $plan [format "%-8s %10.3f %10.3f %10.3f %10.3f %6.1f %8d %8d %9.2f" $kind \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
    [expr {$y1 / double($dbu)}] $reach $columns $rows $far_corner]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round($x0 + ($column + 0.5) * ($x1 - $x0) / double($columns))}]
      set y [expr {round($y0 + ($row + 0.5) * ($y1 - $y0) / double($rows))}]
      lappend groups [list [format g%02d [llength $groups]] $kind $x $y]
    }
  }
}
utl::info FLW 403 "[llength $groups] spare groups in [llength $regions] regions."

# ============================================================================
# Free sites
# ============================================================================

# A run is a stretch of one row covered by abutting fill and decap cells.
# Spares go only on runs, so no placed cell moves.
set fill_masters {}
foreach name $route(fill_cells) {
  dict set fill_masters $name 1
}
set fills {}
foreach inst [$block getInsts] {
  if {[dict exists $fill_masters [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend fills [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set runs {}
dict for {y row} $fills {
  set run {}
  foreach fill [lsort -integer -index 0 $row] {
    lassign $fill x0 x1 inst
    if {$run ne "" && $x0 == [lindex $run 2]} {
      lset run 2 $x1
      lset run 4 [concat [lindex $run 4] [list $inst]]
    } else {
      if {$run ne ""} {
        lappend runs $run
      }
      set run [list $y $x0 $x1 [$inst getOrient] [list $inst]]
    }
  }
  lappend runs $run
}
set site   [[[lindex [$block getRows] 0] getSite] getWidth]
set height [[[lindex [$block getRows] 0] getSite] getHeight]
utl::info FLW 404 "[llength $runs] fill runs in [dict size $fills] rows."

# ============================================================================
# Spare placement
# ============================================================================

# Every cell of a group takes the free sites nearest the group's point,
# largest cell first. The fill under it is taken out.
set members {}
foreach entry $spares(group) {
  lassign $entry function cell count
  for {set index 0} {$index < $count} {incr index} {
    lappend members [list $function $cell $index]
  }
}
for {set index 0} {$index < $spares(ties)} {incr index} {
  lappend members [list tie $spares(tie) $index]
}
set members [lsort -decreasing -command {apply {{a b} {
  expr {[[[ord::get_db] findMaster [lindex $a 1]] getWidth] - [[[ord::get_db] findMaster [lindex $b 1]] getWidth]}
}}} $members]

# ============================================================================
# Spare flop clocks: leaves and level nets
# ============================================================================

# The core_clk tree has, above each register, a free buffer or a clock
# gate, and above those a level net: a net driven by one of the tree's
# level buffers, whose loads are only clock gates and free buffers. A
# spare flop is clocked at the depth of every other register, so that it
# counts in the tree's skew like them. A group close to a register of a
# free-running leaf (a net driven by a free buffer, so behind no clock
# gate) joins its flops to that leaf. Any other group gets a clock buffer
# of the tree's free-buffer cell, which joins a level net beside one of
# its loads as one more free buffer and drives the group's flops. The
# launch rows, forwarding cells, SRAM clock branches and rx_fclk trees
# are never used: their nets have other loads, or reach no core clock mux.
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

proc is_free_buffer {inst} {
  global spares
  return [expr {[[$inst getMaster] getName] eq $spares(clock_buffer) && ![string match spare_* [$inst getName]]}]
}

# A free-running leaf: driven by a free buffer of the core_clk tree, loading
# only register clock pins, none of them a lane's launch flop.
proc core_free_leaf {net} {
  global spares
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_free_buffer [$driver getInst]] || ![reaches_core_mux [$driver getInst]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] ||
        [[$iterm getMTerm] getName] ne $spares(clock_pin) ||
        [string match *u_lane_out/out_* [[$iterm getInst] getName]]} {
      return 0
    }
  }
  return 1
}

# A level net: driven by the tree's level buffer, loading only the clock
# pins of clock gates and the inputs of free buffers.
proc core_level_net {net} {
  global cts
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $cts(buffer) ||
      ![reaches_core_mux [$driver getInst]]} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {!([string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK") &&
        ![is_free_buffer $inst]} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0}]
}

# Registers below a net of the tree, through clock gates and free buffers
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [is_free_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[registers_below [$output getNet]]
        }
      }
    } else {
      lappend found $inst
    }
  }
  return $found
}

# Headroom from the routed parasitics, against the worst setup and hold
# before the spares: worst slew at the net's pins, and setup slack after the
# registers below it and hold slack into them, both corners.
set worst_setup [tcl::mathfunc::min {*}[lmap {late early} $before {set late}]]
set worst_hold  [tcl::mathfunc::min {*}[lmap {late early} $before {set early}]]
proc headroom {net} {
  global spares worst_setup worst_hold
  set slew 0.0
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
    set slew [expr {max($slew, [get_property [get_pins $name] slew_max])}]
    set box  [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set setup 1e9
  set hold  1e9
  foreach inst [registers_below $net] {
    foreach pin [get_pins [string map {\\ {}} [$inst getName]]/*] {
      if {[get_property $pin direction] eq "output"} {
        set value [get_property $pin slack_max]
        if {[string is double -strict $value]} {
          set setup [expr {min($setup, $value)}]
        }
      } elseif {![get_property $pin is_clock]} {
        set value [get_property $pin slack_min]
        if {[string is double -strict $value]} {
          set hold [expr {min($hold, $value)}]
        }
      }
    }
  }
  set ok [expr {$slew <= $spares(leaf_slew) && $setup >= $worst_setup + $spares(leaf_margin) &&
                $hold >= $worst_hold + $spares(leaf_margin)}]
  return [list $net $points [llength $points] $slew [list $setup $hold] $ok]
}

set leaves {}
set levels {}
foreach net [$block getNets] {
  if {[core_free_leaf $net]} {
    dict set leaves [$net getName] [headroom $net]
  } elseif {[core_level_net $net]} {
    dict set levels [$net getName] [headroom $net]
  }
}
foreach kind {leaves levels} {
  set usable($kind) 0
  dict for {name entry} [set $kind] {
    incr usable($kind) [lindex $entry 5]
  }
}
utl::info FLW 414 "[dict size $leaves] free-running core_clk leaves, $usable(leaves) with headroom;\
  [dict size $levels] level nets, $usable(levels) with headroom."
if {$usable(leaves) == 0 || $usable(levels) == 0} {
  utl::error FLW 415 "No core_clk leaf or level net with headroom found."
}

# Nearest pin of each net with headroom, {distance net x y}, measured along
# the axes from the group's point
proc nearest_pins {nets gx gy extra limit} {
  set list {}
  dict for {name entry} $nets {
    lassign $entry net points count slew slack ok
    if {!$ok || $count + $extra > $limit} {
      continue
    }
    set best {}
    foreach point $points {
      lassign $point px py
      set distance [expr {abs($px - $gx) + abs($py - $gy)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $name $px $py]
      }
    }
    lappend list $best
  }
  return [lsort -integer -index 0 [lsort -index 1 $list]]
}

# A group whose point lies within the direct branch of a leaf's register
# joins its flops to that leaf. The other groups are served farthest first,
# by the distance to the nearest level net pin with headroom, so that the
# side strips and outer channels keep the level nets nearest to them; each
# takes the nearest level net with room left, at most three groups a net.
set flop_count 0
foreach entry $spares(group) {
  if {[lindex $entry 0] eq "sdfh"} {
    set flop_count [lindex $entry 2]
  }
}
set direct_branch [expr {round($spares(direct_branch) * $dbu)}]
set clocking {}
set served   {}
set options  {}
foreach group $groups {
  lassign $group name kind gx gy
  set direct {}
  foreach candidate [nearest_pins $leaves $gx $gy $flop_count $spares(leaf_pins)] {
    lassign $candidate distance leaf
    if {$distance <= $direct_branch && ![dict exists $served $leaf]} {
      set direct $candidate
    }
    break
  }
  if {$direct ne ""} {
    lassign $direct distance leaf
    dict set served $leaf 1
    dict set leaves $leaf [lreplace [dict get $leaves $leaf] 2 2 [expr {[lindex [dict get $leaves $leaf] 2] + $flop_count}]]
    dict set clocking $name [list $leaf $distance direct]
    continue
  }
  set list [nearest_pins $levels $gx $gy 1 $spares(level_pins)]
  if {[llength $list] == 0} {
    utl::error FLW 416 "No level net with headroom for group $name."
  }
  lappend options [list $name $kind $list]
}
set buffer_groups {}
foreach option [lsort -decreasing -command {apply {{a b} {
  expr {[lindex $a 2 0 0] - [lindex $b 2 0 0]}
}}} [lsort -index 0 $options]] {
  lassign $option name kind list
  set chosen {}
  foreach candidate $list {
    lassign $candidate distance level px py
    if {(![dict exists $served $level] || [dict get $served $level] < $spares(level_groups)) &&
        [lindex [dict get $levels $level] 2] + 1 <= $spares(level_pins)} {
      set chosen $candidate
      break
    }
  }
  if {$chosen eq ""} {
    utl::error FLW 417 "No level net with room left for group $name."
  }
  lassign $chosen distance level px py
  dict incr served $level
  dict set levels $level [lreplace [dict get $levels $level] 2 2 [expr {[lindex [dict get $levels $level] 2] + 1}]]
  dict set clocking $name [list $level $distance buffer]
  lappend buffer_groups [list $name $kind $px $py [list [list clkbuf $spares(clock_buffer) 0]]]
}
set buffer_groups [lsort -index 0 $buffer_groups]
utl::info FLW 418 "[expr {[dict size $clocking] - [llength $buffer_groups]}] groups clock their flops from a leaf\
  within $spares(direct_branch) um, [llength $buffer_groups] through a clock buffer on a level net."

# ============================================================================
# Wires over the free sites
# ============================================================================

# A spare under another net's M1 or M2 wire, or beside its V1 or V2 cut,
# would make the router move that net to reach the spare's pins. Such wires
# are collected for the rows near each group, and the spares take sites
# clear of them where the reach allows.
set window  [expr {round($spares(window) * $dbu)}]
set span    [expr {round($spares(span) * $dbu)}]
set clear   [expr {round($spares(clearance) * $dbu)}]
set detour  [expr {round($spares(detour) * $dbu)}]
set row_y0  [$core yMin]
set watched {}
foreach group [concat $groups $buffer_groups] {
  lassign $group name kind gx gy
  for {set y [expr {$gy - $window - $height}]} {$y <= $gy + $window} {incr y $height} {
    set row [expr {$row_y0 + (($y - $row_y0) / $height) * $height}]
    dict lappend watched $row [list [expr {$gx - $span}] [expr {$gx + $span}]]
  }
}

proc cover {x0 y0 x1 y1} {
  global watched covered beside row_y0 height
  set first [expr {$row_y0 + (($y0 - $row_y0) / $height) * $height}]
  for {set row $first} {$row < $y1} {incr row $height} {
    if {![dict exists $watched $row]} {
      continue
    }
    foreach range [dict get $watched $row] {
      if {$x1 >= [lindex $range 0] && $x0 <= [lindex $range 1]} {
        dict lappend covered $row [list $x0 $x1]
        dict lappend beside $row [list $x0 $x1 $::wire_net]
        break
      }
    }
  }
}

set covered {}
set beside  {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set wire_net [$net getName]
  $decoder begin [$net getWire]
  set previous {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
      set layer [[$decoder getLayer] getName]
      if {$previous ne "" && $layer in {M1 M2}} {
        lassign $previous xa ya
        lassign $point xb yb
        set half [expr {[[$decoder getLayer] getWidth] / 2}]
        cover [expr {min($xa, $xb) - $half}] [expr {min($ya, $yb) - $half + 1}] \
              [expr {max($xa, $xb) + $half}] [expr {max($ya, $yb) + $half - 1}]
      }
      set previous $point
    } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      if {$previous ne "" && [[$via getBottomLayer] getName] in {M1 M2}} {
        set box [$via getBBox]
        lassign $previous xa ya
        cover [expr {$xa + [$box xMin]}] [expr {$ya + [$box yMin] + 1}] \
              [expr {$xa + [$box xMax]}] [expr {$ya + [$box yMax] - 1}]
      }
    } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                              $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set previous {}
    }
  }
}

# Each row's covered stretches, widened by the clearance, merged and sorted
dict for {row wires} $covered {
  set merged {}
  foreach wire [lsort -integer -index 0 $wires] {
    set lo [expr {[lindex $wire 0] - $clear}]
    set hi [expr {[lindex $wire 1] + $clear}]
    if {[llength $merged] && $lo <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($hi, [lindex $merged end 1])}]
    } else {
      lappend merged [list $lo $hi]
    }
  }
  dict set covered $row $merged
}

# Free stretches of a run, as {x0 x1} pairs on the site grid
proc clear_stretches {y x0 x1} {
  global covered site
  if {![dict exists $covered $y]} {
    return [list [list $x0 $x1]]
  }
  set stretches {}
  set a $x0
  foreach wire [dict get $covered $y] {
    lassign $wire lo hi
    if {$hi <= $a} {
      continue
    }
    if {$lo >= $x1} {
      break
    }
    set left [expr {$a + (($lo - $a) / $site) * $site}]
    if {$left > $a} {
      lappend stretches [list $a $left]
    }
    set a [expr {max($a, $x0 + (($hi - $x0 + $site - 1) / $site) * $site)}]
  }
  if {$a < $x1} {
    lappend stretches [list $a $x1]
  }
  return $stretches
}

global_route -start_incremental

set removed {}
set placed  {}
set under   0
foreach group [concat $groups $buffer_groups] {
  lassign $group name kind gx gy
  set group_members [expr {[llength $group] > 4 ? [lindex $group 4] : $members}]
  set nearby {}
  set options {}
  for {set index 0} {$index < [llength $runs]} {incr index} {
    lassign [lindex $runs $index] y x0 x1
    if {abs($y + $height / 2 - $gy) <= $window && $x1 > $gx - $span && $x0 < $gx + $span} {
      lappend nearby $index
      dict set options $index [clear_stretches $y $x0 $x1]
    }
  }
  foreach member $group_members {
    lassign $member function cell index
    set master [$db findMaster $cell]
    set width  [$master getWidth]
    set best  {}
    set under_best {}
    foreach run_index $nearby {
      lassign [lindex $runs $run_index] y x0 x1 orient
      if {$x1 - $x0 < $width} {
        continue
      }
      foreach stretch [concat [list [list $x0 $x1 1]] [dict get $options $run_index]] {
        lassign $stretch a b covered_run
        if {$b - $a < $width} {
          continue
        }
        set x [expr {$a + round(($gx - $width / 2.0 - $a) / double($site)) * $site}]
        set x [expr {min(max($x, $a), $b - $width)}]
        set distance [expr {abs($x + $width / 2.0 - $gx) + abs($y + $height / 2.0 - $gy)}]
        if {$covered_run eq ""} {
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $run_index $x]
          }
        } elseif {$under_best eq "" || $distance < [lindex $under_best 0]} {
          set under_best [list $distance $run_index $x]
        }
      }
    }
    if {$best eq "" || [lindex $best 0] > [lindex $under_best 0] + $detour} {
      if {$under_best eq ""} {
        utl::error FLW 405 "No free sites for $cell of group $name within $spares(window) um."
      }
      set best $under_best
      incr under
    }
    lassign $best distance run_index x
    lassign [lindex $runs $run_index] y x0 x1 orient run_fills

    set left  {}
    set right {}
    foreach fill $run_fills {
      set box [$fill getBBox]
      if {[$box xMax] <= $x} {
        lappend left $fill
      } elseif {[$box xMin] >= $x + $width} {
        lappend right $fill
      } else {
        lappend removed [list [$fill getName] [[$fill getMaster] getName]]
        odb::dbInst_destroy $fill
      }
    }
    lset runs $run_index [list $y $x0 $x $orient $left]
    lappend runs [list $y [expr {$x + $width}] $x1 $orient $right]
    lappend nearby [expr {[llength $runs] - 1}]
    dict set options $run_index [clear_stretches $y $x0 $x]
    dict set options [expr {[llength $runs] - 1}] [clear_stretches $y [expr {$x + $width}] $x1]

    set inst [odb::dbInst_create $block $master "spare_${name}_${function}_$index"]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    lappend placed [list $inst $name $function $index]
  }
}
utl::info FLW 406 "[llength $placed] spare and tie cells placed and [llength $removed] fill cells taken out.\
  $under cells lie under or beside another net's wire."

# Routed nets with a wire or cut within the clearance of a spare, which the
# router may move to reach the spare's pins
set neighbours {}
foreach entry $placed {
  set box [[lindex $entry 0] getBBox]
  set row [$box yMin]
  if {![dict exists $beside $row]} {
    continue
  }
  foreach wire [dict get $beside $row] {
    lassign $wire lo hi name
    if {$hi >= [$box xMin] - $clear && $lo <= [$box xMax] + $clear} {
      dict set neighbours $name 1
    }
  }
}
utl::info FLW 413 "[dict size $neighbours] routed nets lie within the clearance of a spare."

# ============================================================================
# Ties
# ============================================================================

# Each spare's inputs go to the tie net with fewer loads so far, a whole
# cell at a time. A flop's clock pin (of type CLOCK in the LEF, so not
# among the signal inputs) and the clock buffer are left for the tree
# below.
set tie_nets {}
foreach entry $placed {
  lassign $entry inst name function index
  if {$function eq "tie"} {
    set net [odb::dbNet_create $block "spare_${name}_low_$index"]
    $net setSigType SIGNAL
    [$inst findITerm L] connect $net
    dict set tie_nets $name $index [list $net 0]
  }
}
foreach entry $placed {
  lassign $entry inst name function index
  if {$function in {tie clkbuf}} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "INPUT" &&
        !($function eq "sdfh" && [[$iterm getMTerm] getName] eq $spares(clock_pin))} {
      lappend inputs $iterm
    }
  }
  set target {}
  dict for {tie entry} [dict get $tie_nets $name] {
    if {$target eq "" || [lindex $entry 1] < [lindex [dict get $tie_nets $name $target] 1]} {
      set target $tie
    }
  }
  lassign [dict get $tie_nets $name $target] net loads
  foreach iterm $inputs {
    $iterm connect $net
  }
  dict set tie_nets $name $target [list $net [expr {$loads + [llength $inputs]}]]
}
# ============================================================================
# Spare flop clocks: connections
# ============================================================================

# A group's flops join its leaf, or its clock buffer's net, whose buffer
# joins a level net. Each leaf or level net that takes a pin loses its wires
# and is routed again.
set clock_nets  {}
set leaf_routed {}
dict for {name entry} $clocking {
  lassign $entry leaf distance how
  if {$how eq "buffer"} {
    set leaf_net [lindex [dict get $levels $leaf] 0]
  } else {
    set leaf_net [lindex [dict get $leaves $leaf] 0]
  }
  set flops  {}
  set buffer {}
  foreach spare $placed {
    lassign $spare inst group function
    if {$group ne $name} {
      continue
    }
    if {$function eq "sdfh"} {
      lappend flops $inst
    } elseif {$function eq "clkbuf"} {
      set buffer $inst
    }
  }
  if {$how eq "buffer"} {
    set net [odb::dbNet_create $block "spare_${name}_clock"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $leaf_net
    [$buffer findITerm Y] connect $net
    lappend clock_nets $net
  } else {
    set net $leaf_net
  }
  foreach flop $flops {
    [$flop findITerm $spares(clock_pin)] connect $net
  }
  dict set leaf_routed $leaf $leaf_net
}
foreach leaf [dict keys $leaf_routed] {
  set wire [[dict get $leaf_routed $leaf] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 419 "[dict size $leaf_routed] leaves and level nets take spare clock pins, [llength $clock_nets] group clock nets added."

# Kept from now on, so that no later repair or removal touches them
foreach entry $placed {
  [lindex $entry 0] setDoNotTouch 1
}
foreach net $clock_nets {
  $net setDoNotTouch 1
}
set new_nets $clock_nets
dict for {name ties} $tie_nets {
  dict for {tie entry} $ties {
    [lindex $entry 0] setDoNotTouch 1
    lappend new_nets [lindex $entry 0]
  }
}
connect_supplies
check_placement -verbose

# ============================================================================
# Route
# ============================================================================

set_routing_layers -signal $route(signal_layers) -clock $route(tree_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(adjustment)
global_route -end_incremental

detailed_route \
  -output_drc  $spare_reports/spare_drc.rpt \
  -output_maze $spare_results/spare_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

set violations [drt::detailed_route_num_drvs]
set antennas   [check_antennas -report_file $spare_reports/spare_antennas.rpt]
utl::info FLW 407 "Spare route: $violations violations, $antennas antenna violations."
if {$violations > 0 || $antennas > 0} {
  utl::error FLW 408 "The spare route left $violations violations and $antennas antenna violations."
}

# ============================================================================
# Fill
# ============================================================================

set before_fill [llength [$block getInsts]]
filler_placement $route(fill_cells)
set added_fill [expr {[llength [$block getInsts]] - $before_fill}]
connect_supplies
check_placement -verbose
utl::info FLW 409 "$added_fill fill cells placed in the gaps beside the spares."

# ============================================================================
# Database, netlist and DEF
# ============================================================================

# As in the final stage, the database and DEF are written before
# extraction, which drops the router's patches.
write_db  $spare_results/6_final.odb
write_def $spare_results/6_final.def

set physical {}
foreach lib [$db getLibs] {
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
write_verilog -remove_cells $physical $spare_results/6_final.v

# ============================================================================
# Reach, area and leakage
# ============================================================================

# Group centre, the mean of its cells' centres
set centres {}
foreach entry $placed {
  lassign $entry inst name function
  if {$function eq "clkbuf"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend centres $name [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set points {}
dict for {name list} $centres {
  set xs [lmap point $list {lindex $point 0}]
  set ys [lmap point $list {lindex $point 1}]
  lappend points [list $name [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Farthest logic cell from its nearest group
set physical_masters {}
foreach name $physical {
  dict set physical_masters $name 1
}
set farthest {0 {}}
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [dict exists $physical_masters [$master getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  incr logic
  set box [$inst getBBox]
  set cx  [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set cy  [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest 1e12
  foreach point $points {
    set nearest [expr {min($nearest, hypot($cx - [lindex $point 1], $cy - [lindex $point 2]))}]
  }
  if {$nearest > [lindex $farthest 0]} {
    set farthest [list $nearest [$inst getName]]
  }
}

set area 0.0
set by_function {}
foreach entry $placed {
  lassign $entry inst name function
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict incr by_function "$function [$master getName]"
}

puts $plan ""
puts $plan [format "%-6s %-8s %12s %12s %12s %12s %8s" group region point_x point_y centre_x centre_y cells]
foreach group $groups point $points {
  lassign $group name kind gx gy
  puts $plan [format "%-6s %-8s %12.3f %12.3f %12.3f %12.3f %8d" $name $kind [expr {$gx / double($dbu)}] \
    [expr {$gy / double($dbu)}] [expr {[lindex $point 1] / $dbu}] [expr {[lindex $point 2] / $dbu}] \
    [llength [dict get $centres $name]]]
}
puts $plan ""
puts $plan [format "%-8s %-24s %6s" function cell count]
dict for {key count} $by_function {
  puts $plan [format "%-8s %-24s %6d" {*}$key $count]
}
puts $plan ""
puts $plan [format "spare and tie cells     %8d, %.2f %% of %d logic cells" [llength $placed] \
  [expr {100.0 * [llength $placed] / $logic}] $logic]
puts $plan [format "spare cell area         %8.2f um2" $area]
puts $plan [format "farthest logic cell     %8.2f um from a group (%s)" [expr {[lindex $farthest 0] / $dbu}] [lindex $farthest 1]]
puts $plan [format "tie nets                %8d" [expr {[llength $new_nets] - [llength $clock_nets]}]]
puts $plan [format "group clock nets        %8d" [llength $clock_nets]]
puts $plan [format "tree nets routed again  %8d" [dict size $leaf_routed]]
puts $plan [format "cells under a wire      %8d" $under]
puts $plan [format "nets beside a spare     %8d" [dict size $neighbours]]
puts $plan [format "fill cells taken out    %8d" [llength $removed]]
puts $plan [format "fill cells placed       %8d" $added_fill]

# Clock of each group's flops: the leaf or level net, the distance from the
# group's point to its nearest pin, the net's pins with the spares, and its
# headroom before the spares
puts $plan ""
puts $plan [format "%-6s %-8s %-16s %9s %-7s %6s %11s %11s %11s" group region net distance clock pins \
  "slew SS" "setup" "hold"]
foreach group $groups {
  lassign $group name kind
  lassign [dict get $clocking $name] leaf distance how
  if {$how eq "buffer"} {
    lassign [dict get $levels $leaf] net leaf_pins count slew slack
  } else {
    lassign [dict get $leaves $leaf] net leaf_pins count slew slack
  }
  puts $plan [format "%-6s %-8s %-16s %6.2f um %-7s %6d %8.2f ps %8.2f ps %8.2f ps" $name $kind [$net getName] \
    [expr {$distance / double($dbu)}] $how $count $slew {*}$slack]
}
close $plan

set file [open $spare_reports/fill_removed.txt w]
foreach entry [lsort -index 0 $removed] {
  puts $file [join $entry " "]
}
close $file
utl::info FLW 410 [format "Farthest logic cell %.2f um from a spare group, %.2f um2 of spares." \
  [expr {[lindex $farthest 0] / $dbu}] $area]

# ============================================================================
# Timing after
# ============================================================================

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $spare_results/6_final.spef
foreach scene $corners {
  read_spef -corner $scene $spare_results/6_final.spef
}
set after [timing_figures after]

# Clock slew at the spare flops and at every register of the leaves that
# took them, from the new parasitics, worst of both corners
set file [open $spare_reports/spare_clocks.rpt w]
puts $file [format "%-28s %-24s %12s" pin net "slew, ps"]
set worst_spare 0.0
set worst_leaf  0.0
foreach entry [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $placed] {
  lassign $entry inst name function
  if {$function ne "sdfh"} {
    continue
  }
  set iterm [$inst findITerm $spares(clock_pin)]
  set slew  [get_property [get_pins [$inst getName]/$spares(clock_pin)] slew_max]
  set worst_spare [expr {max($worst_spare, $slew)}]
  puts $file [format "%-28s %-24s %12.2f" [$inst getName]/$spares(clock_pin) [[$iterm getNet] getName] $slew]
}
foreach leaf [lsort [dict keys $leaf_routed]] {
  foreach iterm [[dict get $leaf_routed $leaf] getITerms] {
    if {[$iterm isInputSignal]} {
      set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      set worst_leaf [expr {max($worst_leaf, [get_property [get_pins $name] slew_max])}]
    }
  }
}
puts $file ""
puts $file [format "worst slew at a spare flop          %8.2f ps" $worst_spare]
puts $file [format "worst slew on a tree net that took one %6.2f ps" $worst_leaf]
close $file
utl::info FLW 420 [format "Worst clock slew at SS: %.2f ps at a spare flop, %.2f ps on the tree nets that took them." \
  $worst_spare $worst_leaf]

utl::redirectFileBegin $spare_reports/spare_leakage.rpt
report_power -corner slow -instances [get_cells spare_*]
utl::redirectFileEnd

utl::redirectFileBegin $spare_reports/6_final_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
utl::redirectFileEnd

foreach old $before new $after {
  if {abs($new - $old) > $spares(timing_drift)} {
    utl::warn FLW 411 [format "A worst slack moved from %.2f to %.2f ps." $old $new]
  }
}
utl::info FLW 412 "Spare ECO: [expr {[clock seconds] - $start}] s in all."
