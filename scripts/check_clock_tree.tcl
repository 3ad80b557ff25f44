# ============================================================================
# check_clock_tree.tcl
# Insertion delay and skew from the block's clock pin
# ============================================================================

# the specification's limits, in ps
set insertion_limit  600.0
set tile_skew_limit  80.0
set block_skew_limit 100.0

# release 1.2 and 1.4 targets, in ps
set pin_spread_limit    12.5
set mean_gap_limit      10.0
set top_part_limit      320.0

set check_name clock_tree
source scripts/flat_design.tcl

# The limits bound the tree itself, so the constraints' derates for on-chip variation are
# taken off and every flop is measured at the clock's rising edge.
unset_timing_derate

# ----------------------------------------------------------------------------
# Arrival of clk at every flop
# ----------------------------------------------------------------------------

# Only flops of the core clock count; the register port's flops run on reg_clk.
set tile_names [lmap tile $tiles { get_full_name $tile }]
set core_pins  [dict create]
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  dict set core_pins [get_full_name $pin] 1
}
set clock_pins {}
foreach pin [get_pins -of_objects $flops -filter "name == CLK"] {
  if {[dict exists $core_pins [get_full_name $pin]]} {
    lappend clock_pins $pin
  }
}

set groups [dict create]
foreach pin $clock_pins {
  set name    [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    flat_fail "no clock arrives at $name"
  }
  set group [lindex [split $name /] 0]
  if {$group ni $tile_names} {
    set group bpe_top
  }
  dict lappend groups $group [list $arrival $name]
}

# ----------------------------------------------------------------------------
# Figures and limits
# ----------------------------------------------------------------------------

proc extremes {entries} {
  set sorted [lsort -real -index 0 $entries]
  list [lindex $sorted 0] [lindex $sorted end]
}

set misses {}
set all_entries {}
set tile_entries {}
dict for {group entries} $groups {
  lassign [extremes $entries] earliest latest
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "$check_name $corner %-18s %6d flops, insertion %6.1f to %6.1f ps, skew %5.1f ps" \
    $group [llength $entries] [lindex $earliest 0] [lindex $latest 0] $skew]
  if {$group ne "bpe_top"} {
    lappend tile_entries {*}$entries
    if {$skew > $tile_skew_limit} {
      lappend misses [format "skew in %s %.1f ps over %.0f" $group $skew $tile_skew_limit]
    }
  }
  lappend all_entries {*}$entries
}

if {[llength $tile_entries] == 0} {
  flat_fail "no flop found inside a tile"
}

# tile clock pins, the top's part of the tree
set pin_arrivals {}
foreach tile $tiles {
  set pin [get_pins [get_full_name $tile]/clk]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    flat_fail "no clock arrives at [get_full_name $pin]"
  }
  lappend pin_arrivals [list $arrival [get_full_name $pin]]
  set first [lindex [extremes [dict get $groups [get_full_name $tile]]] 0 0]
  puts [format "$check_name $corner tile clock pin %-22s %6.1f ps, earliest flop %6.1f ps" \
    [get_full_name $pin] $arrival $first]
}
lassign [extremes $pin_arrivals] earliest latest
set tile_starts {}
dict for {group entries} $groups {
  if {$group ne "bpe_top"} {
    lappend tile_starts [lindex [extremes $entries] 0]
  }
}
lassign [extremes $tile_starts] first last
set flop_spread [expr {[lindex $last 0] - [lindex $first 0]}]
puts [format "$check_name $corner tiles' earliest flops %.1f to %.1f ps, spread %.1f ps" \
  [lindex $first 0] [lindex $last 0] $flop_spread]
set pin_spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts [format "$check_name $corner tile clock pins %.1f to %.1f ps, spread %.1f ps, earliest %s, latest %s" \
  [lindex $earliest 0] [lindex $latest 0] $pin_spread [lindex $earliest 1] [lindex $latest 1]]
if {$pin_spread > $pin_spread_limit} {
  lappend misses [format "tile clock pins %.1f ps apart, over %.1f" $pin_spread $pin_spread_limit]
}
if {$flop_spread > $pin_spread_limit} {
  lappend misses [format "tiles' earliest flops %.1f ps apart, over %.1f" $flop_spread $pin_spread_limit]
}
if {$corner eq "SS" && [lindex $latest 0] > $top_part_limit} {
  lappend misses [format "latest tile clock pin at %.1f ps, over %.0f" [lindex $latest 0] $top_part_limit]
}

# the top's own registers against the tiles' earliest flops, spares apart
set top_arrivals {}
foreach entry [dict get $groups bpe_top] {
  if {![regexp {^spare_} [lindex $entry 1]]} {
    lappend top_arrivals [lindex $entry 0]
  }
}
set top_mean   [expr {[tcl::mathop::+ {*}$top_arrivals] / double([llength $top_arrivals])}]
set start_mean [expr {[tcl::mathop::+ {*}[lmap start $tile_starts { lindex $start 0 }]] / double([llength $tile_starts])}]
set mean_gap   [expr {$top_mean - $start_mean}]
puts [format "$check_name $corner top's registers at a mean of %.1f ps over %d flops, tiles' earliest flops at %.1f ps, %+.1f ps apart" \
  $top_mean [llength $top_arrivals] $start_mean $mean_gap]
if {abs($mean_gap) > $mean_gap_limit} {
  lappend misses [format "top's registers' mean %+.1f ps from the tiles' earliest flops' mean, over %.0f" $mean_gap $mean_gap_limit]
}
lassign [extremes $tile_entries] earliest latest
set insertion [lindex $latest 0]
puts [format "$check_name $corner insertion %.1f ps at %s" $insertion [lindex $latest 1]]
if {$insertion > $insertion_limit} {
  lappend misses [format "insertion delay %.1f ps over %.0f" $insertion $insertion_limit]
}

lassign [extremes $all_entries] earliest latest
set block_skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts [format "$check_name $corner block skew %.1f ps, from %s to %s" $block_skew [lindex $earliest 1] [lindex $latest 1]]
if {$block_skew > $block_skew_limit} {
  lappend misses [format "block skew %.1f ps over %.0f" $block_skew $block_skew_limit]
}

if {[llength $misses]} {
  flat_fail "$corner: [join $misses {, }]"
}
puts "PASS $check_name $corner"
