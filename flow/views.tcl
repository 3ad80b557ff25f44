# ============================================================================
# views.tcl
# LEF abstract and timing model of the routed block
# ============================================================================

source flow/common.tcl

# Each corner in a run of its own: with several loaded, every model takes the slow
# clock-to-output, which hides hold at the top. CORNER is slow, typical or fast.
set corner    $::env(CORNER)
set final_dir $build_dir/final

# The clock port's driving cell would count into every arc of the model, so the views are
# made from a copy of the constraints without set_driving_cell.
set source [open constraints/$level.sdc]
set lines  [split [read $source] \n]
close $source
set copy [open $final_dir/views.sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $copy
set ::env(SDC) $final_dir/views.sdc

read_timing_views $corner
read_db $build_dir/final/$level.odb
read_constraints

# Inputs of a gate that switch together are timed one at a time, as sign-off's timer does.
# With them joined, a delay fell below every timing group of the kit's tables, and the
# model read a port's hold up to 5.8 ps short of flat timing.
time_inputs_alone

# The libraries' own warnings come at the first timing update, which is kept out of the
# constraints' read. The second read counts the port delays from the built tree.
sta::worst_slack_cmd max
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# the final DEF's extraction in OpenROAD, which is sign-off's (backend.mk)
read_spef $final_dir/parasitics/${level}_TT.spef

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $final_dir/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $final_dir/${level}_$corner.lib
report_clock_latency -digits 1
