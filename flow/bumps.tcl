# ============================================================================
# bumps.tcl
# Bump array and supply feed points of the block
# ============================================================================

# Bumps stand at bump_pitch in rows and columns centered on the die, VDD and VSS alternating
# along both. Each column has a VDD and a VSS strap on M9, VDD to the west, so a bump lands
# on the strap of its own net.
proc bump_array {width height pitch} {
  set columns [expr {max(1, int(floor($width / $pitch)))}]
  set rows    [expr {max(1, int(floor($height / $pitch)))}]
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

# centre of the M9 strap of a net under a bump column at x
proc bump_strap_x {net x strap_width} {
  set offset [expr {($strap_width + $::bump_strap_gap) / 2}]
  expr {$net eq "VDD" ? $x - $offset : $x + $offset}
}

# Feed points for sign-off: five points on the bump's strap, spread over the pad.
proc bump_sources {width height pitch pad strap_width} {
  set sources {VDD {} VSS {}}
  foreach bump [bump_array $width $height $pitch] {
    lassign $bump net x y
    set strap [bump_strap_x $net $x $strap_width]
    for {set point -2} {$point <= 2} {incr point} {
      dict lappend sources $net [list M9 [format %.3f $strap] [format %.3f [expr {$y + $point * $pad / 5}]]]
    }
  }
  return $sources
}

# One supply pin on M9 under each bump, over the strap of its net, as long as the pad.
proc add_bump_pins {block width height pitch pad strap_width} {
  set dbu   [[$block getTech] getDbUnitsPerMicron]
  set layer [[$block getTech] findLayer M9]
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
    set strap [bump_strap_x $net $x $strap_width]
    set pin [odb::dbBPin_create $terms($net)]
    odb::dbBox_create $pin $layer \
      [expr {round(($strap - $strap_width / 2) * $dbu)}] [expr {round(($y - $pad / 2) * $dbu)}] \
      [expr {round(($strap + $strap_width / 2) * $dbu)}] [expr {round(($y + $pad / 2) * $dbu)}]
    $pin setPlacementStatus FIRM
  }
}
