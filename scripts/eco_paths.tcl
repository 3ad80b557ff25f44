# ============================================================================
# eco_paths.tcl
# Slack through each net that the ECO changed
# ============================================================================

# Inputs as for the flat checks, with ECO_NETS (the ECO's list of changed nets) and
# ECO_SLACK, the table to write. The nets are timed flat, with the tiles.
set check_name eco_paths
source scripts/flat_design.tcl

set nets_file [flat_input ECO_NETS]
set table     $::env(ECO_SLACK)

# the specification's bars: hold at FF at least the margin, setup and hold elsewhere at least 0
set hold_margin_ps 5.0

set run  "$corner $::env(SIGNOFF_MODE)"
set bars [dict create setup 0.0 hold [expr {$corner eq "FF" ? $hold_margin_ps : 0.0}]]

# ----------------------------------------------------------------------------
# Slack through each changed net
# ----------------------------------------------------------------------------

# A tie net reaches only unused spare inputs and has no timed path. Any other net must carry
# a timed path on one side at least, since a register-domain signal crosses to the core
# untimed on the other in func mode.
set rows   {}
set misses {}
set worst  [dict create setup {} hold {}]
set file [open $nets_file]
foreach name [split [string trim [read $file]] \n] {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    flat_fail "changed net $name is not in the netlist"
  }

  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set tie [expr {[llength $drivers] > 0}]
  foreach driver $drivers {
    if {![string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      set tie 0
    }
  }

  # one path for each path group, of which the least slack counts
  foreach side {setup hold} delay {max min} {
    set slack_ps ""
    foreach path [find_timing_paths -through $net -path_delay $delay] {
      set slack [get_property $path slack]
      if {[string is double -strict $slack] && ($slack_ps eq "" || $slack < $slack_ps)} {
        set slack_ps $slack
      }
    }
    if {$slack_ps eq ""} {
      set $side untimed
      continue
    }
    set $side [format %.1f $slack_ps]
    set bar_ps [dict get $bars $side]
    if {$slack_ps < $bar_ps} {
      lappend misses [format "%s %s %+.1f ps below %+.1f ps" $name $side $slack_ps $bar_ps]
    }
    set least [dict get $worst $side]
    if {$least eq "" || $slack_ps < [lindex $least 0]} {
      dict set worst $side [list $slack_ps $name]
    }
  }
  if {!$tie && $setup eq "untimed" && $hold eq "untimed"} {
    lappend misses "$name is not a tie net and has no timed path"
  }

  lappend rows [list $name $setup $hold]
  puts [format "eco_paths $run %-28s setup %8s ps  hold %8s ps%s" $name $setup $hold [expr {$tie ? "  tie" : ""}]]
}
close $file

file mkdir [file dirname $table]
set out [open $table w]
puts $out "net\tcorner\tmode\tsetup_ps\thold_ps"
foreach row $rows {
  lassign $row name setup hold
  puts $out [join [list $name $corner $::env(SIGNOFF_MODE) $setup $hold] \t]
}
close $out

# the worst path through each changed net that carries one, for the record
set report [flat_report eco_paths.$corner.$::env(SIGNOFF_MODE).rpt]
with_output_to_variable paths {
  foreach row $rows {
    lassign $row name setup hold
    if {$setup ne "untimed"} {
      report_checks -through [get_nets $name] -path_delay max -fields {slew cap} -digits 1
    }
    if {$hold ne "untimed"} {
      report_checks -through [get_nets $name] -path_delay min -fields {slew cap} -digits 1
    }
  }
}
set file [open $report w]
puts $file $paths
close $file
puts "eco_paths $run: [llength $rows] nets, paths in $report"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set figures {}
foreach side {setup hold} {
  set least [dict get $worst $side]
  if {$least eq ""} {
    lappend misses "no changed net has a timed $side path"
    continue
  }
  lappend figures [format "%s %+.1f ps at %s (bar %+.1f)" $side {*}$least [dict get $bars $side]]
}
if {[llength $misses]} {
  flat_fail "$run: [join $misses {, }]"
}
puts "PASS $check_name $run: [join $figures {, }]"
