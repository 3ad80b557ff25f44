# ============================================================================
# block_clock_tree.tcl
# Hardened blocks' clock pins on a balanced tree of their own
# ============================================================================

# Sourced by cts.tcl once the builder's tree serves the top's registers. The blocks stand in
# one column at an even pitch, and the builder's branches to their pins differed in their
# share of wire, which changes less than cells do from SS to FF: sized cells balanced such
# pins at one corner only. The pins get a binary tree along the column instead, each node
# midway between the pins below it, every edge cut into equal hops of at most block_tree_hop,
# and a driver beside each pin, so that every pin's path has the same cells, wire and loads.

set block_tree_cell BUFx12f_ASAP7_75t_L
set block_tree_hop  135.0

# The root, which every pin's path and the alignment branch share, is SLVT and one size up, and
# so is the clock multiplexer in front of it: they keep the top's part of the latest pin within
# 320 ps at SS and move both trees alike. SLVT cells deeper in the pins' tree changed less from
# SS to FF than the top's registers did, which then met the blocks' earliest flops within
# 10 ps at one corner only (run tree_1_4g).
set block_tree_fast_cell   BUFx16f_ASAP7_75t_SL
set block_tree_fast_levels 1
set block_tree_count 0

proc block_tree_buffer {master x y input} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set index [incr ::block_tree_count]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_tile_$index]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block clknet_tile_$index]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  list $inst $output
}

# repeaters at equal hops from y0 to y1, then the node's own cell at y1
proc block_tree_edge {x y0 y1 input level} {
  set cell [expr {$level < $::block_tree_fast_levels ? $::block_tree_fast_cell : $::block_tree_cell}]
  set hops [expr {max(1, int(ceil(abs($y1 - $y0) / $::block_tree_hop)))}]
  for {set hop 1} {$hop < $hops} {incr hop} {
    lassign [block_tree_buffer $cell $x [expr {$y0 + ($y1 - $y0) * $hop / double($hops)}] $input] inst input
  }
  block_tree_buffer $cell $x $y1 $input
}

# pins: list of {y iterm}, sorted by y
proc block_tree_node {x y0 pins input level} {
  if {[llength $pins] == 1} {
    lassign [lindex $pins 0] y iterm
    lassign [block_tree_edge $x $y0 $y $input $level] inst output
    $iterm connect $output
    return
  }
  set y [expr {([lindex $pins 0 0] + [lindex $pins end 0]) / 2.0}]
  lassign [block_tree_edge $x $y0 $y $input $level] inst output
  set half [expr {[llength $pins] / 2}]
  block_tree_node $x $y [lrange $pins 0 [expr {$half - 1}]] $output [expr {$level + 1}]
  block_tree_node $x $y [lrange $pins $half end] $output [expr {$level + 1}]
}

# ----------------------------------------------------------------------------
# Tree of the pins
# ----------------------------------------------------------------------------

proc build_block_clock_tree {root iterms} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {[llength $iterms] & ([llength $iterms] - 1)} {
    error "the block clock tree needs a power of two of blocks, not [llength $iterms]"
  }
  set items {}
  set xs {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend items [list [expr {$y / double($dbu)}] $iterm]
    lappend xs [expr {$x / double($dbu)}]
  }
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > 1.0} {
    error "the block clock pins do not stand in one column"
  }
  set items [lsort -real -index 0 $items]
  set ::block_tree_x [expr {[tcl::mathfunc::min {*}$xs] - 1.5}]
  set ::block_tree_root_y [expr {([lindex $items 0 0] + [lindex $items end 0]) / 2.0}]
  set ::block_tree_pitch [expr {([lindex $items end 0] - [lindex $items 0 0]) / ([llength $items] - 1)}]

  # the builder's root loads, which the alignment branch takes over
  set ::register_roots {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend ::register_roots $iterm
    }
  }

  block_tree_node $::block_tree_x $::block_tree_root_y $items $root 0
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set fast [regsub {_ASAP7_75t_[A-Z]+$} [[$driver getMaster] getName] {_ASAP7_75t_SL}]
      replace_cell [get_cells [$driver getName]] $fast
    }
  }
  estimate_parasitics -placement
  puts "block clock tree: $::block_tree_count cells"
}

# ----------------------------------------------------------------------------
# Top's registers against the blocks' earliest flops
# ----------------------------------------------------------------------------

# The builder's registers must meet the blocks' earliest flops at every corner. The pins'
# tree is mostly wire, which changes less from SS to FF than cells do, so the builder's root
# is fed from the pins' tree's own root over the same make-up: a wire along the column to a
# cell like the tree's nodes, which drives the builder's root back over the same wire. The
# wire's length and the cell's size are chosen so that the registers' mean arrival comes
# nearest the mean of the blocks' earliest flops at both corners.
set align_scenes  {slow fast}
set align_lengths {8 24 40 56 72 88 104 120 136}
set align_last_sizes {}
foreach size {BUFx3 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f} {
  lappend align_last_sizes ${size}_ASAP7_75t_L
}
foreach size {BUFx8 BUFx10 BUFx12f BUFx16f} {
  lappend align_last_sizes ${size}_ASAP7_75t_SL
}

# rising clock at a pin in one scene, early and late
proc scene_edges {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in scene $scene:\n$text"
  }
  list $early $late
}

# midway between early and late, as the port budgets count it
proc scene_arrival {pin scene} {
  lassign [scene_edges $pin $scene] early late
  expr {($early + $late) / 2.0}
}

# The late edge alone, as the flat clock check counts the tree. Cells with a timing group for
# each state of their other inputs (the clock multiplexer, the clock gates) give the early
# edge up to 20 ps before the late one without any derate.
proc scene_late_arrival {pin scene} {
  lindex [scene_edges $pin $scene] 1
}

proc scene_slew {pin scene} {
  with_output_to_variable text { report_slews -scene $scene -digits 3 $pin }
  if {![regexp {\^\s+(-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "no rising slew at [get_full_name $pin] in scene $scene:\n$text"
  }
  return $late
}

# earliest flop's insertion against the pin's edge, from the block's views step
proc block_flop_curve {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set curve {}
  foreach line [lrange $lines 1 end] {
    if {![regexp {^([\d.]+)\t(-?[\d.]+)\t\S+$} $line -> slew insertion]} {
      error "$file: unread line '$line'"
    }
    lappend curve [list $slew $insertion]
  }
  if {[llength $curve] < 2} {
    error "$file: no curve"
  }
  return $curve
}

proc curve_value {curve slew} {
  set previous {}
  foreach point $curve {
    lassign $point x y
    if {$slew <= $x} {
      if {$previous eq ""} {
        return $y
      }
      lassign $previous x0 y0
      return [expr {$y0 + ($y - $y0) * ($slew - $x0) / ($x - $x0)}]
    }
    set previous $point
  }
  lindex $curve end 1
}

proc register_clock_pins {} {
  set registers {}
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst ref_name] in $::level_blocks} continue
    if {[regexp {^spare_} [get_full_name $inst]]} continue
    lappend registers $pin
  }
  return $registers
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc block_flop_means {pins} {
  set means [dict create]
  foreach scene $::align_scenes {
    set block_name [lindex $::level_blocks 0]
    set curve [block_flop_curve build/$block_name/final/${block_name}_$scene.insertion.tsv]
    dict set means $scene [mean_of [lmap pin $pins {
      expr {[scene_late_arrival $pin $scene] + [curve_value $curve [scene_slew $pin $scene]]}
    }]]
  }
  return $means
}

# at the root cells' outputs, so that the edge the branch gives them counts too
proc root_arrivals {} {
  set arrivals [dict create]
  set pins {}
  foreach iterm $::register_roots {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal]} {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$output getMTerm] getName]]
      }
    }
  }
  foreach scene $::align_scenes {
    dict set arrivals $scene [mean_of [lmap pin $pins { scene_late_arrival $pin $scene }]]
  }
  return $arrivals
}

proc remove_alignment_branch {root} {
  set block [ord::get_db_block]
  foreach iterm $::register_roots {
    $iterm disconnect
    $iterm connect $root
  }
  foreach inst [$block getInsts] {
    if {[string match clkbuf_tile_align_* [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
}

# the cell at length um north of the pins' tree's root, fed from the root's output
proc build_alignment_branch {root length} {
  set block  [ord::get_db_block]
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  set source [[[$block findInst clkbuf_tile_1] findITerm Y] getNet]
  set inst   [odb::dbInst_create $block [[ord::get_db] findMaster $::block_tree_cell] clkbuf_tile_align_0]
  $inst setLocation [expr {round(($::block_tree_x - 2.0) * $dbu)}] [expr {round(($::block_tree_root_y + $length) * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block clknet_tile_align_0]
  $output setSigType CLOCK
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $output
  foreach iterm $::register_roots {
    $iterm disconnect
    $iterm connect $output
  }
  estimate_parasitics -placement
}

proc alignment_last {} {
  return clkbuf_tile_align_0
}

proc align_register_tree {root} {
  unset_timing_derate
  set blocks    [lmap inst [get_cells -filter "ref_name == [lindex $::level_blocks 0]" *] {
    get_pins [get_full_name $inst]/$::block_clock_pin }]
  set registers [register_clock_pins]
  set targets   [block_flop_means $blocks]
  set start     [root_arrivals]
  set means     [dict create]
  foreach scene $::align_scenes {
    dict set means $scene [mean_of [lmap pin $registers { scene_late_arrival $pin $scene }]]
    puts [format "alignment: %s, %d registers at a mean of %.1f ps, the blocks' earliest flops at %.1f ps" \
      $scene [llength $registers] [dict get $means $scene] [dict get $targets $scene]]
  }

  # Each length is judged by the shift at the builder's root cells, which every register
  # takes, and the last cell by its size.
  set best {}
  foreach length $::align_lengths {
    build_alignment_branch $root $length
    set last [get_cells [alignment_last]]
    foreach size $::align_last_sizes {
      replace_cell $last $size
      set roots [root_arrivals]
      set worst 0.0
      set line  "alignment: $length um, $size"
      foreach scene $::align_scenes {
        set mean [expr {[dict get $means $scene] + [dict get $roots $scene] - [dict get $start $scene]}]
        set gap  [expr {$mean - [dict get $targets $scene]}]
        set worst [expr {max($worst, abs($gap))}]
        append line [format ", %s %.1f ps (%+.1f)" $scene $mean $gap]
      }
      puts $line
      if {$best eq "" || $worst < [lindex $best 2]} {
        set best [list $length $size $worst]
      }
    }
    remove_alignment_branch $root
  }
  lassign $best length size
  build_alignment_branch $root $length
  replace_cell [get_cells [alignment_last]] $size
  estimate_parasitics -placement
  foreach scene $::align_scenes {
    set mean [mean_of [lmap pin $registers { scene_late_arrival $pin $scene }]]
    puts [format "alignment: %g um and %s chosen; %s, registers at a mean of %.1f ps, %+.1f ps from the blocks' earliest flops" \
      $length $size $scene $mean [expr {$mean - [dict get $targets $scene]}]]
  }
}
