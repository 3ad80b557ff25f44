# ============================================================================
# place.tcl
# Timing-driven global placement and legalization
# ============================================================================

source flow/common.tcl

open_checkpoint 3_spares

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

# stage A of each element east of the bands, level with the middle lane
if {[info exists stage_a_pattern]} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set region [odb::dbRegion_create $block stage_a]
  $region setRegionType INCLUSIVE
  lassign $stage_a_region x0 y0 x1 y1
  odb::dbBox_create $region \
    [expr {[$core xMin] + round($x0 * [$core dx])}] [expr {[$core yMin] + round($y0 * [$core dy])}] \
    [expr {[$core xMin] + round($x1 * [$core dx])}] [expr {[$core yMin] + round($y1 * [$core dy])}]
  set elements [expr {[llength [get_ports res_data[*]]] / 16}]
  set prefixes [lmap element [lsearch -all [lrepeat $elements x] x] { format $stage_a_pattern $element }]
  set members 0
  foreach inst [$block getInsts] {
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
        $region addInst $inst
        incr members
        break
      }
    }
  }
  puts "stage A: $members cells in its region"
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Electrical and setup repair, legalization
# ----------------------------------------------------------------------------

# Hold waits for the clock tree; setup is repaired here on estimated wires, by the extraction
# rules where the level asks.
if {$estimate_rules} {
  estimate_from_rules $platform_dir/rcx_patterns.rules
}
estimate_parasitics -placement
repair_electrical_limits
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

# ----------------------------------------------------------------------------
# Static drop estimate
# ----------------------------------------------------------------------------

# The grid is judged on the placed design before routing, each macro at the power that
# sign-off gives it. The platform gives M8 and M9 no resistance, so they take the extraction
# rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_power_activity -input -activity 0.2
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $build_dir/reports/4_place.ir_$net.csv
}

save_checkpoint 4_place
write_verilog $build_dir/4_place.v
