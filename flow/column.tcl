# ============================================================================
# column.tcl
# Outline of the block, tile column and memory column
# ============================================================================

# Sourced by floorplan.tcl for a level with hardened blocks.

set tile_master   [$db findMaster [lindex $level_blocks 0]]
set tile_width    [microns [$tile_master getWidth]]
set tile_height   [microns [$tile_master getHeight]]
set memory_width  [microns [[$db findMaster fakeram_256x64] getWidth]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set memory_x      [expr {$core_margin + $pin_climb}]
set tile_x        [snap [expr {$memory_x + $memory_width + $macro_halo + $west_logic}] $site_width]
set width         [snap [expr {$tile_x + $tile_width + $east_logic + $core_margin}] $site_width]

# A narrow tile widens the east strip up to the block's least width.
if {$width < $block_width_min} {
  set width [expr {ceil($block_width_min / $site_width - 1e-6) * $site_width}]
}
set column_height [expr {$tile_count * $tile_height + ($tile_count - 1) * $channel}]
set rows          [expr {int(ceil(($column_height + 2 * $macro_halo) / $row_height))}]
set height        [expr {2 * $core_margin + $rows * $row_height}]
set column_y      [expr {$core_margin + ($rows * $row_height - $column_height) / 2}]

puts [format "block %.3f x %.3f um, tiles %.3f x %.3f um" $width $height $tile_width $tile_height]
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# place_macro moves a macro onto the placement grid and its pins onto their tracks
proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# instance name without the escapes of the netlist
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

# ----------------------------------------------------------------------------
# Tiles, north to south
# ----------------------------------------------------------------------------

# tile t's row, counted from the south edge of the column
proc tile_bottom {tile} {
  expr {$::column_y + ($::tile_count - 1 - $tile) * ($::tile_height + $::channel)}
}

set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $level_blocks} {
    regexp {g_tile\[(\d+)\]} [plain_name $inst] -> tile
    dict set tiles $tile $inst
  }
}
if {[dict size $tiles] != $tile_count} {
  error "found [dict size $tiles] tiles, expected $tile_count"
}
dict for {tile inst} $tiles {
  place_fixed $inst $tile_x [tile_bottom $tile] $block_orientation
}

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# Each tile row holds its saved memory, and in the middle four rows a second memory; the pair
# is centered on the tile with memory_gap between them.
set row_memories [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $level_memories} continue
  set name [plain_name $inst]
  if {[regexp $saved_pattern $name -> tile]} {
    dict lappend row_memories $tile $inst
    continue
  }
  set placed 0
  dict for {tile pattern} $extra_memories {
    if {[regexp $pattern $name]} {
      dict lappend row_memories $tile $inst
      set placed 1
    }
  }
  if {!$placed} {
    error "memory $name has no place in the column"
  }
}

dict for {tile insts} $row_memories {
  set stack 0.0
  foreach inst $insts {
    set stack [expr {$stack + [microns [[$inst getMaster] getHeight]]}]
  }
  set stack [expr {$stack + ($memory_gap * ([llength $insts] - 1))}]
  set y [expr {[tile_bottom $tile] + ($tile_height - $stack) / 2}]
  foreach inst [lreverse $insts] {
    place_fixed $inst $memory_x [snap $y $row_height] $memory_orientation
    set y [expr {$y + [microns [[$inst getMaster] getHeight]] + $memory_gap}]
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# The channels between tiles carry the wires across the column and hold no cells: rows stop
# half a channel from a macro's north and south edges, and a blockage covers each channel.
set row_halo_y [expr {max($macro_halo, $channel / 2)}]
for {set tile 0} {$tile < $tile_count - 1} {incr tile} {
  set channel_top [tile_bottom $tile]
  create_blockage -region [list $tile_x [expr {$channel_top - $channel}] [expr {$tile_x + $tile_width}] $channel_top]
}
