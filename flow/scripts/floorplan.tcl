# ============================================================================
# floorplan.tcl          Outline, rows and the macro row
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/macros.tcl
load_stage 2_1_scan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The die is the one fixed at RTL freeze, 2:1 with the long edge south. The
# core keeps the margin on three sides, and its top edge lies on a multiple
# of 2.16 um (eight rows), where the macros' M4 pins fall on M4 tracks.
set margin      $floorplan(margin)
lassign $floorplan(die) width height
set core_top    [expr {2.16 * floor(($height - $margin) / 2.16 + 1e-6)}]
set core_width  [expr {$width - 2 * $margin}]
set core_height [expr {$core_top - $margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

initialize_floorplan \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] $core_top] \
  -site      $floorplan(site)
source $platform/openRoad/make_tracks.tcl

# ============================================================================
# Macro row
# ============================================================================

# One row along the north core edge, pair k above lane k. The west bank of
# each pair is mirrored so that both pin edges face the pair's channel, and
# pairs abut back to back where the banks have no pins.
set lanes [bank_lanes $block $floorplan(macro)]
if {[dict size $lanes] != $floorplan(pairs)} {
  utl::error FLW 21 "Banks serve [dict size $lanes] lanes, expected $floorplan(pairs)."
}

set master      [[ord::get_db] findMaster $floorplan(macro)]
set bank_width  [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]
set pair_width  [expr {2 * $bank_width + $floorplan(channel)}]
set row_width   [expr {$floorplan(pairs) * $pair_width}]
set row_x       [expr {$margin + 0.054 * round(($core_width - $row_width) / 2 / 0.054)}]
set row_y       [expr {$core_top - $bank_height}]

if {$row_width > $core_width} {
  utl::error FLW 22 "Macro row is $row_width um wide, the core only $core_width um."
}

# The two banks of a pair are alike, so the first by name goes west.
for {set lane 0} {$lane < $floorplan(pairs)} {incr lane} {
  set banks {}
  foreach bank [dict get $lanes $lane] {
    lappend banks [$bank getName]
  }
  set banks [lsort -dictionary $banks]
  if {[llength $banks] != 2} {
    utl::error FLW 23 "Lane $lane has [llength $banks] banks, expected 2."
  }
  set west_x [expr {$row_x + $lane * $pair_width}]
  set east_x [expr {$west_x + $bank_width + $floorplan(channel)}]
  place_macro -macro_name [lindex $banks 0] -location [list $west_x $row_y] -orientation MY
  place_macro -macro_name [lindex $banks 1] -location [list $east_x $row_y] -orientation R0
}

# ============================================================================
# Report
# ============================================================================

# The starting utilization stays with the database for the floorplan check.
odb::dbDoubleProperty_create $block floorplan_utilization $utilization

set report [open $reports/2_2_floorplan.rpt w]
foreach line [list \
  [format "Die              %8.3f x %7.3f um" $width $height] \
  [format "Core             %8.3f x %7.3f um" $core_width $core_height] \
  [format "Cell area        %8.1f um2" $cell_area] \
  [format "Macro area       %8.1f um2" $macro_area] \
  [format "Utilization      %8.1f %%" [expr {100 * $utilization}]] \
  [format "Macro row        %8.3f um, %.3f um spare in the core" $row_width [expr {$core_width - $row_width}]] \
  [format "Row origin       %8.3f, %.3f um" $row_x $row_y]] {
  puts $report $line
  utl::info FLW 24 $line
}
close $report

write_db $results/2_2_floorplan.odb
