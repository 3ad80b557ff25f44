# ============================================================================
# picture.tcl
# Picture of a level at one stage of the flow
# ============================================================================

source flow/common.tcl

# STAGE names a checkpoint such as 4_place, or final for the routed level.
set stage 4_place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
set def $build_dir/$stage.def
if {$stage eq "final"} {
  set def $build_dir/final/$level.def
}

read_lef $tech_lef
foreach lef [concat $cell_lefs [level_lefs]] {
  read_lef $lef
}
read_def $def

# Cells and signal wires at about 800 pixels along the longer side, with the power grid
# hidden, since its straps would cover the rest.
set die    [[ord::get_db_block] getDieArea]
set longer [expr {max([$die dx], [$die dy]) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set image [list save_image -resolution [expr {$longer / 800.0}] -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $build_dir/reports/$stage.png]
file mkdir $build_dir/reports

# Spare cells in highlight group 2, which is drawn cyan, a colour that no layer uses. A
# highlight lasts only while the GUI runs, so the GUI runs both commands and then closes.
set spares {puts "picture: [select -type Inst -name spare_* -highlight 2] spare cells highlighted"}
gui::show [join [list $spares $image] \n] false
