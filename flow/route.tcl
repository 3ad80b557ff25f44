# ============================================================================
# route.tcl
# Global route, timing repair and detailed route
# ============================================================================

source flow/common.tcl

open_scenes 6_cts {func shift}
settle_constraints

set_dont_use [concat $layout_dont_use $level_dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $platform_dir/rcx_patterns.rules
if {$estimate_rules} {
  estimate_from_rules $rules
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# M2 loses the most tracks to the rails and to pin access, so it keeps more in hand.
set layer_adjustments {
  M2 0.45
  M3 0.25
  M4 0.25
  M5 0.25
  M6 0.20
  M7 0.20
}
regexp {M(\d+)-M(\d+)} $signal_layers -> lowest highest
dict for {layer share} $layer_adjustments {
  if {[string range $layer 1 end] <= $highest} {
    set_global_routing_layer_adjustment $layer $share
  }
}

file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/7_route.congestion.rpt

estimate_parasitics -global_routing
report_scenes 7_global_route

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_electrical_limits
repair_setup 5 $setup_few_cells

# delay cells for hold alone, as at the clock tree
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
report_hold_endpoints 7_global_route $hold_margin_global
if {$input_port_delay} {
  delay_input_ports $hold_margin_global
  estimate_parasitics -global_routing
}
repair_hold $hold_margin_global $hold_misses_only
set_dont_use $delay_cells

detailed_placement
check_placement
global_route -end_incremental

# the routing guides, from which the spare report reads the usage around each cluster, with
# the repair cells' nets
write_guides $build_dir/reports/7_global_route.guides

estimate_parasitics -global_routing
report_scenes 7_global_route_repaired

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $build_dir/reports/7_route.drc.rpt -droute_end_iter 64

# The tree's non-default rule can close a ring through a clock gate's own pin metal (the M2
# strap of ICGx8DC over its M1 shapes), which the mending after routing cannot open. Such a
# net is routed again without the rule.
set ringed [ringed_nets]
if {[llength $ringed]} {
  puts "routed again without their rule: $ringed"
  global_route -start_incremental
  foreach name $ringed {
    set net [[ord::get_db_block] findNet $name]
    $net setNonDefaultRule NULL
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/7_route.drc.rpt -droute_end_iter 64
}

# hardened blocks' clock pins, balanced before the hold repair on extracted wires
if {[llength $level_blocks]} {
  source flow/clock_pins.tcl
}

# Sign-off's extraction read the top's worst setup path 10 ps worse than this repair's,
# hence the setup margin.
repair_after_route $rules 25 $hold_margin_routed $hold_misses_only

set markers [finish_detailed_route]
if {$markers} {
  error "$markers routing violations remain (see $build_dir/reports/7_route.drc.rpt)"
}

# the ends that still miss hold on sign-off's extraction, on the mended routes
if {$hold_margin_signoff > 0} {
  source flow/signoff_hold.tcl
}

global_connect
check_supplies
save_checkpoint 7_route

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

set_kit_via_resistance
extract_for_timing $rules
check_constrained $build_dir/reports/7_route.constrained.rpt
report_scenes 7_route
report_stage 7_route
