# ============================================================================
# clock_slew.tcl         Clock slew at every pin of every clock tree
# ============================================================================

source flow/settings.tcl
source flow/settings_route.tcl
set_thread_count 4

set analysed $::env(CHECK_CORNER)
set label    [dict get {typical TT slow SS fast FF} $analysed]
set lib_tag  [dict get {typical _TT_ slow _SS_ fast _FF_} $analysed]
set mode     $::env(CHECK_MODE)
set sdc      [dict get {func constraints/solan_rpb_func.sdc shift constraints/solan_rpb_shift.sdc} $mode]
set out      $::env(CHECK_OUT)
file mkdir $out
foreach input [list $::env(CHECK_ODB) $::env(CHECK_SPEF) $sdc] {
  if {![file readable $input]} {
    utl::error CHK 21 "$input is missing"
  }
}

# ============================================================================
# One corner and one mode, routed database and parasitics
# ============================================================================

define_corners $analysed
suppress_message STA 1212
foreach lib $flow(slow_libs) {
  set file [string map [list _SS_ $lib_tag] $lib]
  if {![file readable $file]} {
    utl::error CHK 22 "$file is missing"
  }
  read_liberty $file
}
read_liberty $flow(macro_lib)
read_db $::env(CHECK_ODB)

set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $sdc
set log [utl::teeStringEnd]
if {[regexp -line {^\[WARNING [^\n]*} $log warning]} {
  utl::error CHK 23 "$sdc gives a warning: $warning"
}
read_spef $::env(CHECK_SPEF)

# ============================================================================
# Limit
# ============================================================================

# The sign-off limit is 60 ps of clock slew at the typical corner. It is
# judged here at every pin of every tree, not only at register clock pins,
# and at TT only; the SS and FF figures are reported beside it. A limit may
# be tightened for a trial run, never relaxed.
set limit 60.0
if {[info exists ::env(CHECK_CLOCK_SLEW_PS)]} {
  set limit [expr {min($limit, $::env(CHECK_CLOCK_SLEW_PS))}]
}
set judged [expr {$analysed eq "typical"}]

# ============================================================================
# Tree pins
# ============================================================================

# Each clock is walked in the database from its input port through
# buffers, inverters, delay cells, clock gates and the clock muxes, and
# every input pin met on the way is taken. The walk stops at any other
# cell, whose pin is a sink: a register, a clock gate's register, an SRAM.
# A tree is built on the output of its clock mux (Solan-RPB Design
# Specification, section 8.1), so the pins from the port up to the mux
# inputs are the clock's entry. They are reported apart and not judged,
# since the sign-off limit is set at register clock pins and the entry
# lies before every tree.
set block [ord::get_db_block]
set ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source direction] eq "input" && [$block findBTerm [get_full_name $source]] ne "NULL"} {
      dict set ports [get_full_name $source] 1
    }
  }
}
set required [dict get {func {core_clk rx_fclk[0] rx_fclk[1] rx_fclk[2] rx_fclk[3]} shift {scan_clk}} $mode]
foreach name $required {
  if {![dict exists $ports $name]} {
    utl::error CHK 24 "$name is not the source of a clock in the $mode mode"
  }
}

set tree_pins  {}
set entry_pins {}
set seen {}
foreach name [dict keys $ports] {
  set nets [list [list [[$block findBTerm $name] getNet] 1]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets end] net entry
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      set mux    [string match *clock_mux/clock_select [string map {\\ {}} [$inst getName]]]
      if {$entry} {
        dict set entry_pins $pin 1
        if {!$mux} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend nets [list [$output getNet] 1]
            }
          }
        } else {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend nets [list [$output getNet] 0]
            }
          }
        }
        continue
      }
      if {[$master isBlock]} {
        set kind "SRAM clock pins"
      } elseif {[string match ICG* [$master getName]]} {
        set kind "clock gate pins"
      } elseif {[$master isSequential]} {
        set kind "register clock pins"
      } else {
        set kind "buffer and mux pins"
      }
      dict set tree_pins $pin $kind
      if {$kind in {"clock gate pins" "buffer and mux pins"}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [list [$output getNet] 0]
          }
        }
      }
    }
  }
}

# ============================================================================
# Slew
# ============================================================================

set kind_worst {}
set over  {}
set kind_count {}
set unread 0
dict for {pin kind} $tree_pins {
  set object [get_pins -quiet $pin]
  if {$object eq ""} {
    incr unread
    continue
  }
  set slew [get_property $object slew_max]
  if {![string is double -strict $slew]} {
    incr unread
    continue
  }
  dict incr kind_count $kind
  if {![dict exists $kind_worst $kind] || $slew > [lindex [dict get $kind_worst $kind] 0]} {
    dict set kind_worst $kind [list $slew $pin]
  }
  if {$slew > $limit} {
    lappend over [list $slew $pin]
  }
}
if {$unread > 0} {
  utl::error CHK 25 "$unread tree pins have no slew in the timing graph"
}
set entry_worst {0.0 {}}
set entry_over  {}
foreach pin [dict keys $entry_pins] {
  set slew [get_property [get_pins $pin] slew_max]
  if {![string is double -strict $slew]} {
    utl::error CHK 27 "entry pin $pin has no slew in the timing graph"
  }
  if {$slew > [lindex $entry_worst 0]} {
    set entry_worst [list $slew $pin]
  }
  if {$slew > $limit} {
    lappend entry_over [list $slew $pin]
  }
}
if {[dict size $entry_pins] == 0} {
  utl::error CHK 28 "no entry pin found between the clock ports and the muxes"
}
foreach kind {"register clock pins" "clock gate pins" "buffer and mux pins" "SRAM clock pins"} {
  if {![dict exists $kind_count $kind]} {
    utl::error CHK 26 "no $kind found under the clock ports"
  }
}

set report [open $out/clock_slew_${analysed}_$mode.rpt w]
proc line {text} {
  puts $::report $text
  puts $text
}
line "Clock slew at $label, $mode mode"
line ""
line "Every input pin of every clock tree, from the output of its clock mux down,"
line "walked in the database through buffers, inverters, delay cells and clock"
line "gates, with the worst of rise and fall from the sign-off parasitics. The limit"
line "of [format %.0f $limit] ps is set at the typical corner and judged there at every tree pin."
line "The entry pins, from the clock ports up to the mux inputs, lie before the"
line "trees and are reported apart, not judged."
line ""
line [format "%-22s %6s %10s  %s" pins count worst "worst pin"]
foreach kind {"register clock pins" "clock gate pins" "buffer and mux pins" "SRAM clock pins"} {
  lassign [dict get $kind_worst $kind] slew pin
  line [format "%-22s %6d %7.2f ps  %s" $kind [dict get $kind_count $kind] $slew $pin]
}
line [format "%-22s %6d %7.2f ps  %s (not judged; %d over %.0f ps)" "entry pins" [dict size $entry_pins] \
  {*}$entry_worst [llength $entry_over] $limit]
line ""
set spare_pins {}
foreach pin [dict keys $tree_pins] {
  if {[string match spare_g*_sdfh_*/CLK $pin]} {
    lappend spare_pins $pin
  }
}
if {[llength $spare_pins] > 0} {
  set slews [lmap pin $spare_pins {get_property [get_pins $pin] slew_max}]
  line [format "Spare flop clock pins: %d, worst %.2f ps" [llength $spare_pins] [tcl::mathfunc::max {*}$slews]]
  line ""
}
if {[llength $over] > 0} {
  line "Pins over [format %.0f $limit] ps, worst first:"
  foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
    line [format "  %7.2f ps  %s" {*}$entry]
  }
  line ""
}

# ============================================================================
# Verdict
# ============================================================================

set pin_count [dict size $tree_pins]
if {!$judged} {
  set top [tcl::mathfunc::max {*}[lmap {kind entry} $kind_worst {lindex $entry 0}]]
  line "NOTE clock_slew $label $mode: reported, not judged, since the limit is set at TT: worst [format %.2f $top] ps, [llength $over] of $pin_count tree pins over [format %.0f $limit] ps"
} elseif {[llength $over] > 0} {
  line "FAIL clock_slew $label $mode: [llength $over] of $pin_count tree pins over [format %.0f $limit] ps, worst [format %.2f [lindex [lsort -real -decreasing -index 0 $over] 0 0]] ps"
} else {
  set top [tcl::mathfunc::max {*}[lmap {kind entry} $kind_worst {lindex $entry 0}]]
  line "PASS clock_slew $label $mode: all $pin_count tree pins within [format %.0f $limit] ps, worst [format %.2f $top] ps"
}
close $report
if {$judged && [llength $over] > 0} {
  exit 1
}
