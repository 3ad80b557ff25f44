# ============================================================================
# signoff_hold.tcl
# Hold on sign-off's extraction, after the last repair on the routed wires
# ============================================================================

# Sourced by route.tcl after the repair on extracted wires, with the scenes open and the
# design routed. That repair reads the layout tool's extraction, on which the top's hold at FF
# came out up to 12 ps better than on sign-off's: the paths' capture clocks run on nets that
# sign-off reads up to 10% heavier. Here the layout is extracted as sign-off extracts it, the
# ends under the margin at FF in both modes get hold cells, and only those cells and their nets
# are placed and routed again. Each round is measured on a new extraction; the stage ends when
# no end misses, and fails if ends still miss after its last round.

set hold_rounds 3
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]

proc hold_misses {margin} {
  set ends {}
  foreach scene {fast shift_fast} {
    lappend ends {*}[find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  }
  return $ends
}

proc worst_hold {} {
  set worst {}
  foreach scene {fast shift_fast} {
    set slacks [lmap end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1 \
      -endpoint_path_count 1] { $end slack }]
    lappend worst [format "%s %.1f ps" $scene [expr {[tcl::mathfunc::min {*}$slacks] * 1e12}]]
  }
  join $worst ", "
}

extract_as_signoff 7_signoff_hold
report_hold_endpoints 7_signoff_hold $hold_margin_signoff
set added 0
for {set round 1} {1} {incr round} {
  set misses [llength [hold_misses $hold_margin_signoff]]
  puts "hold on sign-off's extraction, round $round: $misses ends under $hold_margin_signoff ps, worst [worst_hold]"
  if {$misses == 0} break
  if {$round > $hold_rounds} {
    error "$misses ends miss hold on sign-off's extraction after $hold_rounds rounds\
      (see $build_dir/reports/7_signoff_hold.hold_kinds.txt)"
  }
  set before [cell_snapshot]
  set count_before [llength [[ord::get_db_block] getInsts]]
  unset_dont_use $delay_cells
  repair_hold $hold_margin_signoff 1
  set_dont_use $delay_cells
  incr added [expr {[llength [[ord::get_db_block] getInsts]] - $count_before}]
  set changed [changed_cells $before]
  if {![llength $changed]} {
    error "the hold repair changed no cell for $misses ends on sign-off's extraction"
  }
  route_changed_cells $changed 7_signoff_hold
  extract_as_signoff 7_signoff_hold
}
puts "hold on sign-off's extraction: $added cells added"
