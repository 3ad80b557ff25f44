# ============================================================================
# place.tcl
# Timing-driven global placement and legalization
# ============================================================================

source flow/common.tcl

open_checkpoint 3_scan

set_dont_use [concat $layout_dont_use $level_dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Lane bands
# ----------------------------------------------------------------------------

# Lane l's cells stay in the west part of the l-th band from the south, beside its weight pins;
# the rest of the core is free for the elementwise and constant units.
if {[info exists lane_pattern]} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set lanes [expr {[llength [get_ports wt_data[*]]] / 64}]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set region [odb::dbRegion_create $block lane_$lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$core xMin] [expr {[$core yMin] + $lane * [$core dy] / $lanes}] \
      [expr {[$core xMin] + round($lane_band_width * [$core dx])}] \
      [expr {[$core yMin] + ($lane + 1) * [$core dy] / $lanes}]
    set prefix [format $lane_pattern $lane]
    set members 0
    foreach inst [$block getInsts] {
      if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
        $region addInst $inst
        incr members
      }
    }
    puts "lane $lane: $members cells in its band"
  }
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Electrical and setup repair, legalization
# ----------------------------------------------------------------------------

# Hold waits for the clock tree; setup is repaired here on estimated wires.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement
check_placement
check_macros

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

estimate_parasitics -placement
check_constrained $build_dir/reports/4_place.constrained.rpt
report_stage 4_place

save_checkpoint 4_place
write_verilog $build_dir/4_place.v
