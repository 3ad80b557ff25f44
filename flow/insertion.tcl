# ============================================================================
# insertion.tcl
# Earliest flop's clock insertion against the clock pin's edge
# ============================================================================

source flow/common.tcl

# The model's clock-tree arcs count every clock sink, clock gates too, which come earlier than
# the flops. The top aligns its registers to the blocks' earliest flops, so their insertion is
# written apart, flops alone and without derates, as the flat clock check counts it. One
# corner a run; CORNER is slow, typical or fast.
set corner    $::env(CORNER)
set final_dir $build_dir/final

time_inputs_alone
read_timing_views $corner
read_db $final_dir/$level.odb
set ::env(SDC) $final_dir/views.sdc
read_constraints
sta::worst_slack_cmd max
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $final_dir/parasitics/${level}_TT.spef
unset_timing_derate

set clock_port [get_ports $block_clock_pin]
set flops [get_cells -filter "ref_name =~ SDF* || ref_name =~ DFF*" *]
set clock_pins [get_pins -of_objects $flops -filter "name == CLK"]
if {![llength $clock_pins]} {
  error "no flop found in $level"
}

set file [open $final_dir/${level}_$corner.insertion.tsv w]
puts $file "pin_slew_ps\tearliest_flop_ps\tflop"
foreach slew {0 5 10 20 40 80 160} {
  set_input_transition $slew $clock_port
  set earliest {}
  foreach pin $clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "no clock arrives at [get_full_name $pin]"
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
  }
  puts $file [format "%g\t%.2f\t%s" $slew {*}$earliest]
  puts [format "%s: pin slew %g ps, earliest flop %.2f ps at %s" $corner $slew {*}$earliest]
}
close $file
