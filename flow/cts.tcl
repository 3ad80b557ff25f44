# ============================================================================
# cts.tcl
# Clock trees, then setup and hold repair at both corners
# ============================================================================

source flow/common.tcl

# The trees are built for the functional clocks alone; the shift mode joins for the repairs.
open_scenes 5_stitch func

set_dont_use [concat $layout_dont_use $level_dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# a net left without loads goes, with the buffers that drove only it
proc remove_unloaded {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  if {[llength [$net getBTerms]]} return
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} return
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$input ne "NULL"} {
      remove_unloaded $input
    }
  }
  odb::dbNet_destroy $net
}

# Tree of the hardened blocks' clock pins, below the builder's tree (see "Tile clock pins"):
# every branch that leads only to these pins goes, and the pins get a binary tree of their own
# from the net that fed them.
set block_tree_cell BUFx12f_ASAP7_75t_L
set block_tree_hop  135.0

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

# A chain from y0 to y1 at column x: repeaters that split the edge into equal hops of at most
# block_tree_hop, then the node's own cell at y1. Returns the node's cell and output net.
proc block_tree_edge {x y0 y1 input} {
  set hops [expr {max(1, int(ceil(abs($y1 - $y0) / $::block_tree_hop)))}]
  for {set hop 1} {$hop < $hops} {incr hop} {
    lassign [block_tree_buffer $::block_tree_cell $x [expr {$y0 + ($y1 - $y0) * $hop / double($hops)}] $input] inst input
  }
  block_tree_buffer $::block_tree_cell $x $y1 $input
}

# pins: list of {y iterm}, sorted by y; the node stands midway between its outermost pins
proc block_tree_node {x y0 pins input} {
  if {[llength $pins] == 1} {
    lassign [lindex $pins 0] y iterm
    lassign [block_tree_edge $x $y0 $y $input] inst output
    $iterm connect $output
    return
  }
  set y [expr {([lindex $pins 0 0] + [lindex $pins end 0]) / 2.0}]
  lassign [block_tree_edge $x $y0 $y $input] inst output
  set half [expr {[llength $pins] / 2}]
  block_tree_node $x $y [lrange $pins 0 [expr {$half - 1}]] $output
  block_tree_node $x $y [lrange $pins $half end] $output
}

proc block_flop_mean {pins curve} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [block_flop_arrival $pin $curve]}]
  }
  expr {$sum / [llength $pins]}
}

proc build_block_clock_tree {root} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  if {[llength $::level_blocks] != 1} {
    error "the block clock tree serves one kind of block, not $::level_blocks"
  }
  set block_name [lindex $::level_blocks 0]
  set curve [block_tree_curve build/$block_name/final/${block_name}_slow.lib]
  set pins  [lmap inst [get_cells -filter "ref_name == $block_name" *] { get_pins [get_full_name $inst]/$::block_clock_pin }]
  if {[llength $pins] & ([llength $pins] - 1)} {
    error "the block clock tree needs a power of two of blocks, not [llength $pins]"
  }
  puts [format "block clock tree: the builder's tree brings the blocks' flops %.1f to %.1f ps, mean %.1f ps" \
    [tcl::mathfunc::min {*}[lmap pin $pins { block_flop_arrival $pin $curve }]] \
    [tcl::mathfunc::max {*}[lmap pin $pins { block_flop_arrival $pin $curve }]] [block_flop_mean $pins $curve]]

  # the builder's branches off, down to the cells that serve other sinks too
  set items {}
  set xs {}
  foreach pin $pins {
    set iterm [$block findITerm [get_full_name $pin]]
    lassign [$iterm getAvgXY] found x y
    lappend items [list [expr {$y / double($dbu)}] $iterm]
    lappend xs [expr {$x / double($dbu)}]
    set net [$iterm getNet]
    $iterm disconnect
    remove_unloaded $net
  }
  set items [lsort -real -index 0 $items]
  set x [expr {[tcl::mathfunc::min {*}$xs] - 1.5}]
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > 1.0} {
    error "the block clock pins do not stand in one column"
  }

  # the root's place, midway along the column
  set root_y [expr {([lindex $items 0 0] + [lindex $items end 0]) / 2.0}]
  set ::block_tree_count 0
  block_tree_node $x $root_y $items $root

  # The tree's wires run twice as wide at twice the spacing: on the routed layout its
  # 129 um hops took 26 to 38 ps on single-width M7, by the neighbours they ran beside.
  create_ndr -name block_clock -width {M4:M7 *2} -spacing {M4:M7 *2}
  foreach net [$block getNets] {
    if {[string match clknet_tile_* [$net getName]]} {
      assign_ndr -ndr block_clock -net [$net getName]
    }
  }
  estimate_parasitics -placement
  set arrivals [lmap pin $pins { block_flop_arrival $pin $curve }]
  puts [format "block clock tree: %d cells; the blocks' flops %.1f to %.1f ps, mean %.1f ps" $::block_tree_count \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [block_flop_mean $pins $curve]]
}

# Clock wires run on M5, whose resistance is under half of the platform's estimate.
set_wire_rc -clock -layer M5

# Each memory's clock gate moves beside the memory's clock pin, so that the gated clock
# needs no long wire and the builder balances the memory with the registers through its
# gate. Taken off the net during the build instead, the memories were clocked 90 ps after
# the registers; the gate's enable takes the distance now.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set memory_clock_pin clk
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $level_memories} continue
  set iterm [$inst findITerm $memory_clock_pin]
  foreach driver [[$iterm getNet] getITerms] {
    set gate [$driver getInst]
    if {[$driver isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      $gate setLocation [expr {[[$inst getBBox] xMax] + round(($macro_halo + 0.5) * $dbu)}] $y
    }
  }
}
detailed_placement

# Skew aim under the specification's limit, which routing then eats into. LVT buffers took
# 40 ps off the tile's insertion and 60 ps off the top's, against the builder's own choice.
# At the top an aim of 60 ps let the builder spend 39 ps between the tiles' clock pins on
# timing; at 30 ps they stay within the 20 ps that the block's skew budget gives them.
set skew_aim    [dict get {bpe_tile 40 bpe_top 30} $level]
set clock_cells {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Spare flops stay out of the build and then hang on the nearest leaf of their domain's
# ungated tree. Built with the tree, the top's 33 spare flops along the strips took 254 clock
# buffers. Hung on leaves up to 96 um away, they broke sign-off's clock slew limit of 60 ps,
# so the spare grid puts flops beside leaves and the stage stops at 30 um (Manhattan).
# The tiles' clock pins and the net that feeds them, before the builder moves them
set block_clock_root NULL
if {[llength $level_blocks]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $level_blocks} {
      set block_clock_root [[$inst findITerm $block_clock_pin] getNet]
      break
    }
  }
}

set spare_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^spare_\d+_flop} [$inst getName]]} {
    set clock_pin [$inst findITerm CLK]
    lappend spare_flops [list $inst [$clock_pin getNet]]
    $clock_pin disconnect
  }
}

build_clock_tree $skew_aim $clock_cells

# Leaves of the ungated tree below a root net that drive flops. A leaf that drives only clock
# gates is earlier than the flops by the gate and the gated branch: a tile spare flop hung on
# one came 104 ps before the latest flop, over the tile's skew limit.
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set below 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
        set below 1
      }
    }
    set flops 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]
          && ![regexp {^spare_} [[$iterm getInst] getName]]} {
        set flops 1
      }
    }
    if {!$below && $flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  error "leaf net [$net getName] has no driver"
}

set hung 0
foreach spare $spare_flops {
  lassign $spare flop root
  lassign [$flop getLocation] x y
  set nearest {}
  set leaves [tree_leaves $root]
  if {![llength $leaves]} {
    error "no leaf below [$root getName] drives a flop"
  }
  foreach leaf $leaves {
    lassign [net_driver_place $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {![llength $nearest] || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $leaf]
    }
  }
  if {[lindex $nearest 0] > 30 * $dbu} {
    error "[$flop getName] stands [expr {[lindex $nearest 0] / $dbu}] um from the nearest leaf, over 30 um"
  }
  [$flop findITerm CLK] connect [lindex $nearest 1]
  incr hung
}
puts "spare flops hung on the ungated tree's leaves: $hung"

# The repairs after the tree estimate wires by the extraction rules where the level asks.
if {$estimate_rules} {
  estimate_from_rules $platform_dir/rcx_patterns.rules
}

# ----------------------------------------------------------------------------
# Tile clock pins
# ----------------------------------------------------------------------------

# The builder's branches to the tiles' clock pins differ in their share of wire, which
# changes less than cells do from SS to FF: the branch to the southern tile ran two hops of
# 92 and 125 um through six buffers, those to tiles 2 and 3 eight buffers over shorter wires.
# Sized cells balance such pins at one corner only, and the layouts of commit e911293 left them
# 16.8 ps apart at SS and 20.0 ps at FF. The builder's branches to the pins therefore go, and
# the tiles, which stand in one column at an even pitch, get a tree of their own: a binary
# tree along the column, each node midway between the pins below it, with repeaters that
# split every edge into equal hops of at most 135 um and a driver beside each pin. Every
# pin's path then has the same cells, the same wire and the same loads. Built at its own
# latency, the tree brings the tiles' flops 14 ps before the builder's mean by the model's
# curve, to which the builder had balanced the top's own registers; the pin stage after
# routing balances the pins on sign-off's extraction and makes their drivers SLVT.
if {[llength $level_blocks]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  build_block_clock_tree $block_clock_root
  detailed_placement
}

# ----------------------------------------------------------------------------
# Scan order by leaf of the tree
# ----------------------------------------------------------------------------

# Within each run of flops between two other elements of a chain, the flops that share a leaf
# of the tree now follow each other, in their order from stitching; the run's first and last
# flops stay. Scan inputs then mostly come from a flop on the same leaf, with no skew to cover.
set block [ord::get_db_block]

proc mark {inst name} {
  set property [odb::dbIntProperty_find $inst $name]
  expr {$property eq "NULL" ? "" : [$property getValue]}
}

set runs {}
foreach inst [$block getInsts] {
  set run [mark $inst scan_run]
  if {$run ne ""} {
    dict lappend runs $run [list [mark $inst scan_position] $inst]
  }
}
set relinked 0
dict for {run members} $runs {
  set members   [lsort -integer -index 0 $members]
  set positions [lmap member $members { lindex $member 0 }]
  set order     [lmap member $members { lindex $member 1 }]
  if {[llength $order] < 3} continue
  set leaves {}
  foreach flop [lrange $order 1 end-1] {
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop
  }
  set order [list [lindex $order 0] {*}[concat {*}[dict values $leaves]] [lindex $order end]]
  set previous NULL
  foreach flop $order position $positions {
    [odb::dbIntProperty_find $flop scan_position] setValue $position
    if {$previous ne "NULL"} {
      set source [[$previous findITerm QN] getNet]
      set scan_input [$flop findITerm SI]
      set old [$scan_input getNet]
      if {$old ne $source} {
        $scan_input disconnect
        $scan_input connect $source
        remove_unloaded $old
        incr relinked
      }
    }
    set previous $flop
  }
}
puts "scan inputs relinked by leaf: $relinked"

# one line an element of the chains, in shift order: chain, position and instance
set elements {}
foreach inst [$block getInsts] {
  set chain [mark $inst scan_chain]
  if {$chain ne ""} {
    lappend elements [list $chain [mark $inst scan_position] [$inst getName]]
  }
}
file mkdir $build_dir/reports
set file [open $build_dir/reports/6_cts.chains.tsv w]
puts $file "chain\tposition\tinstance"
foreach element [lsort -integer -index 0 [lsort -integer -index 1 $elements]] {
  puts $file [join $element \t]
}
close $file

set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_cts -out_file $build_dir/reports/6_cts.tree.rpt
set file [open $build_dir/reports/6_cts.clock.rpt w]
foreach corner {slow fast} {
  with_output_to_variable skew    { report_clock_skew -scenes $corner -digits 1 }
  with_output_to_variable latency { report_clock_latency -scenes $corner -digits 1 }
  puts $file "$corner\n$skew\n$latency"
  puts "$corner\n$skew\n$latency"
}
close $file

# ----------------------------------------------------------------------------
# Shift mode, port budgets against the tree
# ----------------------------------------------------------------------------

add_modes shift
settle_constraints
estimate_parasitics -placement
report_scenes 6_cts_before_repair

# ----------------------------------------------------------------------------
# Repair in both modes at both corners
# ----------------------------------------------------------------------------

# Margins for the routed wires to come and for flat timing across the levels, which read
# hold inside a block a few picoseconds worse than the block alone.
set setup_margin 10
set hold_margin  $hold_margin_tree

# The scan enable and test mode nets are held by case analysis in the functional mode, and
# the tree's repairs would leave them to slow down.
repair_electrical_limits
repair_timing -setup -setup_margin $setup_margin

# Delay cells, which the list of barred cells keeps out of every other repair, serve hold:
# at the top they took 3,705 cells where buffers took 6,339.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
report_hold_endpoints 6_cts $hold_margin
if {$input_port_delay} {
  delay_input_ports $hold_margin
  estimate_parasitics -placement
}
repair_hold $hold_margin $hold_misses_only
set_dont_use $delay_cells

detailed_placement
check_placement
check_macros
global_connect
check_supplies

estimate_parasitics -placement
check_constrained $build_dir/reports/6_cts.constrained.rpt
report_scenes 6_cts
report_stage 6_cts

save_checkpoint 6_cts
