# ============================================================================
# synth.tcl
# gatesyn script: one level at the slow corner
# ============================================================================

# Arguments: level, output folder, thread count, then the RTL files.
lassign $argv level out_dir threads
set rtl_files [lrange $argv 3 end]

source flow/kit.tcl
source flow/$level.tcl

file mkdir $out_dir
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first library sets the units (ps, fF); memories last.
read_liberty {*}$slow_libs
if {[llength $level_memories]} {
  read_liberty {*}[lmap master $level_memories { string cat $lib_dir/$master.lib }]
}
set_dont_use [concat $synth_dont_use $level_dont_use]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers pair by name with the RTL and keep their polarity, so that sign-off's register
# checks and the equivalence check follow them. Units stay modules for the cell counts.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across

set blackboxes {}
foreach module $level_blackboxes {
  lappend blackboxes -blackbox $module
}
read_rtl -top $level {*}$blackboxes {*}$rtl_files

set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# ----------------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------------

# A level that asks for the longer search (level_synthesis_effort) trades run time for area.
set effort medium
if {[info exists level_synthesis_effort]} {
  set effort $level_synthesis_effort
}
synthesize -effort $effort -stages $out_dir/stages

report_results                 > $out_dir/results.rpt
stat                           > $out_dir/cells_by_module.rpt
report_cell_usage -flat        > $out_dir/cells.rpt
report_checks -path_count 20   > $out_dir/paths.rpt
report_estimate -path_count 4  > $out_dir/estimate.rpt

write_netlist $out_dir/$level.v
