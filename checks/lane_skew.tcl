# ============================================================================
# lane_skew.tcl          Outbound data against forwarded clock per lane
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
# Window and lanes
# ============================================================================

# The window of the Solan-RPB Design Specification, section 8.2. It may be
# tightened for a trial run, never widened.
set window 45.0
if {[info exists ::env(CHECK_LANE_WINDOW_PS)]} {
  set window [expr {min($window, $::env(CHECK_LANE_WINDOW_PS))}]
}
set lanes      {0 1 2 3}
set lane_bits  264

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# ============================================================================
# Offsets of every bit
# ============================================================================

# Each bit's worst setup path gives its latest transition and its worst
# hold path its earliest, both launched on the core_clk edge that sends
# tx_fclk. The offset is taken from tx_fclk at its pin, early for the
# latest bit and late for the earliest, plus the common-path credit. The
# path objects do not carry that credit, so it is read from the JSON report.
set bits {}
foreach lane $lanes {
  set ports [get_ports -quiet "out${lane}_*"]
  if {[llength $ports] != $lane_bits} {
    utl::error CHK 4 "lane $lane has [llength $ports] out${lane}_* ports, not $lane_bits"
  }

  foreach side {max min} {
    # A later search frees the paths of an earlier one, so the report
    # comes first.
    sta::redirect_string_begin
    report_checks -to $ports -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -format json
    set json [sta::redirect_string_end]
    set ends [find_timing_paths -to $ports -path_delay $side -group_path_count 100000 -endpoint_path_count 1]

    set names   [regexp -all -inline {"endpoint": "([^"]+)"} $json]
    set sources [regexp -all -inline {"source_clock": "([^"]+)"} $json]
    set targets [regexp -all -inline {"target_clock": "([^"]+)"} $json]
    set credits [regexp -all -inline {"crpr": ([-+0-9.e]+)} $json]
    set counts [list [llength $ends] [llength $names] [llength $sources] [llength $targets] [llength $credits]]
    if {$counts ne [list [llength $ports] {*}[lrepeat 4 [expr {2 * [llength $ports]}]]]} {
      utl::error CHK 5 "lane $lane: [llength $ends] $side paths for [llength $ports] ports"
    }
    set credit_of {}
    foreach {match name} $names {match credit} $credits {match source} $sources {match target} $targets {
      if {$source ne "core_clk" || $target ne "tx_fclk$lane"} {
        utl::error CHK 6 "$name is timed from $source against $target"
      }
      dict set credit_of $name $credit
    }

    foreach end $ends {
      set name     [get_full_name [$end pin]]
      set clock    [expr {[ps [$end target_clk_delay]] + [ps [dict get $credit_of $name]]}]
      set arrival  [ps [$end data_arrival_time]]
      set required [ps [$end data_required_time]]
      set margin   [ps [$end margin]]
      if {$side eq "max"} {
        set uncertainty [expr {$clock - $margin - $required}]
      } else {
        set uncertainty [expr {$required - $clock - $margin}]
      }
      # What is left of the required time is the uncertainty. A check against
      # another edge of tx_fclk would leave a whole period instead.
      if {$uncertainty < 0 || $uncertainty > 100} {
        utl::error CHK 7 "$name: $side check not on the launching edge of tx_fclk$lane"
      }
      dict set bits $lane $name $side [list [expr {$arrival - $clock}] $uncertainty]
    }
  }
}

# ============================================================================
# Per-bit file
# ============================================================================

set bit_file [open $out/lane_skew_${analysed}_bits.txt w]
puts $bit_file [format "%-6s %-5s %-16s %9s %9s  %s" corner lane port latest earliest within]
set uncertainties {}
foreach lane $lanes {
  foreach name [lsort -dictionary [dict keys [dict get $bits $lane]]] {
    lassign [dict get $bits $lane $name max] late late_uncertainty
    lassign [dict get $bits $lane $name min] early early_uncertainty
    lappend uncertainties $late_uncertainty $early_uncertainty
    set within [expr {$late + $late_uncertainty <= $window && $early - $early_uncertainty >= -$window}]
    dict set bits $lane $name within $within
    puts $bit_file [format "%-6s %-5d %-16s %+9.1f %+9.1f  %s" $label $lane $name $late $early \
      [expr {$within ? "yes" : "no"}]]
  }
}
close $bit_file

# ============================================================================
# Per-lane table
# ============================================================================

set report [open $out/lane_skew_$analysed.rpt w]
proc line {text} {
  puts $::report $text
  puts $text
}

line "Outbound lanes at $label, data against tx_fclk\[i\] at the pins"
line ""
line "Each offset is the time from tx_fclk\[i\] to a data bit at the pins, on the same"
line "core_clk edge, with 5% OCV and the credit for the common clock path. Latest is"
line "the worst setup transition and earliest the worst hold transition. A bit is"
set low  [format %.1f [tcl::mathfunc::min {*}$uncertainties]]
set high [format %.1f [tcl::mathfunc::max {*}$uncertainties]]
line "within the window when its offset plus the tx_fclk uncertainty of the SDC"
line [format "(%s ps) stays inside +/-%.1f ps." [expr {$low eq $high ? $low : "$low to $high"}] $window]
line ""
line [format "%-4s %4s  %9s  %-16s %9s  %-16s  %s" lane bits latest "latest bit" earliest "earliest bit" \
  [format "within +/-%.0f ps" $window]]
set outside_lanes 0
set summary {}
foreach lane $lanes {
  set latest   {-1e9 ""}
  set earliest {1e9 ""}
  set outside  0
  dict for {name figures} [dict get $bits $lane] {
    set late  [lindex [dict get $figures max] 0]
    set early [lindex [dict get $figures min] 0]
    if {$late > [lindex $latest 0]} {
      set latest [list $late $name]
    }
    if {$early < [lindex $earliest 0]} {
      set earliest [list $early $name]
    }
    if {![dict get $figures within]} {
      incr outside
    }
  }
  if {$outside > 0} {
    incr outside_lanes
  }
  line [format "%-4d %4d  %+6.1f ps  %-16s %+6.1f ps  %-16s  %s" $lane [dict size [dict get $bits $lane]] \
    {*}$latest {*}$earliest [expr {$outside ? "no, $outside bits outside" : "yes"}]]
  lappend summary [format "lane %d %+.1f/%+.1f ps" $lane [lindex $latest 0] [lindex $earliest 0]]
}
line ""

set verdict [expr {$outside_lanes ? "FAIL" : "PASS"}]
line "$verdict lane_skew $label: [join $summary {, }]"
close $report
if {$outside_lanes} {
  exit 1
}
