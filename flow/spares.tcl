# ============================================================================
# spares.tcl
# Spare cell clusters for metal-only changes
# ============================================================================

source flow/common.tcl
source flow/spares_$level.tcl

open_checkpoint 3_scan

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Free sites of the rows
# ----------------------------------------------------------------------------

# Each row keeps the spans of sites taken by the fixed cells (taps, macros, blocks), the
# blockages and the spares placed so far, as first and last site indexes; rows_at finds the
# rows by the height of their bottom edge.
set rows    {}
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [llength $rows]
  lappend rows [dict create x [$box xMin] y [$box yMin] top [$box yMax] pitch [$row getSpacing] \
    count [$row getSiteCount] orient [$row getOrient] taken {}]
}
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]

proc take {index first last} {
  set row [lindex $::rows $index]
  dict set row taken [lsort -integer -index 0 [concat [dict get $row taken] [list [list $first $last]]]]
  lset ::rows $index $row
}

# rows whose height overlaps the range
proc rows_between {bottom top} {
  set found {}
  set start [expr {$bottom - ($bottom % $::row_height) - $::row_height}]
  for {set y $start} {$y < $top} {incr y $::row_height} {
    if {![dict exists $::rows_at $y]} continue
    foreach index [dict get $::rows_at $y] {
      set row [lindex $::rows $index]
      if {[dict get $row y] < $top && [dict get $row top] > $bottom} {
        lappend found $index
      }
    }
  }
  return $found
}

proc take_box {box} {
  foreach index [rows_between [$box yMin] [$box yMax]] {
    set row [lindex $::rows $index]
    set first [expr {max(0, ([$box xMin] - [dict get $row x]) / [dict get $row pitch])}]
    set last  [expr {min([dict get $row count] - 1, ([$box xMax] - [dict get $row x] - 1) / [dict get $row pitch])}]
    if {$first <= $last} {
      take $index $first $last
    }
  }
}

set taken 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    take_box [$inst getBBox]
    incr taken
  }
}
foreach blockage [$block getBlockages] {
  take_box [$blockage getBBox]
}
puts "placed cells read: $taken"

# start of the free span of width sites in the row nearest to site, or -1 within reach sites
proc free_start {index site width reach} {
  set row [lindex $::rows $index]
  for {set offset 0} {$offset <= $reach} {incr offset} {
    foreach candidate [list [expr {$site - $offset}] [expr {$site + $offset}]] {
      if {$candidate < 0 || $candidate + $width > [dict get $row count]} continue
      set clear 1
      foreach span [dict get $row taken] {
        lassign $span first last
        if {$first > $candidate + $width - 1} break
        if {$last >= $candidate} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  return -1
}

# ----------------------------------------------------------------------------
# Cluster placement
# ----------------------------------------------------------------------------

# Each cell takes the free place nearest to the cluster's centre, in the rows within
# spare_search um of it, the largest cells first.
set spare_search 6.0

proc place_near {inst x y} {
  set master [$inst getMaster]
  set width  [$master getWidth]
  set best {}
  set search [expr {round($::spare_search * $::dbu)}]
  foreach index [rows_between [expr {$y - $search}] [expr {$y + $search}]] {
    set row   [lindex $::rows $index]
    set sites [expr {($width + [dict get $row pitch] - 1) / [dict get $row pitch]}]
    set site  [expr {round(($x - $width / 2.0 - [dict get $row x]) / double([dict get $row pitch]))}]
    set reach [expr {$search / [dict get $row pitch]}]
    set start [free_start $index $site $sites $reach]
    if {$start < 0} continue
    set left  [expr {[dict get $row x] + $start * [dict get $row pitch]}]
    set cost  [expr {hypot($left + $width / 2.0 - $x, ([dict get $row y] + [dict get $row top]) / 2.0 - $y)}]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $index $start $sites $left]
    }
  }
  if {![llength $best]} {
    error "no free place for [$inst getName] within $::spare_search um of its cluster"
  }
  lassign $best cost index start sites left
  set row [lindex $::rows $index]
  $inst setOrient [expr {[dict get $row orient] eq "MX" ? "MX" : "R0"}]
  $inst setLocation $left [dict get $row y]
  $inst setPlacementStatus FIRM
  take $index $start [expr {$start + $sites - 1}]
}

# ----------------------------------------------------------------------------
# Clock roots and scan enable
# ----------------------------------------------------------------------------

# the net of a port, or of an instance's output pin
proc root_net {name} {
  if {[regexp {^(.+)/([^/]+)$} $name -> inst_name pin]} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "no instance $inst_name for a spare clock root"
    }
    return [[$inst findITerm $pin] getNet]
  }
  [$::block findBTerm $name] getNet
}

set clock_nets {}
dict for {domain root} $spare_clock_roots {
  dict set clock_nets $domain [root_net $root]
}
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

proc master_of {cell} {
  set master [$::db findMaster ${cell}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "no cell ${cell}_ASAP7_75t_R"
  }
  return $master
}

file mkdir $build_dir/reports
set report [open $build_dir/reports/3_spares.tsv w]
puts $report "cluster\tinstance\tcell\tx\ty\torient\tdomain"

set cluster 0
set counts {}
foreach entry $spare_clusters {
  lassign $entry x y domain
  set prefix [format spare_%02d_ $cluster]
  set centre_x [expr {round($x * $dbu)}]
  set centre_y [expr {round($y * $dbu)}]

  # the cluster's gates: the level's own set, one gate of the rotation, and the flop's helpers
  set gates $spare_gates
  if {[llength $spare_rotation]} {
    set choices [expr {$domain eq "none" ? $spare_rotation : [dict remove $spare_rotation {*}[dict keys $spare_flop_gates]]}]
    set pick [expr {$cluster % [dict size $choices]}]
    lappend gates {*}[lrange $choices [expr {2 * $pick}] [expr {2 * $pick + 1}]]
  }
  if {$domain ne "none"} {
    set gates [dict merge $gates $spare_flop_gates]
  }

  set high [odb::dbNet_create $block ${prefix}high]
  set low  [odb::dbNet_create $block ${prefix}low]
  set cells {}
  if {$domain ne "none"} {
    set flop [odb::dbInst_create $block [master_of SDFHx1] ${prefix}flop0]
    [$flop findITerm D]   connect $low

    # the scan input takes the flop's own output until the chains are stitched
    set output [odb::dbNet_create $block ${prefix}flop0_QN]
    [$flop findITerm QN]  connect $output
    [$flop findITerm SI]  connect $output
    [$flop findITerm SE]  connect $scan_enable
    [$flop findITerm CLK] connect [dict get $clock_nets $domain]
    lappend cells $flop
  }
  dict for {role cell} $gates {
    set gate [odb::dbInst_create $block [master_of $cell] $prefix$role]
    set first 1
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm connect [expr {$first ? $low : $high}]
      set first 0
    }
    lappend cells $gate
  }
  foreach {role cell net} [list tie_high TIEHIx1 $high tie_low TIELOx1 $low] {
    set tie [odb::dbInst_create $block [master_of $cell] $prefix$role]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    lappend cells $tie
  }

  foreach inst [lsort -command {apply {{a b} { expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]} }}} $cells] {
    place_near $inst $centre_x $centre_y
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
    set location [$inst getLocation]
    puts $report [join [list $cluster [$inst getName] [[$inst getMaster] getName] [lindex $location 0] \
      [lindex $location 1] [$inst getOrient] $domain] \t]
    dict incr counts [regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] {}]
  }
  $high setDoNotTouch 1
  $low  setDoNotTouch 1
  incr cluster
}
close $report

puts "spare clusters: $cluster"
dict for {cell count} $counts {
  puts [format "  %-10s %4d" $cell $count]
}
puts "spare cells: [tcl::mathop::+ {*}[dict values $counts]]"

global_connect
check_supplies
save_checkpoint 3_spares
