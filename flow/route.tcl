# ============================================================================
# route.tcl
# Global route, timing repair and detailed route
# ============================================================================

source flow/common.tcl

# ----------------------------------------------------------------------------
# Scenes: both corners of both modes
# ----------------------------------------------------------------------------

# Scenes slow and fast time the functional mode, shift_slow and shift_fast the shift mode. A
# hardened block is timed by the views of its routed layout, which carry its clock tree.
proc open_scenes {stage modes} {
  foreach corner {slow fast} {
    set files [set ::${corner}_libs]
    foreach master $::level_memories {
      lappend files $::lib_dir/$master.lib
    }
    foreach block $::level_blocks {
      lappend files build/$block/final/${block}_$corner.lib
    }
    dict set ::scene_libraries $corner $files
  }
  foreach file [lsort -unique [concat {*}[dict values $::scene_libraries]]] {
    read_liberty $file
  }
  read_db $::build_dir/$stage.odb
  add_modes $modes
}

proc add_modes {modes} {
  foreach mode $modes {
    set_mode $mode
    set ::SIGNOFF_MODE $mode
    read_constraints
    foreach corner {slow fast} {
      define_scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}] -mode $mode \
        -liberty [dict get $::scene_libraries $corner]
    }
    lappend ::modes $mode
  }
  set_mode func
}

# The port delays count from the registers' mean clock arrival once the tree stands. The
# libraries' own warnings come at the first timing update, which is kept out of the read.
proc settle_constraints {} {
  sta::worst_slack_cmd max
  set ::clock_tree_built 1
  foreach mode $::modes {
    set_mode $mode
    set ::SIGNOFF_MODE $mode
    read_constraints
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

proc report_scenes {stage} {
  set file [open $::build_dir/reports/$stage.scenes w]
  foreach scene [sta::scenes] {
    set setup     [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set setup_tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
    set hold      [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    set hold_tns  [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]
    set line [format "%s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
      $stage [$scene name] $setup $setup_tns $hold $hold_tns]
    puts $line
    puts $file $line
  }
  close $file
}

set modes {}
open_scenes 6_cts {func shift}
settle_constraints

set_dont_use [concat $layout_dont_use $level_dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $platform_dir/rcx_patterns.rules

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
repair_design -case_ports
repair_timing -setup -setup_margin 5

# delay cells for hold alone, as at the clock tree
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10
set_dont_use $delay_cells

detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_scenes 7_global_route_repaired

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $build_dir/reports/7_route.drc.rpt -droute_end_iter 64

# Repair on extracted wires, routing each round again; the last step is a route, so the
# router's patches are still in the database that is saved. Sign-off's extraction read the
# top's worst setup path 10 ps worse than this repair's, hence the setup margin.
repair_routed_timing -extract_args [list -ext_model_file $rules] -design_args -case_ports \
  -setup_margin 25 -hold_margin 5
set markers [finish_route]
if {$markers} {
  error "$markers routing violations remain (see $build_dir/reports/7_route.drc.rpt)"
}

global_connect
check_supplies
save_checkpoint 7_route

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $rules
check_constrained $build_dir/reports/7_route.constrained.rpt
report_scenes 7_route
report_stage 7_route
