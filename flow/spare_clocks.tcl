# ============================================================================
# spare_clocks.tcl
# Spare flops kept out of the clock tree's build and hung on its leaves after it
# ============================================================================

# Spare flops stay out of the build and then hang on the nearest leaf of their domain's
# ungated tree. Built with the tree, the top's 33 spare flops along the strips took 254 clock
# buffers. Hung on leaves up to 96 um away, they broke sign-off's clock slew limit of 60 ps,
# so the spare grid puts flops beside leaves and the stage stops at 30 um (Manhattan).

# Takes every spare flop's clock pin off its net; returns a list of {flop net}.
proc detach_spare_flops {} {
  set spare_flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_\d+_flop} [$inst getName]]} {
      set clock_pin [$inst findITerm CLK]
      lappend spare_flops [list $inst [$clock_pin getNet]]
      $clock_pin disconnect
    }
  }
  return $spare_flops
}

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

# Hangs each detached flop on the nearest leaf below the net it came from.
proc hang_spare_flops {spare_flops} {
  set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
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
}
