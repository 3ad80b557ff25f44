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

# A tie net reaches only unused spare inputs and has no timed path.
set rows {}
set file [open $nets_file]
foreach name [split [string trim [read $file]] \n] {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    flat_fail "changed net $name is not in the netlist"
  }
  foreach side {setup hold} delay {max min} {
    set path [lindex [find_timing_paths -through $net -path_delay $delay] 0]
    set value [expr {$path eq "" ? "" : [get_property $path slack]}]
    set $side [expr {[string is double -strict $value] ? [format %.1f $value] : "untimed"}]
  }
  lappend rows [list $name $setup $hold]
  puts [format "eco_paths $corner $::env(SIGNOFF_MODE) %-28s setup %8s ps  hold %8s ps" $name $setup $hold]
}
close $file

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
puts "eco_paths $corner: [llength $rows] nets, paths in $report"
