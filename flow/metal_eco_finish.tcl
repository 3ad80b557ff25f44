# ============================================================================
# metal_eco_finish.tcl
# Checks, netlist and GDS of the spliced ECO layout
# ============================================================================

# Run with LEVEL=bpe_top and ECO_DIR after flow/splice_nets.py has written the ECO's DEF.
source flow/common.tcl

set eco_dir   $::env(ECO_DIR)
set final_dir $eco_dir/final
set reports   $eco_dir/reports

read_lef $tech_lef
foreach lef [concat $cell_lefs [level_lefs]] {
  read_lef $lef
}
read_def $final_dir/$level.def

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set faults {}
check_placement
drt::check_drc -output_file $reports/eco_final.drc.rpt
if {[file size $reports/eco_final.drc.rpt] > 0} {
  lappend faults "routing violations (see $reports/eco_final.drc.rpt)"
}
if {[check_antennas -report_file $reports/eco_final.antenna.rpt] > 0} {
  lappend faults "antenna violations"
}
if {[count_wiring_faults] > 0} {
  lappend faults "wiring faults"
}
if {[llength $faults]} {
  error "ECO checks failed: [join $faults {; }]"
}

# ----------------------------------------------------------------------------
# Database, netlist and GDS
# ----------------------------------------------------------------------------

write_db $final_dir/$level.odb

# fillers stay out of the netlist, as in release 1.4's
set filler_cells {}
foreach flavor {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
write_verilog -remove_cells $filler_cells $final_dir/$level.v

set cell_layouts [glob $platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]
foreach block_name $level_blocks {
  lappend cell_layouts build/$block_name/final/$block_name.gds
}
write_layout_gds $final_dir/$level.gds $platform_dir/KLayout/asap7.lyt $cell_layouts {fakeram.*}
