# ============================================================================
# check_flat_timing.tcl
# Setup and hold across both levels, linked flat
# ============================================================================

set check_name flat_timing
source scripts/flat_design.tcl

# ----------------------------------------------------------------------------
# Worst slack against the bars
# ----------------------------------------------------------------------------

# the specification's bars: hold at FF at least the margin, every other slack at least 0
set hold_margin_ps 5.0

set run     "$corner $::env(SIGNOFF_MODE)"
set misses  {}
set figures {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  if {![string is double -strict $worst] || ![string is double -strict $total] || abs($worst) > 1.0} {
    flat_fail "no $check slack was found at $corner"
  }
  set worst_ps [expr {$worst * 1e12}]
  set total_ps [expr {$total * 1e12}]
  set bar_ps   [expr {$check eq "hold" && $corner eq "FF" ? $hold_margin_ps : 0.0}]
  puts [format "$check_name $run %-5s WNS %8.1f ps  TNS %10.1f ps  bar %+.1f ps" $check $worst_ps $total_ps $bar_ps]
  lappend figures [format "%s %+.1f ps (bar %+.1f)" $check $worst_ps $bar_ps]
  if {$worst_ps < $bar_ps} {
    lappend misses [format "%s WNS %+.1f ps below %+.1f ps" $check $worst_ps $bar_ps]
  }
}

# the worst paths of each side, for the run's record
set report [flat_report flat_timing.$corner.$::env(SIGNOFF_MODE).rpt]
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
}
set file [open $report w]
puts $file $paths
close $file
puts "$check_name $run worst paths in $report"

if {[llength $misses]} {
  flat_fail "$run: [join $misses {, }]"
}
puts "PASS $check_name $run: [join $figures {, }]"
