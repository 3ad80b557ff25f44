# ============================================================================
# column_pins.tcl
# Ports of the block along its west and east edges
# ============================================================================

# Sourced by floorplan.tcl for a level with hardened blocks.

set low  [expr {($height - $stream_span) / 2}]
set high [expr {($height + $stream_span) / 2}]

# The input stream's pins fill the south part of the span, and the core clock enters on the
# next free track above them, within 8 um of mid-height and so level with the middle of the
# tile column. The clock cannot stand in the middle of the stream's group, which must be
# contiguous on one layer.
set layer       [[ord::get_db_tech] findLayer $pin_layer]
set track_step  [lindex [[$block findTrackGrid $layer] getGridPatternY 0] 2]
set slot        [expr {$pin_spacing * [microns $track_step]}]
set stream_top  [expr {$low + ([llength [port_names {s_axis_*}]] + 2) * $slot}]
set clock_y     [expr {max($height / 2, $stream_top)}]
place_west_pin clk $pin_layer $clock_y

# streams, registers, clocks and test controls in the middle of their edges
group_pins {s_axis_*} [format "left:%.3f-%.3f" $low $clock_y]
group_pins $west_middle [format "left:%.3f-%.3f" $clock_y $high]
group_pins $east_middle [format "right:%.3f-%.3f" $low $high]

# chain k's scan pins beside tile k
for {set tile 0} {$tile < $tile_count} {incr tile} {
  set bottom [tile_bottom $tile]
  set span [format "%.3f-%.3f" $bottom [expr {$bottom + $tile_height}]]
  set_io_pin_constraint -pin_names [list scan_in\[$tile\]]  -region left:$span
  set_io_pin_constraint -pin_names [list scan_out\[$tile\]] -region right:$span
}

place_pins -hor_layers $pin_layer -ver_layers M7 -min_distance $pin_spacing -min_distance_in_tracks
