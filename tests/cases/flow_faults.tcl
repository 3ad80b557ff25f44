# ============================================================================
# flow_faults.tcl
# Planted faults that the flow's checks must stop on
# ============================================================================

# FAULT names the fault; the run passes only if the check stops on it.
source flow/common.tcl

proc planted {} {
  switch $::env(FAULT) {
    unmatched_constraint {
      set ::env(SDC) tests/cases/bpe_tile_unmatched.sdc
      open_checkpoint 4_place
    }
    unconstrained_endpoint {
      set ::env(SDC) tests/cases/bpe_tile_open_output.sdc
      open_checkpoint 4_place
      check_constrained $::build_dir/faults/unconstrained.rpt
    }
    unconnected_supply {
      open_checkpoint 4_place
      set inst [lindex [[ord::get_db_block] getInsts] end]
      [$inst findITerm VDD] disconnect
      check_supplies
    }
    illegal_macro {
      open_checkpoint 1_floorplan
      set macros [lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { set inst } else continue
      }]
      set moved [lindex $macros 1]
      $moved setPlacementStatus PLACED
      $moved setLocation {*}[[lindex $macros 0] getLocation]
      $moved setPlacementStatus FIRM
      check_macros
    }
  }
}

if {[catch planted message]} {
  puts "caught $::env(FAULT): [join [lrange [split $message \n] 0 1] { }]"
  exit 0
}
puts "not caught: $::env(FAULT)"
exit 1
