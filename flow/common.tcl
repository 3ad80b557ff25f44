# ============================================================================
# common.tcl
# Views, settings and checks shared by the layout stages
# ============================================================================

# Every stage runs from the project's root with LEVEL set to bpe_tile or bpe_top. BUILD_DIR
# can name another folder for the checkpoints, and SDC another constraints file.
set level     $::env(LEVEL)
set build_dir build/$level
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}

source flow/kit.tcl
source flow/$level.tcl
source tools/layout_steps.tcl

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

proc read_views {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs [level_lefs]] {
    read_lef $lef
  }
  read_timing_views
}

proc read_timing_views {{corner slow}} {
  foreach lib [concat [set ::${corner}_libs] [level_libs $corner]] {
    read_liberty $lib
  }
}

# Views of the level's memories and hardened blocks. A block is read from its routed layout's
# views, which carry its clock tree and pins inside its edges, from the floorplan on.
proc level_lefs {} {
  set files [lmap master $::level_memories { string cat $::lef_dir/$master.lef }]
  foreach block $::level_blocks {
    lappend files build/$block/final/$block.lef
  }
  return $files
}

proc level_libs {{corner slow}} {
  set files [lmap master $::level_memories { string cat $::lib_dir/$master.lib }]
  foreach block $::level_blocks {
    lappend files build/$block/final/${block}_$corner.lib
  }
  return $files
}

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------

proc open_checkpoint {stage {corner slow}} {
  read_timing_views $corner
  read_db $::build_dir/$stage.odb
  read_constraints
}

proc save_checkpoint {stage} {
  write_db  $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
}

# ----------------------------------------------------------------------------
# Scenes: both corners of both modes
# ----------------------------------------------------------------------------

# Scenes slow and fast time the functional mode, shift_slow and shift_fast the shift mode.
proc open_scenes {stage modes} {
  foreach corner {slow fast} {
    dict set ::scene_libraries $corner [concat [set ::${corner}_libs] [level_libs $corner]]
  }
  foreach file [lsort -unique [concat {*}[dict values $::scene_libraries]]] {
    read_liberty $file
  }
  read_db $::build_dir/$stage.odb
  set ::modes {}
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
  file mkdir $::build_dir/reports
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

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A constraint whose object list matches nothing is only a warning of the timer, so the
# messages of the read are kept and any warning fails the stage.
proc read_constraints {} {
  set sdc constraints/$::level.sdc
  if {[info exists ::env(SDC)]} {
    set sdc $::env(SDC)
  }
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set faults [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $messages]
  if {[llength $faults]} {
    error "$sdc: [llength $faults] faults:\n[join $faults \n]"
  }
  source $::platform_dir/setRC.tcl
}

proc check_constrained {report} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
  file mkdir [file dirname $report]
  set file [open $report w]
  puts $file $text
  close $file
  if {[string trim $text] ne ""} {
    error "timing checks failed (see $report):\n$text"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Every macro is fixed, inside the core, on the manufacturing grid and apart from the others.
proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  if {[llength $faults]} {
    error "[llength $faults] macro faults: [join [lrange $faults 0 9] {; }]"
  }
  puts "macros: [expr {[llength $boxes] / 2}] fixed, inside the core, on the manufacturing grid, apart"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are not on a supply net of their kind, such as [lrange $open 0 9]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc report_stage {stage} {
  set prefix $::build_dir/reports/$stage
  file mkdir [file dirname $prefix]
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1                                   > $prefix.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1                        > $prefix.hold.rpt
  write_failing_paths $prefix.failing.tsv 200
  set wns [expr {[sta::worst_slack_cmd max] / 1e-12 / 1000.0}]
  set tns [expr {[sta::total_negative_slack_cmd max] / 1e-12 / 1000.0}]
  set hold [expr {[sta::worst_slack_cmd min] / 1e-12 / 1000.0}]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_ANTENNACELL CORE_SPACER}} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set file [open $prefix.summary w]
  puts $file [format "stage %s\nwns_ns %.3f\ntns_ns %.3f\nhold_ns %.3f\ncells %d\narea_um2 %.1f" \
    $stage $wns $tns $hold $cells $area]
  close $file
  puts [format "%s: WNS %.3f ns, TNS %.3f ns, hold %.3f ns, %d cells, %.1f um2" \
    $stage $wns $tns $hold $cells $area]
}
