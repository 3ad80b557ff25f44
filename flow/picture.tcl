# ============================================================================
# picture.tcl
# Picture of a placed level
# ============================================================================

source flow/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [level_lefs]] {
  read_lef $lef
}
read_def $build_dir/4_place.def

# about 1,600 pixels along the longer side
set die [[ord::get_db_block] getDieArea]
set longer [expr {max([$die dx], [$die dy]) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
file mkdir $build_dir/reports
save_image -resolution [expr {$longer / 1600.0}] $build_dir/reports/4_place.png
