# ============================================================================
# spare_map.tcl          Spare cell map from a routed database
# ============================================================================

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set rows {}
set count {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(g\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group function]} {
    continue
  }
  set tie_net "-"
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      set tie_net [[$iterm getNet] getName]
      break
    }
  }
  set box [$inst getBBox]
  lappend rows [list [$inst getName] [[$inst getMaster] getName] $function $group \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient] $tie_net]
  dict incr count "$function [[$inst getMaster] getName]"
}
if {[llength $rows] == 0} {
  utl::error FLW 420 "$::env(SPARE_ODB) holds no spare cell."
}

set file [open $::env(SPARE_MAP) w]
puts $file "# Spare cells of solan_rpb, written by flow/scripts/spare_map.tcl from"
puts $file "# [file tail [file dirname $::env(SPARE_ODB)]]/[file tail $::env(SPARE_ODB)]. Do not edit."
puts $file "# x and y give the cell's lower-left corner in um from the die origin."
puts $file "# Every input of a spare is on the tie net named in the last column."
puts $file "#"
puts $file [format "# %-24s %-22s %-8s %-5s %9s %9s %-6s %s" name cell function group x y orient tie_net]
foreach row [lsort -index 0 $rows] {
  puts $file [format "  %-24s %-22s %-8s %-5s %9.3f %9.3f %-6s %s" {*}$row]
}
puts $file "#"
puts $file [format "# %-8s %-22s %6s" function cell count]
foreach key [lsort [dict keys $count]] {
  puts $file [format "# %-8s %-22s %6d" {*}$key [dict get $count $key]]
}
puts $file [format "# %-8s %-22s %6d" all "" [llength $rows]]
close $file
utl::info FLW 421 "[llength $rows] spare and tie cells written to $::env(SPARE_MAP)."
