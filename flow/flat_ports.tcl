# ============================================================================
# flat_ports.tcl
# Hold at the top's output ports, timed flat on both levels' extractions
# ============================================================================

# Run by the layout tool from the project's root for flow/signoff_hold.tcl, with the inputs of
# scripts/flat_design.tcl (CORNER, MODE, TOP_NETLIST, TILE_NETLIST, TOP_SPEF, TILE_SPEF and
# REPORTS), PORT_HOLDS, the file to write, and HOLD_LIMIT in ps. Each output port whose hold
# slack is under the limit gets a line: its name and its slack in ps.
set check_name flat_ports
source scripts/flat_design.tcl

foreach variable {PORT_HOLDS HOLD_LIMIT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    flat_fail "$variable is not set"
  }
}
set ends [find_timing_paths -path_delay min -to [all_outputs] -slack_max $::env(HOLD_LIMIT) \
  -group_path_count 1000000 -endpoint_path_count 1]
set out [open $::env(PORT_HOLDS) w]
foreach end $ends {
  puts $out [format "%s\t%.2f" [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]]
}
close $out
puts "$check_name $corner $::env(MODE): [llength $ends] output ports under $::env(HOLD_LIMIT) ps"
