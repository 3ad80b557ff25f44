# ============================================================================
# abstract.tcl
# LEF abstract and timing model of a placed block
# ============================================================================

source flow/common.tcl

# The models are written without the ports' driving cells, which a model would count into
# every arc (the top's own cells drive the tile), and one corner a session: with several
# loaded, every model takes the slow clock-to-output.
file mkdir $build_dir/views
set source [open constraints/$level.sdc]
set views  [open $build_dir/views/views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $views $line
  }
}
close $source
close $views
set ::env(SDC) $build_dir/views/views.sdc

set corner $::env(CORNER)
open_checkpoint 4_place $corner
estimate_parasitics -placement

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/views/${level}_$corner.lib
