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
# Clock pins of hardened blocks
# ----------------------------------------------------------------------------

# A block's flops see its clock pin's arrival plus its own tree, which takes longer the
# slower the edge at the pin, by the clock_tree_path curves of its models. The blocks' pins
# get a balanced tree of their own after the builder's (flow/block_clock_tree.tcl).
set block_clock_pin clk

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

# ----------------------------------------------------------------------------
# Hold delay on input ports
# ----------------------------------------------------------------------------

# An input port's registers are clocked after the mean arrival that its minimum delay counts
# from, and their whole clock path is derated, so each one needs delay for hold. The repair
# pads every register on its own; a chain on the port's net, or behind the buffers that drive
# the fanout from it, serves all of them. Delay cells go on while every load needs more, largest first, and the repair tops up
# the rest. Ports with a load that is not a register stay with the repair.
set port_delay_cells {
  HB4xp67_ASAP7_75t_R 45.0
  HB3xp67_ASAP7_75t_R 32.0
  HB2xp67_ASAP7_75t_R 20.0
  HB1xp67_ASAP7_75t_R 10.0
}

proc input_hold_need {loads margin} {
  set worst ""
  foreach pin $loads {
    set slack [get_property $pin slack_min]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  expr {$margin - $worst}
}

proc delay_input_ports {margin {most 4}} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set ports 0
  set cells 0
  foreach port [all_inputs -no_clocks] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    while {[llength $loads] == 1 && [string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]} {
      set net   [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $loads] -filter "direction == output"]]
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    }
    if {[llength $loads] < 2} continue
    set registers 1
    foreach pin $loads {
      if {![get_property [get_cells -of_objects $pin] is_sequential]} {
        set registers 0
        break
      }
    }
    if {!$registers} continue
    set x 0
    set y 0
    foreach pin $loads {
      lassign [[$block findITerm [get_full_name $pin]] getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set location [list [expr {$x / [llength $loads] / double($dbu)}] [expr {$y / [llength $loads] / double($dbu)}]]
    set need [input_hold_need $loads $margin]
    set added 0
    while {$added < $most} {
      set choice ""
      foreach {cell delay} $::port_delay_cells {
        if {$delay <= $need + 2.0} {
          set choice $cell
          break
        }
      }
      if {$choice eq ""} break
      set inst [insert_buffer -buffer_cell $choice -load_pins $loads -location $location \
        -buffer_name input_hold_delay -net_name input_hold_delay]
      set_dont_touch $inst
      incr added
      set need [input_hold_need $loads $margin]
    }
    if {$added} {
      incr ports
      incr cells $added
    }
  }
  puts "input ports delayed ahead of their fanout: $ports, with $cells delay cells"
}

# ----------------------------------------------------------------------------
# Hold endpoints by kind
# ----------------------------------------------------------------------------

# Kind of a hold endpoint, from the pin alone: the scan input of a flop, a memory's pin, a
# hardened block's pin, the data input of a flop of the register port or of another of the
# level's own registers, or anything else (output ports, resets, clock gate enables).
proc hold_endpoint_kind {pin} {
  if {[get_property $pin is_port]} {
    return other
  }
  set inst   [get_cells -of_objects $pin]
  set master [get_property $inst ref_name]
  set name   [get_full_name $inst]
  if {[get_property $pin lib_pin_name] eq "SI"} {
    return "scan shift"
  }
  if {$master in $::level_memories} {
    return "memory pins"
  }
  if {$master in $::level_blocks} {
    return "links with the blocks"
  }
  if {![get_property $inst is_sequential] || [string match ICG* $master]
      || [get_property $pin lib_pin_name] ne "D"} {
    return other
  }
  if {[string match u_register_port/* $name]} {
    return "register port"
  }
  return "FIFO and pipeline registers"
}

proc hold_kinds {} {
  list "scan shift" "FIFO and pipeline registers" "memory pins" "register port" "links with the blocks" other
}

# Kind of a hold path: its endpoint's kind, except that a path from a memory or a hardened block
# counts with the links of that macro.
proc hold_path_kind {path_end} {
  set kind [hold_endpoint_kind [$path_end pin]]
  if {$kind in {"scan shift" "memory pins" "links with the blocks"}} {
    return $kind
  }
  set start [$path_end startpoint]
  if {![get_property $start is_port]} {
    set master [get_property [get_cells -of_objects $start] ref_name]
    if {$master in $::level_memories} {
      return "memory pins"
    }
    if {$master in $::level_blocks} {
      return "links with the blocks"
    }
  }
  return $kind
}

# Figures of one hold path, read from its report: the clock arrival at the launching and the
# capturing register, the last clock pin that the two paths share, and the adjustments.
proc hold_path_figures {text start} {
  set sections [regexp -all -inline -indices -line {^\s+0\.0\s+0\.0\s+clock \S+ \(rise edge\)} $text]
  if {[llength $sections] != 2} {
    error "hold path report without two clock sections:\n$text"
  }
  set launch_text  [string range $text [lindex $sections 0 0] [lindex $sections 1 0]]
  set capture_text [string range $text [lindex $sections 1 0] end]
  set figures [dict create]
  foreach side {launch capture} {
    set pins {}
    set at   {}
    foreach line [split [set ${side}_text] \n] {
      if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\(} $line -> delay time pin]} {
        lappend pins $pin
        lappend at $time
      }
    }
    # the launching register's clock pin stands just before the startpoint; the capturing
    # register's is the last pin of its section
    if {$side eq "launch"} {
      set index [lsearch -exact $pins $start]
      if {$index < 0} {
        error "hold path report without its startpoint $start:\n$text"
      }
      set clock_index [expr {$index - 1}]
      set pins [lrange $pins 0 $clock_index]
      set at   [lrange $at 0 $clock_index]
    }
    dict set figures ${side}_pins $pins
    dict set figures ${side}_at $at
    dict set figures $side [expr {[llength $at] ? [lindex $at end] : ""}]
  }
  set common ""
  set common_launch 0.0
  set common_capture 0.0
  foreach a [dict get $figures launch_pins] b [dict get $figures capture_pins] \
          early [dict get $figures launch_at] late [dict get $figures capture_at] {
    if {$a ne $b} break
    set common $a
    set common_launch $early
    set common_capture $late
  }
  dict set figures common $common
  dict set figures common_launch $common_launch
  dict set figures common_capture $common_capture
  foreach {key pattern} {
    uncertainty {clock uncertainty}
    credit      {clock reconvergence pessimism}
    library     {(?:library (?:hold|removal) time|output external delay)}
    arrival     {data arrival time}
    slack       {slack \((?:MET|VIOLATED)\)}
  } {
    if {![regexp -line "^\\s*(-?\[\\d.\]+)(?:\\s+-?\[\\d.\]+)?\\s+$pattern" $text -> value]} {
      set value 0.0
      if {$key ni {credit uncertainty}} {
        error "hold path report without '$pattern':\n$text"
      }
    }
    dict set figures $key $value
  }
  return $figures
}

# Every endpoint of the fast scenes under the given hold slack goes to one line of a table; a
# summary counts them by kind and takes the worst few paths of each kind apart: clock arrivals,
# the last clock pin that both paths share, the common-path credit, the derates' share, the
# uncertainty and the margin, with the timer's report of each.
proc report_hold_endpoints {stage margin {samples 3}} {
  set prefix $::build_dir/reports/$stage
  file mkdir [file dirname $prefix]
  set table   [open $prefix.hold_endpoints.tsv w]
  set summary [open $prefix.hold_kinds.txt w]
  set details [open $prefix.hold_paths.rpt w]
  puts $table "scene\tkind\tmodule\tendpoint\tstartpoint\tslack_ps"
  foreach scene {fast shift_fast} {
    set ends [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set counts [dict create]
    set worst  [dict create]
    foreach kind [hold_kinds] {
      dict set counts $kind 0
      dict set worst $kind {}
    }
    foreach end $ends {
      set kind   [hold_path_kind $end]
      set name   [get_full_name [$end pin]]
      set module [lindex [split $name /] 0]
      set start  [get_full_name [$end startpoint]]
      puts $table [format "%s\t%s\t%s\t%s\t%s\t%.1f" $scene $kind $module $name $start [expr {[$end slack] * 1e12}]]
      dict incr counts $kind
      if {[llength [dict get $worst $kind]] < $samples} {
        dict lappend worst $kind $end
      }
    }
    puts $summary "$stage, scene $scene: [llength $ends] endpoints under a hold slack of $margin ps"
    foreach kind [hold_kinds] {
      puts $summary [format "  %-30s %6d" $kind [dict get $counts $kind]]
    }
    puts $summary ""
    foreach kind [hold_kinds] {
      foreach end [dict get $worst $kind] {
        set pin [get_full_name [$end pin]]
        with_output_to_variable text { report_checks -path_delay min -scenes $scene -to [$end pin] -format full_clock_expanded -digits 1 }
        puts $details "$scene, $kind\n$text"
        set figures [hold_path_figures $text [get_full_name [$end startpoint]]]
        dict with figures {
          set late_share  [expr {($capture - $common_capture) * 0.05 / 1.05}]
          set early_share [expr {(($launch eq "" ? $common_launch : $launch) - $common_launch) * 0.05 / 0.95 \
                                 + ($arrival - ($launch eq "" ? 0.0 : $launch)) * 0.05 / 0.95}]
          puts $summary [format "  %s: %s -> %s" $kind [get_full_name [$end startpoint]] $pin]
          puts $summary [format "    slack %s, launch clock %s, capture clock %s, data arrival %s ps" \
            $slack [expr {$launch eq "" ? "-" : $launch}] [expr {$capture eq "" ? "-" : $capture}] $arrival]
          puts $summary [format "    clock paths part after %s (%.1f ps early, %.1f ps late), common-path credit %.1f ps" \
            [expr {$common eq "" ? "the source" : $common}] $common_launch $common_capture [expr {abs($credit)}]]
          puts $summary [format "    derates past that pin %.1f ps late and %.1f ps early, uncertainty %s ps, library hold %s ps, flow margin %s ps" \
            $late_share $early_share $uncertainty $library $margin]
        }
      }
    }
    puts $summary ""
  }
  close $table
  close $summary
  close $details
}

# ----------------------------------------------------------------------------
# Hold buffers by kind of path
# ----------------------------------------------------------------------------

# Each hold buffer is followed forward through other hold buffers to the pins that it serves,
# and back to the pin that drives the chain; it counts with the kind of the first pin served.
proc report_hold_buffers {file} {
  set block [ord::get_db_block]
  set counts [dict create]
  foreach kind [hold_kinds] {
    dict set counts $kind 0
  }
  set total 0
  set served_list {}
  foreach inst [$block getInsts] {
    if {![regexp {^(hold|input_hold_delay|port_hold)\d+$} [lindex [split [$inst getName] /] end]]} continue
    incr total
    set net [[$inst findITerm Y] getNet]
    set served ""
    while {$served eq "" && $net ne "NULL"} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {^(hold|input_hold_delay|port_hold)\d+$} [lindex [split [$load getName] /] end]]} {
          set next [[$load findITerm Y] getNet]
          continue
        }
        set served [get_pins [$load getName]/[[$iterm getMTerm] getName]]
        break
      }
      if {$served eq "" && [llength [$net getBTerms]]} {
        set served [get_ports [[lindex [$net getBTerms] 0] getName]]
      }
      set net $next
    }
    if {$served eq ""} {
      error "hold buffer [$inst getName] serves no pin"
    }
    set kind [hold_endpoint_kind $served]
    if {$kind ni {"scan shift" "memory pins" "links with the blocks"}} {
      set net [[$inst findITerm A] getNet]
      while {$net ne "NULL"} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver $iterm
          }
        }
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        if {![regexp {^(hold|input_hold_delay|port_hold)\d+$} [lindex [split [$source getName] /] end]]} {
          set master [[$source getMaster] getName]
          if {$master in $::level_memories} {
            set kind "memory pins"
          } elseif {$master in $::level_blocks} {
            set kind "links with the blocks"
          }
          break
        }
        set net [[$source findITerm A] getNet]
      }
    }
    dict incr counts $kind
    lappend served_list [list $kind [get_full_name $served]]
  }
  set out [open $file.tsv w]
  foreach entry $served_list { puts $out [join $entry \t] }
  close $out
  set out [open $file w]
  puts $out "hold buffers by kind of path: $total"
  foreach kind [hold_kinds] {
    puts $out [format "  %-30s %6d" $kind [dict get $counts $kind]]
  }
  close $out
}

# ----------------------------------------------------------------------------
# Changes on the routed layout
# ----------------------------------------------------------------------------

# Only the named cells, new or resized, move while they are legalized; every net with a pin on
# them loses its wires and is routed again, and the router's markers go to the stage's report.
# The routes are mended at once, so that the extraction that follows sees the final wires.
proc route_changed_cells {changed stage} {
  set block [ord::get_db_block]
  set names [dict create]
  foreach name $changed {
    dict set names $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $names [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::build_dir/reports/$stage.drc.rpt -droute_end_iter 64
  set markers [finish_detailed_route]
  if {$markers} {
    error "$markers routing violations remain after $stage (see $::build_dir/reports/$stage.drc.rpt)"
  }
}

# Every cell's master and place, by name, and the names of the cells that are new, or of
# another master or place, since such a snapshot.
proc cell_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $snapshot
}

proc changed_cells {snapshot} {
  set changed {}
  dict for {name state} [cell_snapshot] {
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne $state} {
      lappend changed $name
    }
  }
  return $changed
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The rules file has no via resistance, so each cut layer takes the kit's value per cut from
# its RC settings, which are in kilohms, as sign-off's extraction does.
proc set_kit_via_resistance {} {
  set settings [open $::platform_dir/setRC.tcl]
  set vias 0
  foreach line [split [read $settings] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
      incr vias
    }
  }
  close $settings
  if {!$vias} {
    error "$::platform_dir/setRC.tcl gives no via resistance"
  }
}

# OpenROAD's extraction of a routed DEF, as sign-off extracts a final layout: the kit's and
# the level's LEF files, the DEF, the via resistance and the rules' one model. Runs in
# openroad, which reads no database of the layout tool.
proc extract_def_in_openroad {def spef} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs [level_lefs]] {
    read_lef $lef
  }
  read_def $def
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
    }
  }
  set_kit_via_resistance
  define_process_corner -ext_model_index 0 rules
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
}

# The layout tool's own extraction read the top's clock nets up to 10% lighter than sign-off's,
# which put the blocks' clock pins 5 to 17 ps later at sign-off than the layout tool found
# them, and hold up to 12 ps worse. A step that must see sign-off's figures writes the layout
# as DEF, has openroad extract it (flow/extract_rc.tcl) and reads the result for every scene.
proc extract_as_signoff {name} {
  set folder $::build_dir/extract
  file mkdir $folder
  set def  $folder/$name.def
  set spef $folder/$name.spef
  file delete $spef
  write_def $def
  set ::env(EXTRACT_DEF)  $def
  set ::env(EXTRACT_SPEF) $spef
  if {[catch {exec openroad -no_splash -no_init -threads 1 -exit flow/extract_rc.tcl >& $folder/$name.log} message]} {
    error "extraction $name failed: $message (see $folder/$name.log)"
  }
  if {![file exists $spef] || [file size $spef] == 0} {
    error "extraction $name wrote no parasitics (see $folder/$name.log)"
  }
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
}
