# ============================================================================
# flat_design.tcl
# Both levels linked flat, with each level's parasitics
# ============================================================================

# The calling check sets check_name. Inputs come from the environment: CORNER (SS, TT or FF),
# MODE (func or shift), TOP_NETLIST, TILE_NETLIST, TOP_SPEF, TILE_SPEF and REPORTS.

proc flat_fail {message} {
  puts "FAIL $::check_name: $message"
  exit 1
}

# a report file in the folder that REPORTS names, build/checks/flat by default
proc flat_report {name} {
  set folder [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "build/checks/flat"}]
  file mkdir $folder
  return $folder/$name
}

proc flat_input {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    flat_fail "$variable is not set"
  }
  set path $::env($variable)
  if {![file isfile $path] || [file size $path] == 0} {
    flat_fail "$variable: $path is missing or empty"
  }
  return $path
}

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$corner ni {SS TT FF}} {
  flat_fail "CORNER must be SS, TT or FF, not '$corner'"
}
set ::env(SIGNOFF_MODE) [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

set top_netlist  [flat_input TOP_NETLIST]
set tile_netlist [flat_input TILE_NETLIST]
set top_spef     [flat_input TOP_SPEF]
set tile_spef    [flat_input TILE_SPEF]

# ----------------------------------------------------------------------------
# Libraries of the corner, netlists of both levels
# ----------------------------------------------------------------------------

# The tile is linked from its own netlist, so its timing views are never read. The memories
# have a typical view only.
source flow/kit.tcl
source flow/bpe_top.tcl
foreach lib [kit_libraries $corner] {
  read_liberty $lib
}
foreach master $level_memories {
  read_liberty $lib_dir/$master.lib
}
read_verilog $tile_netlist
read_verilog $top_netlist
link_design bpe_top

set tiles [get_cells -filter "ref_name == bpe_tile" *]
if {[llength $tiles] == 0} {
  flat_fail "the top holds no instance of bpe_tile"
}

# An instance whose module was not read would be an empty box, with no flop inside.
set flops      [get_cells -hierarchical -filter "ref_name =~ SDF* || ref_name =~ DFF*" *]
set flop_names [lmap flop $flops { get_full_name $flop }]
set tile_flops [dict create]
foreach name $flop_names {
  dict incr tile_flops [lindex [split $name /] 0]
}
foreach tile $tiles {
  if {![dict exists $tile_flops [get_full_name $tile]]} {
    flat_fail "tile [get_full_name $tile] holds no flop; its netlist was not linked"
  }
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers, which needs the built tree.
set ::clock_tree_built 1
read_sdc constraints/bpe_top.sdc
set_propagated_clock [all_clocks]

read_spef $top_spef
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}

# Every driver of a timed signal must carry extracted wires, or the figures would rest on ideal
# nets. A net that nothing reads, or that holds a constant, has no wires to time.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially} $annotation -> count listed partial]} {
  flat_fail "the parasitic annotation report could not be read"
}
set bare {}
foreach name [split [string trim $listed] \n] {
  set name [string trim $name]
  set pin [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
  set arrival [get_property $pin arrival_max_rise]
  set readers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6 && [llength $readers] > 0} {
    lappend bare $name
  }
}
puts "$check_name $corner: [llength $tiles] tiles, [llength $flops] flops, $count drivers without parasitics,\
  [llength $bare] of them timed"
if {[llength $bare] > 0 || $partial > 0} {
  flat_fail "[llength $bare] timed drivers and $partial partly have no parasitics at $corner, such as [lrange $bare 0 4]"
}
