# ============================================================================
# finish.tcl
# Fill, final checks, hand-off files and GDS
# ============================================================================

source flow/common.tcl

open_scenes 7_route {func shift}
settle_constraints

set block     [ord::get_db_block]
set final_dir $build_dir/final
set reports   $build_dir/reports
file mkdir $final_dir $reports

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Every gap in the rows gets a filler, of the threshold flavour of its neighbours, so that
# wells, implants and rails run on.
set filler_cells {}
foreach flavor {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $filler_cells
global_connect
check_placement
check_supplies

# ----------------------------------------------------------------------------
# Final checks
# ----------------------------------------------------------------------------

set faults {}

drt::check_drc -output_file $reports/8_final.drc.rpt
if {[file size $reports/8_final.drc.rpt] > 0} {
  lappend faults "routing violations (see $reports/8_final.drc.rpt)"
}
if {[check_antennas -report_file $reports/8_final.antenna.rpt] > 0} {
  lappend faults "antenna violations"
}
if {[count_wiring_faults] > 0} {
  lappend faults "wiring faults"
}

# spares as the spare stage placed them
set moved {}
set spares [open $build_dir/reports/3_spares.tsv]
gets $spares
set listed 0
while {[gets $spares line] >= 0} {
  lassign [split $line \t] cluster name cell x y orient
  set inst [$block findInst $name]
  incr listed
  if {$inst eq "NULL"} {
    lappend moved "$name removed"
  } elseif {[[$inst getMaster] getName] ne $cell || [$inst getLocation] ne [list $x $y]
      || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne "FIRM"} {
    lappend moved "$name now [[$inst getMaster] getName] at [$inst getLocation] [$inst getOrient]"
  }
}
close $spares
set unlisted [llength [lsearch -all -regexp [lmap inst [$block getInsts] { $inst getName }] {^spare_\d+_}]]
if {$unlisted != $listed} {
  lappend moved "$unlisted spare cells in the layout, $listed placed by the spare stage"
}
puts "spares checked: $listed"
if {[llength $moved]} {
  lappend faults "spares changed: [join [lrange $moved 0 9] {, }]"
}

# no clock buffer in a lane's band
foreach region [$block getRegions] {
  if {![string match lane_* [$region getName]]} continue
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      if {![regexp {^(clkbuf_|clkload|clkinv)} [$inst getName]]} continue
      set cell [$inst getBBox]
      set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
      set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        lappend faults "clock buffer [$inst getName] in [$region getName]"
      }
    }
  }
}
if {[llength $faults]} {
  error "final checks failed: [join $faults {; }]"
}

# ----------------------------------------------------------------------------
# Database, netlist and GDS
# ----------------------------------------------------------------------------

# The database and the DEF are written before extraction, which drops the router's patches.
write_db  $final_dir/$level.odb
write_def $final_dir/$level.def
# fillers have no function and stay out of the netlist
write_verilog -remove_cells $filler_cells $final_dir/$level.v

# Cells stay instances of the kit's layouts; a hardened block is merged from its own GDS.
# The memories have no layout.
set cell_layouts [glob $platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]
foreach block_name $level_blocks {
  lappend cell_layouts build/$block_name/final/$block_name.gds
}
write_layout_gds $final_dir/$level.gds $platform_dir/KLayout/asap7.lyt $cell_layouts {fakeram.*}

# ----------------------------------------------------------------------------
# Timing on extracted wires, parasitics and constraints
# ----------------------------------------------------------------------------

# The one set of RC rules serves every scene; each scene reads the file on its own, since
# one read for several left the fast corner's hold a few picoseconds off sign-off's.
set_kit_via_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$level.spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $final_dir/$level.spef
}
write_sdc $final_dir/$level.sdc

check_constrained $reports/8_final.constrained.rpt
report_scenes 8_final
report_stage 8_final
report_hold_buffers $reports/8_final.hold_buffers.txt
