# ============================================================================
# macro_grid.tcl
# Supply connections of memories and hardened blocks
# ============================================================================

# Sourced by pdn.tcl for a level with macros.

# memories: their M4 supply pins take vias from the M5 straps that cross them
if {[llength $level_memories]} {
  define_pdn_grid -name memories -macro -cells $level_memories -voltage_domains Core
  add_pdn_connect -grid memories -layers {M4 M5}
}

# tiles: their M6 supply pins take vias from the M7 straps that cross them
if {[llength $level_blocks]} {
  define_pdn_grid -name blocks -macro -cells $level_blocks -voltage_domains Core
  add_pdn_connect -grid blocks -layers {M6 M7} -cut_pitch [dict get $grid_cut_pitches {M6 M7}]
}
