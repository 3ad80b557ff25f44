# ============================================================================
# pdn.tcl
# Power grid
# ============================================================================

source flow/common.tcl

open_checkpoint 1_floorplan

set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {[[$block getDieArea] dx] / double($dbu)}]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains Core -pins $grid_pin_layers

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# a block's straps run to its edges, where they are its pins
set extend {}
if {[llength $grid_pin_layers]} {
  set extend -extend_to_boundary
}
dict for {layer strap} $grid_straps {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset] {*}$extend
}

# M9 straps under the bump columns, VDD and VSS in turn
if {[info exists bump_pitch]} {
  source flow/bumps.tcl
  set column [lindex [bump_array $width $height $bump_pitch] 0 1]
  set straps [bump_column_straps $column]
  set first  [lindex $straps 0 1]
  set nets   [lmap strap $straps { lindex $strap 0 }]
  add_pdn_stripe -grid core -layer M9 -width $bump_strap_width -spacing $bump_strap_gap -pitch $bump_pitch \
    -offset [expr {$first - [[$block getCoreArea] xMin] / double($dbu)}] -nets $nets
}

foreach pair $grid_connects {
  set cuts {}
  if {[dict exists $grid_cut_pitches $pair]} {
    set cuts [list -cut_pitch [dict get $grid_cut_pitches $pair]]
  }
  add_pdn_connect -grid core -layers $pair {*}$cuts
}

# ----------------------------------------------------------------------------
# Macro and block grids
# ----------------------------------------------------------------------------

if {[llength $level_memories] || [llength $level_blocks]} {
  source flow/macro_grid.tcl
}

pdngen

# the top's supply pins are its bumps
if {[info exists bump_pitch]} {
  add_bump_pins $block $width $height $bump_pitch $bump_pad
}

check_supplies
save_checkpoint 2_pdn
