# ============================================================================
# layout_steps.tcl
# Layout steps that only laypnr's own commands provide
# ============================================================================

# Sourced by flow/common.tcl. The layout scripts call these procedures by what the step does;
# a change of the place and route tool rewrites this file alone.

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Slew, capacitance and fanout repair that also takes the nets under case analysis, so that
# the scan enable and test mode trees meet the limits of the mode that does not hold them.
proc repair_electrical_limits {} {
  repair_design -case_ports
}

# Every input port keeps the buffer beside its pin through later repairs. Sign-off judges no
# crosstalk, so the repairs leave out the cures of nets that neighbours disturb.
proc keep_input_buffers {} {
  set_opt_config -keep_port_buffers 1
  set_signoff_parts -noise_cures 0
}

# Rounds of repair on extracted wires, each routed again; the last step is a route, so the
# router's patches are still in the database that is saved. With misses_only, hold repair
# leaves the ends that meet the margin as they are.
proc repair_after_route {rules setup_margin hold_margin {misses_only 0}} {
  set hold_args {}
  if {$misses_only} {
    set hold_args [list -hold_args -hold_missed_only]
  }
  repair_routed_timing -extract_args [list -ext_model_file $rules] -design_args -case_ports \
    -setup_margin $setup_margin -hold_margin $hold_margin {*}$hold_args
}

# Estimates of wire resistance and capacitance follow the given extraction rules from here on;
# the platform's own RC settings, read again with each set of constraints, leave them in force.
proc estimate_from_rules {rules} {
  set_extraction_rules_file -flow $rules
}

# Setup repair. Before detailed routing the repair sizes all cells together, most of them on
# paths that meet, which speeds up short paths as well; with few_cells it changes only cells
# of the failing paths.
proc repair_setup {margin few_cells} {
  if {$few_cells} {
    repair_timing -setup -setup_margin $margin -few_cells
  } else {
    repair_timing -setup -setup_margin $margin
  }
}

# Hold repair to a margin. By default the repair also pads ends that already meet the margin,
# to keep slack in hand for later steps; with misses_only these stay as they are.
proc repair_hold {margin misses_only} {
  if {$misses_only} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
  } else {
    repair_timing -hold -hold_margin $margin
  }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

proc build_clock_tree {max_skew cells} {
  clock_tree_synthesis -max_skew $max_skew -buf_list $cells
}

# ----------------------------------------------------------------------------
# Routing and checks
# ----------------------------------------------------------------------------

# mends the markers left by detailed routing and returns how many remain
proc finish_detailed_route {} {
  finish_route
}

# opens, dead ends and rings found by tracing the metal; returns their count
proc count_wiring_faults {} {
  check_wiring
}

# nets whose metal closes a ring, from the wiring check's list
proc ringed_nets {} {
  with_output_to_variable text { check_wiring -verbose }
  set nets {}
  foreach line [split $text \n] {
    if {[regexp {^Loop (\S+) } $line -> net]} {
      lappend nets $net
    }
  }
  lsort -unique $nets
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# laypnr credits a gate whose inputs switch together with a delay below every timing group
# of its library, which sign-off's timer never does. A model written with that credit reads
# hold short of flat timing, so each input is timed alone before a model is written.
proc time_inputs_alone {} {
  set_joint_inputs 0
}

# ----------------------------------------------------------------------------
# Extraction and output
# ----------------------------------------------------------------------------

# parasitics handed straight to the timer
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

proc write_failing_paths {file count} {
  report_failing_paths -format tsv -max_count $count -file $file
}

# Cells stay instances of their own layouts; cells that match allow_empty may have none.
proc write_layout_gds {file technology cell_layouts allow_empty} {
  write_gds -tech $technology -cells $cell_layouts -allow_empty $allow_empty $file
}
