# ============================================================================
# clock_trees.tcl        Clock tree insertion and skew
# ============================================================================

source flow/settings.tcl
source flow/settings_route.tcl
set_thread_count 4

set analysed $::env(CHECK_CORNER)
set label    [dict get {slow SS fast FF} $analysed]
set out      $::env(CHECK_OUT)
file mkdir $out
foreach input [list $::env(CHECK_ODB) $::env(CHECK_SPEF) $::env(CHECK_SDC)] {
  if {![file readable $input]} {
    utl::error CHK 1 "$input is missing"
  }
}

# ============================================================================
# One corner, routed database and parasitics
# ============================================================================

# One corner a session, since a forwarded clock's latency mixes the corners
# when both are loaded.
define_corners $analysed
suppress_message STA 1212
foreach lib $flow(slow_libs) {
  read_liberty [string map [list _SS_ $corner($analysed)] $lib]
}
read_liberty $flow(macro_lib)
read_db $::env(CHECK_ODB)

# The SDC propagates the clocks once the tree is built. A warning while
# reading it means a constraint that matches nothing, so the check stops.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set log [utl::teeStringEnd]
if {[regexp -line {^\[WARNING [^\n]*} $log warning]} {
  utl::error CHK 2 "$::env(CHECK_SDC) gives a warning: $warning"
}

read_spef $::env(CHECK_SPEF)

# Drivers without a load have no parasitics in the SPEF and are left out.
# An open output pin gives the net NULL.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [sta::redirect_string_end]
set missing 0
foreach name [split $unannotated \n] {
  set name [string trim $name]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr missing
  }
}
if {![regexp {Found (\d+) unannotated} $unannotated -> total] || $missing > 0} {
  utl::error CHK 3 "$::env(CHECK_SPEF) leaves $missing loaded nets without parasitics"
}

# ============================================================================
# Targets
# ============================================================================

# The tree targets of the Solan-RPB Design Specification, section 8.1. A
# target may be tightened for a trial run, never relaxed.
proc tightened {name value} {
  if {[info exists ::env($name)]} {
    return [expr {min($value, $::env($name))}]
  }
  return $value
}
set target(core_insertion) [tightened CHECK_CORE_INSERTION_PS 350.0]
set target(core_skew)      [tightened CHECK_CORE_SKEW_PS       80.0]
set target(rx_insertion)   [tightened CHECK_RX_INSERTION_PS   150.0]
set target(rx_skew)        [tightened CHECK_RX_SKEW_PS         30.0]
set lanes {0 1 2 3}

# ============================================================================
# Sinks by group
# ============================================================================

# Each register's latency is that of its active edge, midway between its
# early and late arrival at this corner, counted from the clock's pin.
set latencies [::clock_arrival::latencies]
set macros    [::clock_arrival::macros]

proc latency {times} {
  return [expr {[lindex [dict values $times] 0] * 1e12}]
}

# The SRAM clock pins and each lane's launch flops are kept apart from the
# core_clk registers. The launch flops share a driver with their lane's
# forwarding cell and are timed against tx_fclk at the pins, so they sit
# away from the register mean on purpose.
if {![dict exists $latencies core_clk]} {
  utl::error CHK 4 "core_clk reaches no register"
}
set groups {}
dict for {pin times} [dict get $latencies core_clk] {
  set name [sta::get_full_name $pin]
  if {[[[$pin instance] cell] name] in $macros} {
    set group "SRAM clock pins"
  } elseif {[regexp {^g_lane\[(\d+)\]\.u_lane_out/out_} $name -> lane]} {
    set group "launch flops, lane $lane"
  } else {
    set group registers
  }
  dict lappend groups [list core_clk $group] [list [latency $times] $name]
}

# The capture flops of lane i are the registers of g_lane[i].u_rx_port fed
# by the inbound pins, named capture_*. Every one of them must be reached
# by the lane's own clock. The database escapes the brackets in names.
foreach lane $lanes {
  set capture  [string map [list @ $lane] {g_lane\[@\].u_rx_port/capture_*}]
  set expected 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $capture [string map {\\ {}} [$inst getName]]]} {
      incr expected
    }
  }
  if {$expected == 0 || ![dict exists $latencies rx_fclk$lane]} {
    utl::error CHK 5 "lane $lane has $expected capture flops or rx_fclk$lane reaches no register"
  }
  dict for {pin times} [dict get $latencies rx_fclk$lane] {
    set name [sta::get_full_name $pin]
    if {[string match $capture $name]} {
      set group "capture flops"
    } else {
      set group "other registers"
    }
    dict lappend groups [list rx_fclk$lane $group] [list [latency $times] $name]
  }
  set reached 0
  if {[dict exists $groups [list rx_fclk$lane "capture flops"]]} {
    set reached [llength [dict get $groups [list rx_fclk$lane "capture flops"]]]
  }
  if {$reached != $expected} {
    utl::error CHK 6 "rx_fclk$lane reaches $reached of the $expected capture flops of lane $lane"
  }
}

# ============================================================================
# Tables
# ============================================================================

# Sinks are {latency pin} pairs.
proc spread {sinks} {
  set sorted [lsort -real -index 0 $sinks]
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + [lindex $sink 0]}]
  }
  return [list [llength $sinks] [expr {$total / [llength $sinks]}] [lindex $sorted 0] [lindex $sorted end]]
}

set report [open $out/clock_trees_$analysed.rpt w]
proc line {text} {
  puts $::report $text
  puts $text
}

line "Clock trees at $label"
line ""
line "Latency is that of each sink's active edge, midway between its early and late"
line "arrival at this corner, from the clock's pin. Insertion is judged on the latest"
line "sink of the judged group and skew is latest less earliest. The core_clk SRAM"
line "clock pins and the outbound launch flops are listed apart, with the offset of"
line "their mean from the register mean, and are not part of the register skew. The"
line "launch flops are clocked with their lane's forwarding cell and judged against"
line "tx_fclk at the pins instead. The other rx_fclk registers are given for"
line "information."
line ""
line "The sinks of each clock are grouped below."
line ""
line [format "%-9s %-21s %5s %9s %9s %9s %9s %10s" clock group sinks mean earliest latest skew "from mean"]
set order [list {core_clk registers} {core_clk {SRAM clock pins}}]
foreach lane $lanes {
  lappend order [list core_clk "launch flops, lane $lane"]
}
foreach lane $lanes {
  lappend order [list rx_fclk$lane "capture flops"] [list rx_fclk$lane "other registers"]
}
foreach key $order {
  if {![dict exists $groups $key]} {
    utl::error CHK 7 "[join $key { has no }]"
  }
}

foreach key $order {
  lassign $key clock group
  set reference [expr {$clock eq "core_clk" ? "registers" : "capture flops"}]
  lassign [spread [dict get $groups [list $clock $reference]]] count reference_mean
  lassign [spread [dict get $groups $key]] count mean earliest latest
  set low  [lindex $earliest 0]
  set high [lindex $latest 0]
  dict set figures $key [list $earliest $latest]
  line [format "%-9s %-21s %5d %6.1f ps %6.1f ps %6.1f ps %6.1f ps %+7.1f ps" $clock $group $count \
    $mean $low $high [expr {$high - $low}] [expr {$mean - $reference_mean}]]
}
line ""

# ============================================================================
# Verdict
# ============================================================================

set judged [list [list core_clk registers $target(core_insertion) $target(core_skew)]]
foreach lane $lanes {
  lappend judged [list rx_fclk$lane "capture flops" $target(rx_insertion) $target(rx_skew)]
}
line "The earliest and latest sinks of the judged groups are the following."
line ""
foreach item $judged {
  lassign $item clock group
  foreach sink [dict get $figures [list $clock $group]] side {earliest latest} {
    line [format "%-9s %-8s %6.1f ps  %s" $clock $side {*}$sink]
  }
}
line ""

line "The targets are judged as follows."
line ""
line [format "%-42s %9s %9s  %s" target limit measured verdict]
set missed 0
set summary {}
foreach item $judged {
  lassign $item clock group insertion skew
  lassign [dict get $figures [list $clock $group]] earliest latest
  set low  [lindex $earliest 0]
  set high [lindex $latest 0]
  foreach {what limit value} [list insertion $insertion $high skew $skew [expr {$high - $low}]] {
    set met [expr {$value <= $limit}]
    if {!$met} {
      incr missed
      lappend summary [format "%s %s %.1f ps over %.0f" $clock $what $value $limit]
    }
    set wording [expr {$what eq "insertion" ? "insertion, latest" : "skew"}]
    line [format "%-42s %6.1f ps %6.1f ps  %s" "$clock $wording, $group" $limit $value \
      [expr {$met ? "met" : "missed"}]]
  }
}
line ""

set verdict [expr {$missed ? "FAIL" : "PASS"}]
set detail  [expr {$missed ? "$missed of [expr {2 * [llength $judged]}] targets missed: [join $summary {, }]" : \
                              "every insertion and skew target met"}]
line "$verdict clock_trees $label: $detail"
close $report
if {$missed} {
  exit 1
}
