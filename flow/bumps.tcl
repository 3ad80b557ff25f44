# ============================================================================
# bumps.tcl
# Bump array and supply feed points of the block
# ============================================================================

# Bumps stand at bump_pitch in rows and columns centered on the die, VDD and VSS alternating
# along both. Each column has VDD and VSS straps on M9 in turn, so a bump lands on the
# straps of its own net.
proc bump_array {width height pitch} {
  set columns [expr {max(1, int(floor(($width - $::bump_pad) / $pitch)) + 1)}]
  set rows    [expr {max(1, int(floor(($height - $::bump_pad) / $pitch)) + 1)}]
  set x0      [expr {($width - ($columns - 1) * $pitch) / 2}]
  set y0      [expr {($height - ($rows - 1) * $pitch) / 2}]
  set bumps {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
      lappend bumps [list $net [expr {$x0 + $column * $pitch}] [expr {$y0 + $row * $pitch}]]
    }
  }
  return $bumps
}

# Straps under a bump column at x, west to east, VDD and VSS in turn: {net centre} pairs
proc bump_column_straps {x} {
  set count  [expr {2 * $::bump_strap_count}]
  set step   [expr {$::bump_strap_width + $::bump_strap_gap}]
  set straps {}
  for {set strap 0} {$strap < $count} {incr strap} {
    lappend straps [list [expr {$strap % 2 ? "VSS" : "VDD"}] [expr {$x + ($strap - ($count - 1) / 2.0) * $step}]]
  }
  return $straps
}

# centres of the M9 straps of a net under a bump column at x
proc bump_straps {net x} {
  set centres {}
  foreach strap [bump_column_straps $x] {
    if {[lindex $strap 0] eq $net} {
      lappend centres [lindex $strap 1]
    }
  }
  return $centres
}

# Feed points for sign-off: five points on each of the bump's straps, spread over the pad.
proc bump_sources {width height pitch pad} {
  set sources {VDD {} VSS {}}
  foreach bump [bump_array $width $height $pitch] {
    lassign $bump net x y
    foreach strap [bump_straps $net $x] {
      for {set point -2} {$point <= 2} {incr point} {
        dict lappend sources $net [list M9 [format %.3f $strap] [format %.3f [expr {$y + $point * $pad / 5}]]]
      }
    }
  }
  return $sources
}

# Supply pins on M9 under each bump, one over each strap of its net, as long as the pad.
proc add_bump_pins {block width height pitch pad} {
  set dbu   [[$block getTech] getDbUnitsPerMicron]
  set layer [[$block getTech] findLayer M9]
  set half  [expr {$::bump_strap_width / 2}]
  foreach net {VDD VSS} {
    set supply [$block findNet $net]
    set terms($net) [$block findBTerm $net]
    if {$terms($net) eq "NULL"} {
      set terms($net) [odb::dbBTerm_create $supply $net]
      $terms($net) setSigType [$supply getSigType]
      $terms($net) setIoType INOUT
      $terms($net) setSpecial
    }
  }
  foreach bump [bump_array $width $height $pitch] {
    lassign $bump net x y
    foreach strap [bump_straps $net $x] {
      set pin [odb::dbBPin_create $terms($net)]
      odb::dbBox_create $pin $layer \
        [expr {round(($strap - $half) * $dbu)}] [expr {round(($y - $pad / 2) * $dbu)}] \
        [expr {round(($strap + $half) * $dbu)}] [expr {round(($y + $pad / 2) * $dbu)}]
      $pin setPlacementStatus FIRM
    }
  }
}
