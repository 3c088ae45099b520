# ============================================================================
# views_modes.tcl        Routed block under a hand-off SDC, one corner
# ============================================================================

source flow/settings.tcl
source flow/settings_route.tcl
set_thread_count 4

set analysed $::env(VIEWS_CORNER)
set mode     $::env(VIEWS_MODE)
set label    [dict get {slow ss fast ff} $analysed]
set final    $::env(VIEWS_FINAL)
set build    $::env(VIEWS_BUILD)
set sdc      [expr {[info exists ::env(VIEWS_MODE_SDC)] ? $::env(VIEWS_MODE_SDC) : "$build/solan_rpb_${mode}_$label.sdc"}]
set out_dir  $build/check
file mkdir $out_dir

foreach input [list $final.odb $build/solan_rpb.spef $sdc] {
  if {![file readable $input]} {
    utl::error FLW 241 "$input is missing"
  }
}

# ============================================================================
# Routed block at one corner
# ============================================================================

define_corners $analysed
suppress_message STA 1212
foreach lib $flow(slow_libs) {
  read_liberty [string map [list _SS_ $corner($analysed)] $lib]
}
read_liberty $flow(macro_lib)
read_db $final.odb

# A warning while reading the hand-off SDC means a constraint that matches
# nothing.
utl::teeStringBegin
read_sdc $sdc
set log [utl::teeStringEnd]
if {[regexp -line {^\[WARNING [^\n]*} $log warning]} {
  utl::error FLW 242 "$sdc gives a warning: $warning"
}
set_propagated_clock [all_clocks]
read_spef $build/solan_rpb.spef

# The block's OCV derates, which the hand-off SDC leaves to the SoC
set_timing_derate -early 0.95
set_timing_derate -late  1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# ============================================================================
# Worst setup and hold
# ============================================================================

set report $out_dir/modes_${mode}_$label.rpt
report_checks -path_delay max -group_path_count 3 -format end > $report
report_checks -path_delay min -group_path_count 3 -format end >> $report
report_checks -path_delay min -fields {slew cap} -digits 2 >> $report

set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
set late  [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
set early [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
set verdict [expr {$setup_slack >= 0 && $hold_slack >= 0 ? "PASS" : "FAIL"}]
set line [format "%s %s %s: setup %+.2f ps (%d endpoints below 0), hold %+.2f ps (%d below 0), %s" \
  $verdict $mode [string toupper $label] $setup_slack $late $hold_slack $early [file tail $sdc]]
set file [open $out_dir/modes_${mode}_$label.txt w]
puts $file $line
close $file
puts $line
