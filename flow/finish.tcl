# ============================================================================
# finish.tcl
# Fill, final checks, hand-off files and GDS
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
open_scenes 7_route {func shift}
settle_constraints

set block     [ord::get_db_block]
set final_dir $build_dir/final
set reports   $build_dir/reports
file mkdir $final_dir $reports

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Every gap in the rows gets a filler, of the threshold flavour of its neighbours, so that
# wells, implants and rails run on.
set filler_cells {}
foreach flavor {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $filler_cells
global_connect
check_placement
check_supplies

# ----------------------------------------------------------------------------
# Final checks
# ----------------------------------------------------------------------------

set faults {}

drt::check_drc -output_file $reports/8_final.drc.rpt
if {[file size $reports/8_final.drc.rpt] > 0} {
  lappend faults "routing violations (see $reports/8_final.drc.rpt)"
}
if {[check_antennas -report_file $reports/8_final.antenna.rpt] > 0} {
  lappend faults "antenna violations"
}
if {[check_wiring] > 0} {
  lappend faults "wiring faults"
}
if {[llength $faults]} {
  error "final checks failed: [join $faults {; }]"
}

# ----------------------------------------------------------------------------
# Database, netlist and GDS
# ----------------------------------------------------------------------------

# The database and the DEF are written before extraction, which drops the router's patches.
write_db  $final_dir/$level.odb
write_def $final_dir/$level.def
# fillers have no function and stay out of the netlist
write_verilog -remove_cells $filler_cells $final_dir/$level.v

# Cells stay instances of the kit's layouts; a hardened block is merged from its own GDS.
# The memories have no layout.
set cell_layouts [glob $platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]
foreach block_name $level_blocks {
  lappend cell_layouts build/$block_name/final/$block_name.gds
}
write_gds -tech $platform_dir/KLayout/asap7.lyt -cells $cell_layouts -allow_empty {fakeram.*} \
  $final_dir/$level.gds

# ----------------------------------------------------------------------------
# Timing on extracted wires, parasitics and constraints
# ----------------------------------------------------------------------------

# The one set of RC rules serves every scene; each scene reads the file on its own, since
# one read for several left the fast corner's hold a few picoseconds off sign-off's.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$level.spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $final_dir/$level.spef
}
write_sdc $final_dir/$level.sdc

check_constrained $reports/8_final.constrained.rpt
report_scenes 8_final
report_stage 8_final
