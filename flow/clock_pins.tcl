# ============================================================================
# clock_pins.tcl
# Hardened blocks' clock pins balanced on routed wires
# ============================================================================

# Sourced by route.tcl between detailed routing and the repair on extracted wires, with the
# scenes open and the design routed. A delayed pin takes hold from every link into its block,
# so the repair must come after.

# ----------------------------------------------------------------------------
# Arrivals on sign-off's extraction
# ----------------------------------------------------------------------------

# The pins are balanced by their own arrival, midway between early and late as the port
# budgets count it (scene_arrival).
source flow/block_clock_tree.tcl

proc block_clock_pins {} {
  set pins {}
  foreach block_name $::level_blocks {
    foreach inst [get_cells -filter "ref_name == $block_name" *] {
      lappend pins [get_pins [get_full_name $inst]/$::block_clock_pin]
    }
  }
  return $pins
}

proc report_clock_pins {pins file title} {
  set out [open $file a]
  puts $out $title
  foreach scene $::clock_pin_scenes {
    set arrivals [lmap pin $pins { scene_arrival $pin $scene }]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    puts $out [format "  %-6s spread %6.1f ps" $scene $spread]
    foreach pin $pins arrival $arrivals {
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
      puts $out [format "    %-24s %7.1f ps  %s" [get_full_name $pin] $arrival [get_property $driver ref_name]]
    }
    puts [format "%s, %s: clock pins %.1f ps apart" $title $scene $spread]
  }
  close $out
}

# Only the new and resized cells move; their nets are routed again, extracted and read back.
proc route_clock_pin_changes {changed} {
  route_changed_cells $changed 7_clock_pins
  extract_as_signoff 7_clock_pins
}

proc pin_driver {pin} {
  get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}

set clock_pin_scenes {slow fast}
set pins [block_clock_pins]
set pin_report $build_dir/reports/7_clock_pins.rpt
file delete $pin_report

extract_as_signoff 7_clock_pins
report_clock_pins $pins $pin_report "detailed route"

# ----------------------------------------------------------------------------
# One driving cell for every pin
# ----------------------------------------------------------------------------

# Each pin gets a driver of one size beside it; where the present driver serves other loads, a
# new one goes in front of the pin. The drivers are SLVT: every path of the balanced tree is as
# long as its longest, and the faster drivers take 3 to 6 ps off each pin at SS, which keeps the
# top's part of the insertion within its 320 ps.
set block_pin_driver BUFx12f_ASAP7_75t_SL

proc own_driver {pin cell name} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set net   [get_nets -of_objects $pin]
  if {[llength [get_pins -of_objects $net -filter "direction == input"]] == 1} {
    return [list [pin_driver $pin] 0]
  }
  lassign [[$block findITerm [get_full_name $pin]] getAvgXY] found x y
  set driver [insert_buffer -buffer_cell $cell -load_pins $pin \
    -location [list [expr {$x / double($dbu) - 1.5}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name $name]
  list $driver 1
}

set changed {}
set added   0
foreach pin $pins {
  lassign [own_driver $pin $block_pin_driver block_clock_driver] driver new
  if {[get_property $driver ref_name] ne $block_pin_driver} {
    replace_cell $driver $block_pin_driver
  }
  incr added $new
  lappend changed [get_full_name $driver]
}
route_clock_pin_changes $changed
report_clock_pins $pins $pin_report "one driver size, $added drivers added"

# A driver whose input comes from a cell of its own is tuned by that cell's size. A driver fed
# from a shared node gets a new cell in front only if its pin lags the latest pin by more than
# such a cell adds at both corners (about 19 ps at SS on the balanced tree); on a late pin it
# would delay the whole block. Otherwise the driver itself is tuned by its flavor and size.
set block_pin_tuner_lag 20.0
set block_pin_tuners {}
foreach flavor {R L} {
  foreach size {HB2xp67 HB1xp67 BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f} {
    lappend block_pin_tuners ${size}_ASAP7_75t_$flavor
  }
}
set block_pin_drivers {}
foreach size {BUFx10 BUFx12f BUFx16f} {
  foreach flavor {R L SL} {
    lappend block_pin_drivers ${size}_ASAP7_75t_$flavor
  }
}
set lags [dict create]
foreach scene $clock_pin_scenes {
  set arrivals [lmap pin $pins { scene_arrival $pin $scene }]
  set latest [tcl::mathfunc::max {*}$arrivals]
  foreach pin $arrivals name [lmap pin $pins { get_full_name $pin }] {
    dict set lags $name $scene [expr {$latest - $pin}]
  }
}
set changed {}
set tuners  {}
set tuner_choices [dict create]
foreach pin $pins {
  set driver [pin_driver $pin]
  set input  [get_pins -of_objects $driver -filter "direction == input"]
  if {[llength [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == input"]] == 1} {
    set tuner [get_full_name [pin_driver $input]]
    lappend tuners $tuner
    dict set tuner_choices $tuner $block_pin_tuners
    continue
  }
  set lag [tcl::mathfunc::min {*}[dict values [dict get $lags [get_full_name $pin]]]]
  if {$lag < $block_pin_tuner_lag} {
    lappend tuners [get_full_name $driver]
    dict set tuner_choices [get_full_name $driver] $block_pin_drivers
    continue
  }
  lassign [own_driver $input [lindex $block_pin_tuners end] block_clock_tuner] tuner new
  incr added $new
  lappend changed [get_full_name $tuner]
  lappend tuners [get_full_name $tuner]
  dict set tuner_choices [get_full_name $tuner] $block_pin_tuners
}
if {[llength $changed]} {
  route_clock_pin_changes $changed
  report_clock_pins $pins $pin_report "[llength $changed] cells in front of shared drivers"
}

# ----------------------------------------------------------------------------
# Sizes of the cells in front of the drivers
# ----------------------------------------------------------------------------

# One pin at a time takes the size that leaves the smallest spread at the worse corner, the
# earlier arrival among equals, until no pin changes.
proc pin_spread {arrivals} {
  set worst 0.0
  foreach scene $::clock_pin_scenes {
    set values [lmap name [dict keys $arrivals] { dict get $arrivals $name $scene }]
    set worst [expr {max($worst, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
  }
  return $worst
}

proc measured_spread {pins} {
  set arrivals [dict create]
  foreach pin $pins {
    foreach scene $::clock_pin_scenes {
      dict set arrivals [get_full_name $pin] $scene [scene_arrival $pin $scene]
    }
  }
  pin_spread $arrivals
}

proc tuner_sizes {tuners} {
  lmap tuner $tuners { expr {$tuner eq "" ? "" : [get_property [get_cells $tuner] ref_name]} }
}

# Legalizing and routing move the arrivals a few picoseconds from the trials, so each round is
# measured on its routed wires, and the best round's sizes stand at the end.
unset_dont_use [get_lib_cells [lmap cell [concat $block_pin_tuners $block_pin_drivers] { string cat */ $cell }]]
set best_round [list [measured_spread $pins] [tuner_sizes $tuners]]
for {set round 1} {$round <= 3} {incr round} {
  set trials  [dict create]
  set choices [dict create]
  foreach pin $pins tuner $tuners {
    set name [get_full_name $pin]
    if {$tuner eq ""} {
      dict set choices $name fixed
      foreach scene $clock_pin_scenes {
        dict set trials $name fixed $scene [scene_arrival $pin $scene]
      }
      continue
    }
    set cell [get_cells $tuner]
    set original [get_property $cell ref_name]
    dict set choices $name $original
    set measured [dict create]
    foreach scene $clock_pin_scenes {
      dict set measured $scene [scene_arrival $pin $scene]
    }
    set sizes [dict get $tuner_choices $tuner]
    foreach size [concat $sizes [list $original]] {
      replace_cell $cell $size
      foreach scene $clock_pin_scenes {
        dict set trials $name $size $scene [scene_arrival $pin $scene]
      }
    }
    # A new size leaves the cell's nets on estimated wires, so each trial counts by its
    # difference from the present size, timed the same way, on the extracted arrival.
    foreach scene $clock_pin_scenes {
      set offset [expr {[dict get $measured $scene] - [dict get $trials $name $original $scene]}]
      foreach size $sizes {
        dict set trials $name $size $scene [expr {[dict get $trials $name $size $scene] + $offset}]
      }
    }
  }
  for {set pass 0} {$pass < 10} {incr pass} {
    set moved 0
    foreach name [dict keys $choices] {
      if {[dict get $choices $name] eq "fixed"} continue
      set best {}
      foreach size [dict get $tuner_choices [lindex $tuners [lsearch -exact [lmap pin $pins { get_full_name $pin }] $name]]] {
        set arrivals [dict create]
        dict for {other size_of_other} $choices {
          set chosen [expr {$other eq $name ? $size : $size_of_other}]
          dict set arrivals $other [dict get $trials $other $chosen]
        }
        set score [list [pin_spread $arrivals] [tcl::mathop::+ {*}[dict values [dict get $trials $name $size]]]]
        if {$best eq "" || [lindex $score 0] < [lindex $best 1 0] - 0.05
            || (abs([lindex $score 0] - [lindex $best 1 0]) <= 0.05 && [lindex $score 1] < [lindex $best 1 1])} {
          set best [list $size $score]
        }
      }
      if {[lindex $best 0] ne [dict get $choices $name]} {
        dict set choices $name [lindex $best 0]
        incr moved
      }
    }
    if {!$moved} break
  }
  set changed {}
  foreach pin $pins tuner $tuners {
    if {$tuner eq ""} continue
    set cell [get_cells $tuner]
    set size [dict get $choices [get_full_name $pin]]
    if {[get_property $cell ref_name] ne $size} {
      replace_cell $cell $size
      lappend changed $tuner
    }
  }
  if {![llength $changed]} break
  route_clock_pin_changes $changed
  report_clock_pins $pins $pin_report "sizes, round $round"
  set spread [measured_spread $pins]
  if {$spread < [lindex $best_round 0]} {
    set best_round [list $spread [tuner_sizes $tuners]]
  }
}
set changed {}
foreach tuner $tuners size [lindex $best_round 1] {
  if {$tuner ne "" && [get_property [get_cells $tuner] ref_name] ne $size} {
    replace_cell [get_cells $tuner] $size
    lappend changed $tuner
  }
}
if {[llength $changed]} {
  route_clock_pin_changes $changed
  report_clock_pins $pins $pin_report "sizes of the best round"
}

# ----------------------------------------------------------------------------
# Top's registers against the tiles' earliest flops
# ----------------------------------------------------------------------------

# The placement estimate reads the pins' long wires faster than the extraction does, so the
# alignment branch's wire and last cell are chosen again on the routed wires, by the shift at
# the builder's root cells. Each length is routed and extracted; sizes are tried in place.
set align_scenes $clock_pin_scenes
set align_last [alignment_last]
unset_timing_derate
set register_roots {}
foreach iterm [[[[[ord::get_db_block] findInst $align_last] findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend register_roots $iterm
  }
}
set registers [register_clock_pins]
set means     [dict create]
foreach scene $align_scenes {
  dict set means $scene [mean_of [lmap pin $registers { scene_late_arrival $pin $scene }]]
}
set start [root_arrivals]

# Worst gap of the registers' mean from the tiles' earliest flops over the scenes, as it
# stands. The branch loads the pins' tree's root, so the tiles' flops move with it too.
proc alignment_worst {} {
  set roots   [root_arrivals]
  set targets [block_flop_means $::pins]
  set worst 0.0
  foreach scene $::align_scenes {
    set gap [expr {[dict get $::means $scene] + [dict get $roots $scene] - [dict get $::start $scene] \
      - [dict get $targets $scene]}]
    set worst [expr {max($worst, abs($gap))}]
  }
  return $worst
}

# the last cell's size with the least worst gap, tried in place
proc alignment_sizes {} {
  set cell    [get_cells $::align_last]
  set current [get_property $cell ref_name]
  set best    {}
  foreach size [concat $::align_last_sizes [list $current]] {
    replace_cell $cell $size
    set worst [alignment_worst]
    if {$best eq "" || $worst < [lindex $best 1] - 0.05} {
      set best [list $size $worst]
    }
  }
  replace_cell $cell $current
  return $best
}

set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set inst  [[ord::get_db_block] findInst $align_last]
lassign [$inst getLocation] align_x align_y
lassign [[[ord::get_db_block] findInst clkbuf_tile_1] getLocation] root_x root_y
set base [expr {($align_y - $root_y) / double($dbu)}]
set lengths [lsort -unique -real [lmap step {-36 -24 -12 0 12 24 36 48} { expr {max(8.0, $base + $step)} }]]
set trials {}
foreach length $lengths {
  $inst setLocation $align_x [expr {$root_y + round($length * $dbu)}]
  route_clock_pin_changes [list $align_last]
  lassign [alignment_sizes] size worst
  puts [format "alignment: %.1f um, %s, worst %.1f ps" $length $size $worst]
  lappend trials [list $length $size $worst]
}

# A length routed again can take another path than its trial did, and a new size is routed
# too, so the best trials are taken in turn until one comes within 9 ps on its own wires.
set kept {}
foreach trial [lrange [lsort -real -index 2 $trials] 0 2] {
  lassign $trial length size
  $inst setLocation $align_x [expr {$root_y + round($length * $dbu)}]
  replace_cell [get_cells $align_last] $size
  route_clock_pin_changes [list $align_last]
  set current [get_property [get_cells $align_last] ref_name]
  set worst   [alignment_worst]
  puts [format "alignment: %.1f um and %s routed again, worst %.1f ps" $length $current $worst]
  if {$kept eq "" || $worst < [lindex $kept 2]} {
    set kept [list $length $current $worst]
  }
  if {$worst <= 9.0} break
}
lassign $kept length size worst
if {[get_property [get_cells $align_last] ref_name] ne $size
    || [lindex [$inst getLocation] 1] != $root_y + round($length * $dbu)} {
  $inst setLocation $align_x [expr {$root_y + round($length * $dbu)}]
  replace_cell [get_cells $align_last] $size
  route_clock_pin_changes [list $align_last]
}
set out [open $pin_report a]
puts $out [format "top's registers against the tiles' earliest flops, %s %s, %.1f um" $align_last $size $length]
foreach scene $align_scenes {
  set mean [mean_of [lmap pin $registers { scene_late_arrival $pin $scene }]]
  set line [format "  %-6s registers %6.1f ps, tiles' earliest flops %6.1f ps, %+5.1f ps" $scene $mean \
    [dict get [block_flop_means $pins] $scene] [expr {$mean - [dict get [block_flop_means $pins] $scene]}]]
  puts $out $line
  puts "alignment: $line"
}
close $out

settle_constraints
set_dont_use [concat $layout_dont_use $level_dont_use]
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
puts "clock pins: one driver size on [llength $pins] pins, $added cells added, [llength [lsearch -all -not $tuners {}]] pins tuned"
save_checkpoint 7_clock_pins
