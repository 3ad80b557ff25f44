# ============================================================================
# eco.tcl
# Timing ECO on the routed database with sign-off's parasitics
# ============================================================================

source flow/common.tcl

open_scenes final/$level {func shift}
settle_constraints

set_dont_use [concat $layout_dont_use $level_dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block   [ord::get_db_block]
set eco_dir $build_dir/eco
set reports $build_dir/reports
file mkdir $eco_dir $reports

# ----------------------------------------------------------------------------
# Sign-off's parasitics
# ----------------------------------------------------------------------------

# Sign-off extracts each corner into its own file; SPEF_DIR names another folder. Files of
# another layout name nets that this one lacks, and stop the stage.
set spef_dir build/signoff/$level/parasitics
if {[info exists ::env(SPEF_DIR)]} {
  set spef_dir $::env(SPEF_DIR)
}
set spef_files {slow SS.spef fast FF.spef shift_slow SS.spef shift_fast FF.spef}
dict for {scene file} $spef_files {
  if {![file exists $spef_dir/$file]} {
    error "sign-off's parasitics $spef_dir/$file are missing: run sign-off on the final layout first"
  }
  utl::teeStringBegin
  read_spef -corner $scene $spef_dir/$file
  set missing [regexp -all -line {^\[WARNING STA-1650\]} [utl::teeStringEnd]]
  if {$missing} {
    error "$spef_dir/$file names $missing nets that the final layout lacks: it was extracted from another layout"
  }
}
report_scenes 9_eco_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Only new and resized cells may move: the others are locked while the changes are
# legalized, and freed again after it.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
repair_electrical_limits
repair_timing -setup -setup_margin 5

# delay cells for hold alone, as at the clock tree
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5
set_dont_use $delay_cells

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Incremental route and fill
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports/9_eco.drc.rpt -droute_end_iter 64
set markers [finish_detailed_route]
if {$markers} {
  error "$markers routing violations remain (see $reports/9_eco.drc.rpt)"
}

set filler_cells {}
foreach flavor {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $filler_cells
global_connect
check_placement
check_supplies

set faults {}
drt::check_drc -output_file $reports/9_eco.check.rpt
if {[file size $reports/9_eco.check.rpt] > 0} {
  lappend faults "routing violations (see $reports/9_eco.check.rpt)"
}
if {[check_antennas -report_file $reports/9_eco.antenna.rpt] > 0} {
  lappend faults "antenna violations"
}
if {[count_wiring_faults] > 0} {
  lappend faults "wiring faults"
}
if {[llength $faults]} {
  error "final checks failed: [join $faults {; }]"
}

# ----------------------------------------------------------------------------
# New final
# ----------------------------------------------------------------------------

write_db  $eco_dir/$level.odb
write_def $eco_dir/$level.def
write_verilog -remove_cells $filler_cells $eco_dir/$level.v

set cell_layouts [glob $platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]
foreach block_name $level_blocks {
  lappend cell_layouts build/$block_name/final/$block_name.gds
}
write_layout_gds $eco_dir/$level.gds $platform_dir/KLayout/asap7.lyt $cell_layouts {fakeram.*}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/$level.spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $eco_dir/$level.spef
}
check_constrained $reports/9_eco.constrained.rpt
report_scenes 9_eco
report_stage 9_eco
