# ============================================================================
# column_pins.tcl
# Ports of the block along its west and east edges
# ============================================================================

# Sourced by floorplan.tcl for a level with hardened blocks.

set low  [expr {($height - $stream_span) / 2}]
set high [expr {($height + $stream_span) / 2}]

# streams, registers, clocks and test controls in the middle of their edges
group_pins $west_middle [format "left:%.3f-%.3f" $low $high]
group_pins $east_middle [format "right:%.3f-%.3f" $low $high]

# chain k's scan pins beside tile k
for {set tile 0} {$tile < $tile_count} {incr tile} {
  set bottom [tile_bottom $tile]
  set span [format "%.3f-%.3f" $bottom [expr {$bottom + $tile_height}]]
  set_io_pin_constraint -pin_names [list scan_in\[$tile\]]  -region left:$span
  set_io_pin_constraint -pin_names [list scan_out\[$tile\]] -region right:$span
}

place_pins -hor_layers $pin_layer -ver_layers M7 -min_distance $pin_spacing -min_distance_in_tracks
