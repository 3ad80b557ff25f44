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

# The block's flops see the pin's arrival plus its own tree, which depends on the pin's edge;
# with one driving cell and one load on every pin the edges match, and the pins are balanced
# by their own arrival, midway between early and late as the port budgets count it.
proc pin_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in scene $scene:\n$text"
  }
  expr {($early + $late) / 2.0}
}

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
    set arrivals [lmap pin $pins { pin_arrival $pin $scene }]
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
# new one goes in front of the pin.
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
# from a shared cell gets a new cell in front only if its pin lags the latest pin by more than
# such a cell adds at both corners; on a late pin it would delay the whole block.
set lags [dict create]
foreach scene $clock_pin_scenes {
  set arrivals [lmap pin $pins { pin_arrival $pin $scene }]
  set latest [tcl::mathfunc::max {*}$arrivals]
  foreach pin $arrivals name [lmap pin $pins { get_full_name $pin }] {
    dict set lags $name $scene [expr {$latest - $pin}]
  }
}
set changed {}
set tuners  {}
foreach pin $pins {
  set driver [pin_driver $pin]
  set input  [get_pins -of_objects $driver -filter "direction == input"]
  if {[llength [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == input"]] == 1} {
    lappend tuners [get_full_name [pin_driver $input]]
    continue
  }
  set lag [tcl::mathfunc::min {*}[dict values [dict get $lags [get_full_name $pin]]]]
  if {$lag < $block_pin_tuner_lag} {
    lappend tuners ""
    continue
  }
  lassign [own_driver $input [lindex $block_pin_tuners end] block_clock_tuner] tuner new
  incr added $new
  lappend changed [get_full_name $tuner]
  lappend tuners [get_full_name $tuner]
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
      dict set arrivals [get_full_name $pin] $scene [pin_arrival $pin $scene]
    }
  }
  pin_spread $arrivals
}

proc tuner_sizes {tuners} {
  lmap tuner $tuners { expr {$tuner eq "" ? "" : [get_property [get_cells $tuner] ref_name]} }
}

# Legalizing and routing move the arrivals a few picoseconds from the trials, so each round is
# measured on its routed wires, and the best round's sizes stand at the end.
unset_dont_use [get_lib_cells [lmap cell $block_pin_tuners { string cat */ $cell }]]
set best_round [list [measured_spread $pins] [tuner_sizes $tuners]]
for {set round 1} {$round <= 3} {incr round} {
  set trials  [dict create]
  set choices [dict create]
  foreach pin $pins tuner $tuners {
    set name [get_full_name $pin]
    if {$tuner eq ""} {
      dict set choices $name fixed
      foreach scene $clock_pin_scenes {
        dict set trials $name fixed $scene [pin_arrival $pin $scene]
      }
      continue
    }
    set cell [get_cells $tuner]
    set original [get_property $cell ref_name]
    dict set choices $name $original
    set measured [dict create]
    foreach scene $clock_pin_scenes {
      dict set measured $scene [pin_arrival $pin $scene]
    }
    foreach size [concat $block_pin_tuners [list $original]] {
      replace_cell $cell $size
      foreach scene $clock_pin_scenes {
        dict set trials $name $size $scene [pin_arrival $pin $scene]
      }
    }
    # A new size leaves the cell's nets on estimated wires, so each trial counts by its
    # difference from the present size, timed the same way, on the extracted arrival.
    foreach scene $clock_pin_scenes {
      set offset [expr {[dict get $measured $scene] - [dict get $trials $name $original $scene]}]
      foreach size $block_pin_tuners {
        dict set trials $name $size $scene [expr {[dict get $trials $name $size $scene] + $offset}]
      }
    }
  }
  for {set pass 0} {$pass < 10} {incr pass} {
    set moved 0
    foreach name [dict keys $choices] {
      if {[dict get $choices $name] eq "fixed"} continue
      set best {}
      foreach size $block_pin_tuners {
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
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
puts "clock pins: one driver size on [llength $pins] pins, $added cells added, [llength [lsearch -all -not $tuners {}]] pins tuned"
save_checkpoint 7_clock_pins
