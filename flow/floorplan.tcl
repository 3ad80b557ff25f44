# ============================================================================
# floorplan.tcl
# Outline, rows, taps, macros and pins
# ============================================================================

source flow/common.tcl

read_views
read_verilog $build_dir/synth/$level.v
link_design $level
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc snap {value step} {
  expr {round(floor($value / $step + 1e-6)) * $step}
}

# ----------------------------------------------------------------------------
# Area of the scan netlist
# ----------------------------------------------------------------------------

# Flops become their scan twins after the floorplan, so each counts with its twin's area.
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[regexp {^([^_]+)(_ASAP7_75t_\w+)$} [$master getName] -> base suffix]
      && [dict exists $scan_twins $base]} {
    set twin [$db findMaster [dict get $scan_twins $base]$suffix]
    set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "scan netlist: %.1f um2 of cells, %d flops with a scan twin" $cell_area $flop_count]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

if {[llength $level_blocks]} {
  source flow/column.tcl
} else {

  # Taps stand every 2 x tap_distance in each row, plus an endcap at each row end.
  set tap_master [$db findMaster $tap_cell]
  set tap_area   [expr {[microns [$tap_master getWidth]] * $row_height}]

  # Smallest width W (a multiple of the site) whose core, in a die of W by 2W, holds the
  # cells and taps at the utilization.
  set width [snap [expr {sqrt($cell_area / $utilization / $aspect_ratio)}] $site_width]
  while 1 {
    set height      [expr {$aspect_ratio * $width}]
    set core_width  [expr {$width - 2 * $core_margin}]
    set rows        [expr {int(floor(($height - 2 * $core_margin) / $row_height + 1e-6))}]
    set core_height [expr {$rows * $row_height}]
    set taps        [expr {$rows * (2 + int($core_width / (2 * $tap_distance)))}]
    set used        [expr {$cell_area + $taps * $tap_area}]
    if {$used <= $utilization * $core_width * $core_height} break
    set width [expr {$width + $site_width}]
  }
  puts [format "outline %.3f x %.3f um, core %.3f x %.3f um, %.1f%% estimated utilization" \
    $width $height $core_width $core_height [expr {100.0 * $used / ($core_width * $core_height)}]]

  initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $width $height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] \
                     [expr {$core_margin + $core_height}]]
  source $platform_dir/openRoad/make_tracks.tcl
  set row_halo_y $macro_halo
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $row_halo_y

# utilization as sign-off counts it: cells of the scan netlist and taps over the rows
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set tap_total 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set tap_total [expr {$tap_total + [microns [[$inst getMaster] getWidth]] * $row_height}]
  }
}
puts [format "utilization with scan flops and taps: %.1f%%" [expr {100.0 * ($cell_area + $tap_total) / $row_area}]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set die     [$block getDieArea]
set height  [microns [$die dy]]
set grouped {}

# names of the ports that match the patterns, in the order given
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]] {
      if {$port ni $names} {
        lappend names $port
      }
    }
  }
  return $names
}

# A pin fixed on the west edge, on the layer's track nearest to y, one minimum-area shape long
# and wholly inside the die.
proc place_west_pin {name layer_name y} {
  set layer  [[ord::get_db_tech] findLayer $layer_name]
  set grid   [[ord::get_db_block] findTrackGrid $layer]
  set track  [lindex [lsort -command [list nearest [expr {round($y * $::dbu)}]] [$grid getGridY]] 0]
  set width  [microns [$layer getWidth]]
  set length [expr {ceil([microns [microns [$layer getArea]]] / $width * 1000.0) / 1000.0}]
  place_pin -pin_name $name -layer $layer_name -location [list [expr {$length / 2}] [microns $track]] \
    -pin_size [list $length $width]
  lappend ::grouped $name
}

proc nearest {target a b} {
  expr {abs($a - $target) - abs($b - $target)}
}

proc edge_span {edge low high} {
  format "%s:%.3f-%.3f" $edge [expr {$low * $::height}] [expr {$high * $::height}]
}

# One group for each pattern, buses in bit order; a port joins the first group that names it.
proc group_pins {patterns region} {
  foreach pattern $patterns {
    set names {}
    foreach name [port_names [list $pattern]] {
      if {$name ni $::grouped} {
        lappend names $name
        lappend ::grouped $name
      }
    }
    if {[llength $names]} {
      set_io_pin_constraint -group -order -pin_names $names -region $region
    }
  }
}

if {[llength $level_blocks]} {
  source flow/column_pins.tcl
} else {
  set low  [expr {0.5 - $middle_share / 2}]
  set high [expr {0.5 + $middle_share / 2}]

  # clock at mid-height of the west edge, where the top's tree reaches the tile
  place_west_pin clk $pin_layer [expr {$height / 2}]

  group_pins $west_middle [edge_span left $low $high]
  group_pins $east_middle [edge_span right $low $high]

  # weight pins in the middle 60% of their lane's band
  set lanes [expr {[llength [get_ports wt_data[*]]] / 64}]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set bits {}
    for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
      lappend bits [format $weight_pattern $bit]
    }
    set_io_pin_constraint -group -order -pin_names $bits \
      -region [edge_span left [expr {($lane + 0.2) / $lanes}] [expr {($lane + 0.8) / $lanes}]]
  }

  place_pins -hor_layers $pin_layer -ver_layers M5 -min_distance $pin_spacing -min_distance_in_tracks
}

check_macros
save_checkpoint 1_floorplan
