# ============================================================================
# utilization_vt.tcl     Core utilization and SLVT share
# ============================================================================

set out $::env(CHECK_OUT)
file mkdir $out
if {![file readable $::env(CHECK_ODB)]} {
  utl::error CHK 1 "$::env(CHECK_ODB) is missing"
}
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
proc area {width height} {
  return [expr {$width * double($height) / ($::dbu * $::dbu)}]
}

# SLVT at most 35% of the standard cells. The share may be tightened for a
# trial run, never relaxed.
set slvt_limit 35.0
if {[info exists ::env(CHECK_SLVT_PCT)]} {
  set slvt_limit [expr {min($slvt_limit, $::env(CHECK_SLVT_PCT))}]
}
set starting_target 52.0

# ============================================================================
# Cells by kind
# ============================================================================

# Fill, decap and tap cells are physical only, recognised by their LEF
# class (CORE SPACER, CORE WELLTAP, ENDCAP). Every other core cell counts as
# a standard cell, tie cells, clock buffers and hold buffers included.
set count(cells)    0
set count(slvt)     0
set count(physical) 0
set count(macros)   0
set count(other)    0
set cell_area       0.0
set slvt_area       0.0
set macro_area      0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  set size   [area [$master getWidth] [$master getHeight]]
  if {[$master isBlock]} {
    incr count(macros)
    set macro_area [expr {$macro_area + $size}]
  } elseif {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
    incr count(physical)
  } elseif {[string match CORE* $type]} {
    incr count(cells)
    set cell_area [expr {$cell_area + $size}]
    if {[string match *_SL [$master getName]]} {
      incr count(slvt)
      set slvt_area [expr {$slvt_area + $size}]
    }
  } else {
    incr count(other)
  }
}
if {$count(cells) == 0 || [$core dx] == 0 || $count(other) > 0} {
  utl::error CHK 2 "$count(cells) standard cells, $count(other) cells of no known class, core [$core dx] wide"
}
set core_area [area [$core dx] [$core dy]]

# ============================================================================
# Figures
# ============================================================================

set with_macros    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set without_macros [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set slvt_share     [expr {100.0 * $count(slvt) / $count(cells)}]
set starting       [odb::dbDoubleProperty_find $block floorplan_utilization]
set starting       [expr {$starting eq "NULL" ? "not recorded" : [format "%.1f %%" [expr {100 * [$starting getValue]}]]}]

set report [open $out/utilization_vt.rpt w]
proc line {text} {
  puts $::report $text
  puts $text
}

line "Utilization and Vt mix of [file tail $::env(CHECK_ODB)]"
line ""
line "Standard cells exclude fill, decap and tap cells, known by their LEF class."
line "Utilization with macros is the area of the standard cells and macros over"
line "the core area. Without macros it is the standard-cell area over the core"
line "area left beside the macros, halos counted as free. SLVT cells are those"
line "whose master ends in _SL, counted over the standard cells."
line ""
line "The figures are listed below."
line ""
line [format "%-36s %12s" "core area" [format "%.1f um2" $core_area]]
line [format "%-36s %12s" "macros, $count(macros)" [format "%.1f um2" $macro_area]]
line [format "%-36s %12s" "standard cells, $count(cells)" [format "%.1f um2" $cell_area]]
line [format "%-36s %12d" "physical-only cells" $count(physical)]
line [format "%-36s %12s" "utilization with macros" [format "%.1f %%" $with_macros]]
line [format "%-36s %12s" "utilization without macros" [format "%.1f %%" $without_macros]]
line [format "%-36s %12s" "SLVT cells, $count(slvt)" [format "%.1f %%" $slvt_share]]
line [format "%-36s %12s" "SLVT area" [format "%.1f %%" [expr {100.0 * $slvt_area / $cell_area}]]]
line ""

# The starting target sizes the outline at floorplan and is held there by
# the floorplan check. The routed figure is given beside it, unjudged.
line [format "Starting utilization target %.0f %% with macros, at floorplan %s, routed %.1f %%." \
  $starting_target $starting $with_macros]
line ""

set met     [expr {$slvt_share <= $slvt_limit}]
set verdict [expr {$met ? "PASS" : "FAIL"}]
line [format "%s utilization_vt: SLVT %.1f %% of %d cells, limit %.1f %%; utilization %.1f %% with macros, %.1f %% without" \
  $verdict $slvt_share $count(cells) $slvt_limit $with_macros $without_macros]
close $report
if {!$met} {
  exit 1
}
