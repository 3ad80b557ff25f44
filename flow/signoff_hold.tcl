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

# The port delays count from a register at the mean clock arrival, which sign-off picks on its
# own parasitics. Picked once on the layout tool's extraction, the reference gave the stream
# inputs' hold in shift at FF 3 ps more than sign-off read (+6.3 against +3.3 ps, run
# signoff_top_1_3a), so the constraints are read again after every extraction.
proc extract_and_settle {} {
  extract_as_signoff 7_signoff_hold
  settle_constraints
}

extract_and_settle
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
  extract_and_settle
}

# ----------------------------------------------------------------------------
# Output ports, timed flat
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the block's registers. Timed alone, the
# top takes that mean over its own registers; timed flat, over the tiles' flops too, which see
# scan_clk in the shift mode about 54 ps later at FF. The register port's outputs leave flops on
# the register clock's tree, which is early: their hold in shift at FF was +55 ps on the top
# alone and -3.0 ps flat. So the output ports are timed flat here, with the tile's netlist and
# its OpenROAD extraction, and each port under the margin gets a delay cell in front of the
# buffer that drives it, of the smallest size that covers the miss on the top's timing.

set flat_port_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
                     HB4xp67_ASAP7_75t_R}

proc flat_output_holds {margin} {
  set folder  $::build_dir/extract
  set netlist $folder/7_signoff_hold.v
  write_verilog $netlist
  set holds [dict create]
  foreach mode {func shift} {
    set file $folder/7_flat_ports.$mode.tsv
    set log  $folder/7_flat_ports.$mode.log
    file delete $file
    set inputs [list CORNER=FF MODE=$mode TOP_NETLIST=$netlist TILE_NETLIST=build/bpe_tile/final/bpe_tile.v \
      TOP_SPEF=$folder/7_signoff_hold.spef TILE_SPEF=build/bpe_tile/final/parasitics/bpe_tile_TT.spef \
      REPORTS=$folder PORT_HOLDS=$file HOLD_LIMIT=$margin]
    if {[catch {exec env {*}$inputs [info nameofexecutable] -threads 4 -no_splash -exit flow/flat_ports.tcl >& $log} message]
        || ![file exists $file]} {
      error "flat timing of the output ports in $mode failed (see $log)"
    }
    set in [open $file]
    foreach line [split [string trim [read $in]] \n] {
      if {$line eq ""} continue
      if {![regexp {^(\S+)\t(-?[\d.]+)$} $line -> port slack]} {
        error "$file: unread line '$line'"
      }
      if {![dict exists $holds $port] || $slack < [dict get $holds $port]} {
        dict set holds $port $slack
      }
    }
    close $in
  }
  return $holds
}

proc port_hold_slack {port} {
  set slacks [lmap end [find_timing_paths -path_delay min -scenes {fast shift_fast} -to $port \
    -group_path_count 1 -endpoint_path_count 1] { $end slack }]
  expr {[tcl::mathfunc::min {*}$slacks] * 1e12}
}

# The cell that drives the port takes the new cell at its input if it is a buffer; else the new
# cell goes after it. Sizes are tried from the smallest until the top's own hold slack at the
# port has grown by the miss.
proc delay_output_port {port miss} {
  set block  [ord::get_db_block]
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  set net    [get_nets -of_objects [get_ports $port]]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  set inputs [get_pins -of_objects $driver -filter "direction == input"]
  set before [port_hold_slack $port]
  set cells  $::flat_port_cells
  if {[llength $inputs] == 1} {
    lassign [[$block findITerm [get_full_name $inputs]] getAvgXY] found x y
    set cell [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $inputs \
      -location [list [expr {$x / double($dbu) - 1.0}] [expr {$y / double($dbu)}]] \
      -buffer_name port_hold -net_name port_hold]
  } else {
    lassign [[$block findInst [get_full_name $driver]] getLocation] x y
    set cell [insert_buffer -buffer_cell [lindex $cells 0] -net $net \
      -location [list [expr {$x / double($dbu) + 1.0}] [expr {$y / double($dbu)}]] \
      -buffer_name port_hold -net_name port_hold]
  }
  foreach size $cells {
    replace_cell $cell $size
    if {[port_hold_slack $port] - $before >= $miss} break
  }
  return [get_full_name $cell]
}

set port_rounds 3
for {set round 1} {1} {incr round} {
  set holds [flat_output_holds $hold_margin_signoff]
  puts "output ports timed flat, round $round: [dict size $holds] under $hold_margin_signoff ps\
    [join [lmap {port slack} $holds { format "%s %.1f" $port $slack }] {, }]"
  if {![dict size $holds]} break
  if {$round > $port_rounds} {
    error "[dict size $holds] output ports miss hold timed flat after $port_rounds rounds"
  }
  unset_dont_use $delay_cells
  set changed {}
  dict for {port slack} $holds {
    lappend changed [delay_output_port $port [expr {$hold_margin_signoff - $slack}]]
  }
  set_dont_use $delay_cells
  incr added [llength $changed]
  route_changed_cells $changed 7_signoff_hold
  extract_and_settle
}
puts "hold on sign-off's extraction and output ports timed flat: $added cells added, worst [worst_hold]"
