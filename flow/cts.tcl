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

# The tiles' clock pins stay out of the build, as the spare flops do, so that the builder
# balances the top's registers alone; the pins get a tree of their own after it.
set block_clock_root NULL
set block_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $level_blocks} {
    set iterm [$inst findITerm $block_clock_pin]
    set block_clock_root [$iterm getNet]
    lappend block_pins $iterm
    $iterm disconnect
  }
}

# Spare flops stay out of the build and hang on the tree after it (flow/spare_clocks.tcl).
source flow/spare_clocks.tcl
set spare_flops [detach_spare_flops]

build_clock_tree $skew_aim $clock_cells

hang_spare_flops $spare_flops

# The repairs after the tree estimate wires by the extraction rules where the level asks.
if {$estimate_rules} {
  estimate_from_rules $platform_dir/rcx_patterns.rules
}

# ----------------------------------------------------------------------------
# Tile clock pins
# ----------------------------------------------------------------------------

if {[llength $level_blocks]} {
  source flow/block_clock_tree.tcl
  set_propagated_clock [all_clocks]
  build_block_clock_tree $block_clock_root $block_pins
  align_register_tree $block_clock_root
  detailed_placement
}

# ----------------------------------------------------------------------------
# Scan order by leaf of the tree
# ----------------------------------------------------------------------------

# Within each run of flops between two other elements of a chain, the flops that share a leaf
# of the tree now follow each other, in their order from stitching; the run's first and last
# flops stay. Scan inputs then mostly come from a flop on the same leaf, with no skew to cover.
set block [ord::get_db_block]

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
