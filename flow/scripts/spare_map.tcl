# ============================================================================
# spare_map.tcl          Spare cell map from a routed database
# ============================================================================

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# DEF names of the database's orientations
set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}

set rows {}
set count {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(g\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group function]} {
    continue
  }
  # A flop's clock pin and a clock buffer's input carry the clock; every
  # other input is on a tie net.
  set tie_net   "-"
  set clock_net "-"
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [string map {\\ {}} [[$iterm getNet] getName]]
    if {($function eq "sdfh" && [$mterm getName] eq "CLK") || $function eq "clkbuf"} {
      set clock_net $net
    } elseif {$tie_net eq "-"} {
      set tie_net $net
    }
  }
  if {$function eq "tie"} {
    set tie_net [[[$inst findITerm L] getNet] getName]
  }
  set box [$inst getBBox]
  lappend rows [list [$inst getName] [[$inst getMaster] getName] $function $group \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [dict get $def_orient [$inst getOrient]] \
    $tie_net $clock_net]
  dict incr count "$function [[$inst getMaster] getName]"
}
if {[llength $rows] == 0} {
  utl::error FLW 420 "$::env(SPARE_ODB) holds no spare cell."
}

set file [open $::env(SPARE_MAP) w]
puts $file "# Spare cells of solan_rpb, written by flow/scripts/spare_map.tcl from"
puts $file "# [file tail [file dirname $::env(SPARE_ODB)]]/[file tail $::env(SPARE_ODB)]. Do not edit."
puts $file "# x and y give the cell's lower-left corner in um from the die origin, and"
puts $file "# orient its orientation as DEF names it."
puts $file "# Every input of a spare but a flop's clock is on the tie net named in"
puts $file "# tie_net; a tie cell's row names the net it drives."
puts $file "# A spare flop's clock_net is a free-running core_clk leaf, or its group's"
puts $file "# clock net spare_<group>_clock, which the group's clock buffer (clkbuf)"
puts $file "# drives from the leaf named in the buffer's row."
puts $file "#"
puts $file [format "# %-24s %-22s %-8s %-5s %9s %9s %-6s %-22s %s" name cell function group x y orient tie_net clock_net]
foreach row [lsort -index 0 $rows] {
  puts $file [format "  %-24s %-22s %-8s %-5s %9.3f %9.3f %-6s %-22s %s" {*}$row]
}
puts $file "#"
puts $file [format "# %-8s %-22s %6s" function cell count]
foreach key [lsort [dict keys $count]] {
  puts $file [format "# %-8s %-22s %6d" {*}$key [dict get $count $key]]
}
puts $file [format "# %-8s %-22s %6d" all "" [llength $rows]]
close $file
utl::info FLW 421 "[llength $rows] spare and tie cells written to $::env(SPARE_MAP)."
