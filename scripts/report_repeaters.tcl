# ============================================================================
# report_repeaters.tcl
# Repeaters of a routed level by the links they serve
# ============================================================================

# Runs from the project's root with LEVEL set. DATABASE names another layout than the level's
# final one, and REPORT another file than build/LEVEL/reports/repeaters.txt.

proc report_fail {message} {
  puts "FAIL repeaters: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting LEVEL ""]
if {$level eq ""} {
  report_fail "LEVEL is not set"
}
set database    [setting DATABASE build/$level/final/$level.odb]
set report_file [setting REPORT build/$level/reports/repeaters.txt]

source flow/kit.tcl
source flow/$level.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

if {![file isfile $database] || [file size $database] == 0} {
  report_fail "$database is missing or empty"
}
if {[catch {read_db $database} message]} {
  report_fail "$database cannot be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  report_fail "$database holds no block"
}
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Wire RC of the platform
# ----------------------------------------------------------------------------

# Values are per um in the Liberty units, kilohms and femtofarads.
set layer_rc  [dict create]
set signal_rc {}
set settings  [open $platform_dir/setRC.tcl]
foreach line [split [read $settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
    dict set layer_rc $layer [list $r $c]
  } elseif {[regexp {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> r c]} {
    set signal_rc [list $r $c]
  }
}
close $settings
if {$signal_rc eq ""} {
  report_fail "$platform_dir/setRC.tcl has no set_wire_rc -signal"
}
foreach layer {M2 M3 M6 M7} {
  if {![dict exists $layer_rc $layer]} {
    report_fail "$platform_dir/setRC.tcl has no set_layer_rc for $layer"
  }
}

# a pair of layers, one per direction, as the mean of their r and c
proc pair_rc {first second} {
  lassign [dict get $::layer_rc $first] r1 c1
  lassign [dict get $::layer_rc $second] r2 c2
  list [expr {($r1 + $r2) / 2.0}] [expr {($c1 + $c2) / 2.0}]
}
set lower_rc [pair_rc M2 M3]
set upper_rc [pair_rc M6 M7]

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------

# The layout repairs name the cells that they insert; these are the prefixes of the cell breakdown.
set timing_prefix {^(rebuffer|split|remap|clone|gate_clone|sizeup)\d}
set rule_prefix   {^(load_slew|max_length|max_cap|max_fanout|wire)\d}
set hold_prefix   {^hold\d}

# one signal input and one signal output: a buffer, an inverter or a delay cell
proc single_stage {master} {
  if {![info exists ::single_stage_masters($master)]} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} continue
      switch [$mterm getIoType] {
        INPUT  { incr inputs }
        OUTPUT { incr outputs }
      }
    }
    set ::single_stage_masters($master) [expr {$inputs == 1 && $outputs == 1}]
  }
  return $::single_stage_masters($master)
}

array set named      {timing 0 rule 0}
array set logic      {timing 0 rule 0}
array set repeater   {}
array set by_master  {}
foreach inst [$block getInsts] {
  set leaf [lindex [split [$inst getName] /] end]
  if {[regexp $timing_prefix $leaf]} {
    set step timing
  } elseif {[regexp $rule_prefix $leaf]} {
    set step rule
  } else {
    continue
  }
  incr named($step)
  if {[single_stage [$inst getMaster]]} {
    set repeater($inst) $step
    incr by_master([[$inst getMaster] getName])
  } else {
    incr logic($step)
  }
}
set repeater_count [array size repeater]
if {$repeater_count == 0} {
  report_fail "$database holds no repeaters of the timing or design-rule repairs"
}

# ----------------------------------------------------------------------------
# Pins and places
# ----------------------------------------------------------------------------

proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [box_center [[$iterm getInst] getBBox]]
  }
  list [expr {$x / $::dbu}] [expr {$y / $::dbu}]
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Links
# ----------------------------------------------------------------------------

# A link starts at a driver that is not a repeater and runs through repeaters to loads that are
# not repeaters. Hold buffers count as loads, so a link ends at the first of them.
set buckets      {50.0 200.0 500.0 1000.0 Inf}
set bucket_names {"0 to 50" "50 to 200" "200 to 500" "500 to 1000" "over 1000"}
set long_limit   200.0

proc bucket_of {length} {
  set index 0
  foreach limit $::buckets {
    if {$length < $limit} {
      return $index
    }
    incr index
  }
}

foreach index {0 1 2 3 4} {
  foreach field {links buffered timing rule length loads} {
    set table($index,$field) 0
  }
}
array set visited    {}
array set long_count {}
set long_nets        {}
set long_links       0
set hold_ended       0
set direct_farthest  0
set spacing          {}
set reached          0
set crowded          {}
set path_repeaters   0

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[info exists repeater([$iterm getInst])]} {
        set driver repeater
      } else {
        set driver [iterm_point $iterm]
        set driver_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
      break
    }
  }
  if {$driver eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [box_center [$bterm getBBox]]
        set driver_name [$bterm getName]
        break
      }
    }
  }
  if {$driver eq "" || $driver eq "repeater"} continue

  # walk the tree, keeping the repeaters from the driver to each load
  set loads  {}
  set inside {}
  set nets   {}
  set stack  [list [list $net {}]]
  while {[llength $stack]} {
    lassign [lindex $stack end] current path
    set stack [lrange $stack 0 end-1]
    if {[info exists visited($current)]} {
      report_fail "net [$current getName] is reached twice through repeaters"
    }
    set visited($current) 1
    lappend nets $current
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[info exists repeater($inst)]} {
        lappend inside $inst
        set output [repeater_output $inst]
        if {$output ne "NULL" && $output ne ""} {
          lappend stack [list $output [concat $path [list $inst]]]
        }
      } else {
        lappend loads [list [iterm_point $iterm] $path [regexp $hold_prefix [lindex [split [$inst getName] /] end]]]
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list [box_center [$bterm getBBox]] $path 0]
      }
    }
  }
  if {![llength $loads]} continue
  incr reached [llength $inside]

  # half-perimeter of the driver and its final loads
  lassign $driver low_x low_y
  set high_x $low_x
  set high_y $low_y
  set farthest {}
  set far_distance -1.0
  set ends_at_hold 0
  foreach load $loads {
    lassign $load point path hold
    lassign $point x y
    set low_x  [expr {min($low_x, $x)}]
    set low_y  [expr {min($low_y, $y)}]
    set high_x [expr {max($high_x, $x)}]
    set high_y [expr {max($high_y, $y)}]
    set far [distance $driver $point]
    if {$far > $far_distance} {
      set far_distance $far
      set farthest $load
    }
    set ends_at_hold [expr {$ends_at_hold || $hold}]
  }
  set length [expr {$high_x - $low_x + $high_y - $low_y}]
  set index  [bucket_of $length]
  incr table($index,links)
  if {![llength $inside]} continue

  incr table($index,buffered)
  incr table($index,loads) [llength $loads]
  set table($index,length) [expr {$table($index,length) + $length}]
  lappend crowded [list [llength $inside] [llength [lindex $farthest 1]] $length [llength $loads] $driver_name]
  foreach inst $inside {
    incr table($index,$repeater($inst))
  }
  if {$length < $long_limit} continue

  # long links: their repeaters, nets and the stages towards the farthest load
  incr long_links
  incr hold_ended $ends_at_hold
  foreach inst $inside {
    incr long_count([[$inst getMaster] getName])
  }
  lappend long_nets {*}$nets
  if {![llength [lindex $farthest 1]]} {
    incr direct_farthest
    continue
  }
  incr path_repeaters [llength [lindex $farthest 1]]
  set points [list $driver]
  set masters [list ""]
  foreach inst [lindex $farthest 1] {
    lappend points [box_center [$inst getBBox]]
    lappend masters [[$inst getMaster] getName]
  }
  lappend points [lindex $farthest 0]
  lappend masters ""
  set last [expr {[llength $points] - 1}]
  for {set stage 0} {$stage < $last} {incr stage} {
    if {$stage == 0} {
      set hop first
    } elseif {$stage == $last - 1} {
      set hop final
    } else {
      set hop between
    }
    lappend spacing [list $index $hop [distance [lindex $points $stage] [lindex $points $stage+1]] [lindex $masters $stage]]
  }
}
if {$reached == 0} {
  report_fail "no repeater lies on a link from a driver"
}

# ----------------------------------------------------------------------------
# Repeater strength from the slow Liberty
# ----------------------------------------------------------------------------

set flavor_files {L LVT R RVT SL SLVT}

proc liberty_text {path} {
  if {![info exists ::liberty_texts($path)]} {
    set file [open $path rb]
    set data [read $file]
    close $file
    if {[string match *.gz $path]} {
      set data [zlib gunzip $data]
    }
    set ::liberty_texts($path) $data
  }
  return $::liberty_texts($path)
}

proc liberty_numbers {text} {
  lmap value [split [string map {\" "" \\ "" \n " "} $text] ", "] {
    if {$value eq ""} continue
    set value
  }
}

# the delay's slope against load between the two largest loads, per row of input slew
proc delay_slope {text group} {
  set start [string first "$group (" $text]
  if {$start < 0} {
    return {}
  }
  regexp -start $start {index_2\s*\(\s*"([^"]*)"} $text -> loads
  set loads  [liberty_numbers $loads]
  set values [string first values $text $start]
  set body   [string range $text [string first ( $text $values]+1 [string first ) $text $values]-1]
  set slopes {}
  foreach row [regexp -all -inline {"[^"]*"} $body] {
    set delays [liberty_numbers $row]
    lappend slopes [expr {([lindex $delays end] - [lindex $delays end-1]) / ([lindex $loads end] - [lindex $loads end-1])}]
  }
  return $slopes
}

# drive resistance (kilohms) and input capacitance (fF) of a master
proc strength {master} {
  if {[info exists ::strengths($master)]} {
    return $::strengths($master)
  }
  if {![regexp {_(L|R|SL)$} $master -> flavor]} {
    report_fail "$master has no threshold flavour"
  }
  set cell_text ""
  foreach path $::slow_libs {
    if {![string match *_[dict get $::flavor_files $flavor]_* [file tail $path]]} continue
    set text  [liberty_text $path]
    set start [string first "cell ($master)" $text]
    if {$start < 0} continue
    set stop [string first "\n  cell (" $text $start+1]
    set cell_text [string range $text $start [expr {$stop < 0 ? "end" : $stop}]]
    break
  }
  if {$cell_text eq ""} {
    report_fail "$master is in no slow Liberty file of the kit"
  }
  set master_object [[ord::get_db] findMaster $master]
  foreach mterm [$master_object getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set pin([$mterm getIoType]) [$mterm getName]
  }
  set input_start [string first "pin ($pin(INPUT))" $cell_text]
  if {$input_start < 0 || ![regexp -start $input_start {\n\s*capacitance\s*:\s*([0-9.eE+-]+)} $cell_text -> capacitance]} {
    report_fail "$master: no capacitance of pin $pin(INPUT)"
  }
  set output_start [string first "pin ($pin(OUTPUT))" $cell_text]
  set slopes {}
  foreach group {cell_rise cell_fall} {
    lappend slopes {*}[delay_slope [string range $cell_text $output_start end] $group]
  }
  if {$output_start < 0 || [llength $slopes] == 0} {
    report_fail "$master: no delay tables on pin $pin(OUTPUT)"
  }
  set resistance [expr {[tcl::mathop::+ {*}$slopes] / [llength $slopes]}]
  set ::strengths($master) [list $resistance $capacitance]
}

# spacing at which a chain of equal repeaters is fastest
proc optimal_spacing {master rc} {
  lassign [strength $master] resistance capacitance
  lassign $rc r c
  expr {sqrt(2.0 * $resistance * $capacitance / ($r * $c))}
}

# delay of a wire of the given length between two repeaters, in ps
proc wire_delay {master rc length} {
  lassign [strength $master] resistance capacitance
  lassign $rc r c
  expr {$resistance * ($c * $length + $capacitance) + $r * $length * $capacitance + 0.5 * $r * $c * $length * $length}
}

# ----------------------------------------------------------------------------
# Routed wire by layer
# ----------------------------------------------------------------------------

# A segment's length is its rectangle's long side less its width, which counts each path once.
set shapes [odb::dbWireShapeItr]
set shape  [odb::dbShape]
proc add_wire {net totals_name} {
  upvar $totals_name totals
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return 0
  }
  $::shapes begin $wire
  while {[$::shapes next $::shape]} {
    if {[$::shape isVia]} continue
    set dx [$::shape getDX]
    set dy [$::shape getDY]
    set layer [[$::shape getTechLayer] getName]
    if {![info exists totals($layer)]} {
      set totals($layer) 0
    }
    incr totals($layer) [expr {max($dx, $dy) - min($dx, $dy)}]
  }
  return 1
}

array set long_wire {}
set long_routed 0
foreach net $long_nets {
  incr long_routed [add_wire $net long_wire]
}
array set all_wire {}
set all_routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr all_routed [add_wire $net all_wire]
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
if {$long_links && $long_routed == 0} {
  report_fail "the nets of links over $long_limit um carry no routed wire"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc percentile {sorted share} {
  set count [llength $sorted]
  set index [expr {max(0, min($count - 1, int(ceil($share * $count)) - 1))}]
  lindex $sorted $index
}

proc distribution {values} {
  if {![llength $values]} {
    return [format "%8d %8s %8s %8s %8s" 0 - - - -]
  }
  set sorted [lsort -real $values]
  format "%8d %8.1f %8.1f %8.1f %8.1f" [llength $sorted] [percentile $sorted 0.1] [percentile $sorted 0.5] \
    [percentile $sorted 0.9] [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
}

proc ratio_distribution {values} {
  set sorted [lsort -real $values]
  set count  [llength $sorted]
  set short  [llength [lmap value $sorted { if {$value >= 1.0} continue; set value }]]
  format "%8d %8.2f %8.2f %8.2f %7.1f%%" $count [percentile $sorted 0.1] [percentile $sorted 0.5] \
    [percentile $sorted 0.9] [expr {100.0 * $short / $count}]
}

set lines {}
proc report_line {{text ""}} {
  lappend ::lines $text
}

set totals [dict create links 0 buffered 0 timing 0 rule 0 length 0.0 loads 0]
report_line "Repeaters of $level, written by scripts/report_repeaters.tcl"
report_line [format "%-15s %s" layout $database]
report_line [format "%-15s %s" "wire RC" $platform_dir/setRC.tcl]
report_line [format "%-15s %s" cells "the kit's slow Liberty (SS)"]
report_line [format "%-15s %s" "signal layers" $signal_layers]
report_line

report_line "Repair cells by name"
report_line [format "%-38s %8s %8s %8s" "" named repeaters logic]
report_line [format "%-38s %8d %8d %8d" "timing repair" $named(timing) [expr {$named(timing) - $logic(timing)}] $logic(timing)]
report_line [format "%-38s %8d %8d %8d" "design-rule repair" $named(rule) [expr {$named(rule) - $logic(rule)}] $logic(rule)]
report_line [format "%-38s %8d" "repeaters on links from a driver" $reached]
report_line [format "%-38s %8d" "repeaters on no such link" [expr {$repeater_count - $reached}]]
report_line "Repeaters are the named cells with one input and one output; the logic cells of the repairs"
report_line "(remapped and cloned gates) are drivers and loads of links."
report_line

# ----------------------------------------------------------------------------
# a. Links by length
# ----------------------------------------------------------------------------

report_line "a. Repeaters by the length of their link"
report_line "Length is the half-perimeter of the driver and the link's final loads. Loads (final loads per link)"
report_line "and density count the links that carry repeaters."
report_line [format "%-12s %8s %9s %8s %8s %8s %7s %11s %9s" "length um" links buffered timing rule total loads "buffered um" "per 100um"]
foreach index {0 1 2 3 4} {
  set total [expr {$table($index,timing) + $table($index,rule)}]
  set density [expr {$table($index,length) > 0 ? 100.0 * $total / $table($index,length) : 0.0}]
  set loads [expr {$table($index,buffered) ? double($table($index,loads)) / $table($index,buffered) : 0.0}]
  report_line [format "%-12s %8d %9d %8d %8d %8d %7.1f %11.0f %9.2f" [lindex $bucket_names $index] $table($index,links) \
    $table($index,buffered) $table($index,timing) $table($index,rule) $total $loads $table($index,length) $density]
  foreach field {links buffered timing rule length loads} {
    dict set totals $field [expr {[dict get $totals $field] + $table($index,$field)}]
  }
}
set total [expr {[dict get $totals timing] + [dict get $totals rule]}]
report_line [format "%-12s %8d %9d %8d %8d %8d %7.1f %11.0f %9.2f" all [dict get $totals links] [dict get $totals buffered] \
  [dict get $totals timing] [dict get $totals rule] $total \
  [expr {double([dict get $totals loads]) / [dict get $totals buffered]}] [dict get $totals length] \
  [expr {100.0 * $total / [dict get $totals length]}]]
set long_repeaters 0
foreach index {2 3 4} {
  incr long_repeaters [expr {$table($index,timing) + $table($index,rule)}]
}
report_line [format "Links over %.0f um: %d with repeaters, holding %d repeaters, of which %d lie on the path to the" \
  $long_limit $long_links $long_repeaters $path_repeaters]
report_line "farthest load; $hold_ended of these links have a hold buffer among their final loads."
report_line

report_line "Links with the most repeaters"
report_line [format "%-48s %9s %8s %7s %9s" driver "length um" loads "on path" repeaters]
foreach link [lrange [lsort -integer -index 0 -decreasing $crowded] 0 7] {
  lassign $link count on_path length loads name
  report_line [format "%-48s %9.1f %8d %7d %9d" $name $length $loads $on_path $count]
}
report_line

# ----------------------------------------------------------------------------
# b. Spacing
# ----------------------------------------------------------------------------

report_line "b. Spacing along links over [format %.0f $long_limit] um, from the driver towards the farthest load"
report_line "Distances are Manhattan, between cell centres and the pins of the driver and the load; percentiles"
report_line "are nearest-rank. $direct_farthest of the $long_links links reach their farthest load through no repeater"
report_line "and are left out."
report_line [format "%-36s %8s %8s %8s %8s %8s" "hops, um" count p10 median p90 mean]
foreach hop {first between final} label {"driver to first repeater" "repeater to repeater" "last repeater to load"} {
  report_line [format "%-36s %s" $label [distribution [lmap entry $spacing { if {[lindex $entry 1] ne $hop} continue; lindex $entry 2 }]]]
}
foreach index {2 3 4} {
  report_line [format "%-36s %s" "  repeater to repeater, [lindex $bucket_names $index]" \
    [distribution [lmap entry $spacing { if {[lindex $entry 0] != $index || [lindex $entry 1] ne "between"} continue; lindex $entry 2 }]]]
}
report_line

report_line "Fastest spacing of a chain of equal repeaters, L = sqrt(2 R C / (r c)), with R the slope of the"
report_line "slow Liberty's cell_rise and cell_fall against load between its two largest loads (mean of every"
report_line "row) and C the input pin's capacitance. M2/M3 and M6/M7 take the mean r and c of the two layers;"
report_line "the estimate is set_wire_rc -signal."
report_line [format "%-24s %8s %8s %8s %10s %8s %8s" "master on the path" hops "R kohm" "C fF" estimate M2/M3 M6/M7]
set hop_masters [dict create]
foreach entry $spacing {
  if {[lindex $entry 1] ne "first"} {
    dict incr hop_masters [lindex $entry 3]
  }
}
set hop_masters [lsort -stride 2 -index 1 -integer -decreasing $hop_masters]
set listed 0
foreach {master count} $hop_masters {
  lassign [strength $master] resistance capacitance
  if {$listed < 12} {
    report_line [format "%-24s %8d %8.3f %8.3f %10.1f %8.1f %8.1f" $master $count $resistance $capacitance \
      [optimal_spacing $master $signal_rc] [optimal_spacing $master $lower_rc] [optimal_spacing $master $upper_rc]]
  }
  incr listed
}
if {$listed > 12} {
  report_line "  and [expr {$listed - 12}] more masters"
}
report_line

report_line "Each hop that a repeater drives, as a share of its master's fastest spacing; below 1 is closer."
report_line [format "%-36s %8s %8s %8s %8s %8s" "spacing / fastest" hops p10 median p90 "below 1"]
foreach rc [list $signal_rc $lower_rc $upper_rc] label {"estimate (set_wire_rc -signal)" "M2/M3" "M6/M7"} {
  set ratios {}
  foreach entry $spacing {
    lassign $entry index hop length master
    if {$hop eq "first"} continue
    lappend ratios [expr {$length / [optimal_spacing $master $rc]}]
  }
  if {[llength $ratios]} {
    report_line [format "%-36s %s" $label [ratio_distribution $ratios]]
  }
}
report_line

# ----------------------------------------------------------------------------
# c. Sizes
# ----------------------------------------------------------------------------

report_line "c. Repeater masters"
report_line [format "%-24s %8s %8s %14s" master all share "links over [format %.0f $long_limit]"]
set all_masters [lsort -stride 2 -index 1 -integer -decreasing [array get by_master]]
array set flavor_count {L 0 R 0 SL 0}
array set long_flavor  {L 0 R 0 SL 0}
foreach {master count} $all_masters {
  set long [expr {[info exists long_count($master)] ? $long_count($master) : 0}]
  report_line [format "%-24s %8d %7.1f%% %14d" $master $count [expr {100.0 * $count / $repeater_count}] $long]
  regexp {_(L|R|SL)$} $master -> flavor
  incr flavor_count($flavor) $count
  incr long_flavor($flavor) $long
}
report_line
report_line [format "%-24s %8s %8s %14s" "threshold flavour" all share "links over [format %.0f $long_limit]"]
foreach flavor {L R SL} name {LVT RVT SLVT} {
  report_line [format "%-24s %8d %7.1f%% %14d" "$name (_$flavor)" $flavor_count($flavor) \
    [expr {100.0 * $flavor_count($flavor) / $repeater_count}] $long_flavor($flavor)]
}
report_line

# ----------------------------------------------------------------------------
# d. Layers
# ----------------------------------------------------------------------------

report_line "d. Routed wire by layer"
report_line "From the detailed-routed wires of the layout ($long_routed nets of the links over [format %.0f $long_limit] um,"
report_line "$all_routed nets in all). $guided nets also hold global route guides, which are not read here."
report_line [format "%-8s %14s %8s %14s %8s" layer "long links um" share "all nets um" share]
set long_sum [expr {double([tcl::mathop::+ 0 {*}[lmap {layer length} [array get long_wire] { set length }]])}]
set all_sum  [expr {double([tcl::mathop::+ 0 {*}[lmap {layer length} [array get all_wire] { set length }]])}]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}
set long_share [dict create]
foreach layer $layers {
  set long [expr {[info exists long_wire($layer)] ? $long_wire($layer) / $dbu : 0.0}]
  set all  [expr {[info exists all_wire($layer)] ? $all_wire($layer) / $dbu : 0.0}]
  if {$long == 0.0 && $all == 0.0} continue
  dict set long_share $layer [expr {$long_sum > 0 ? $long * $dbu / $long_sum : 0.0}]
  report_line [format "%-8s %14.0f %7.1f%% %14.0f %7.1f%%" $layer $long [expr {100.0 * [dict get $long_share $layer]}] \
    $all [expr {$all_sum > 0 ? 100.0 * $all * $dbu / $all_sum : 0.0}]]
}
report_line [format "%-8s %14.0f %8s %14.0f" total [expr {$long_sum / $dbu}] "" [expr {$all_sum / $dbu}]]
report_line

# ----------------------------------------------------------------------------
# e. Wire RC
# ----------------------------------------------------------------------------

# the long links' own mix, each layer weighted by its share of their wire
set mix_r 0.0
set mix_c 0.0
set mix_share 0.0
dict for {layer share} $long_share {
  if {![dict exists $layer_rc $layer]} continue
  lassign [dict get $layer_rc $layer] r c
  set mix_r [expr {$mix_r + $share * $r}]
  set mix_c [expr {$mix_c + $share * $c}]
  set mix_share [expr {$mix_share + $share}]
}

set typical [lindex $hop_masters 0]
if {$typical eq ""} {
  set typical [lindex $all_masters 0]
}
lassign [strength $typical] resistance capacitance
report_line "e. Wire RC of the placement repair against the layers of the long links"
report_line "A 500 um wire between two $typical (R [format %.3f $resistance] kohm, C [format %.3f $capacitance] fF), with no repeater:"
report_line "delay = R (c L + C) + r L C + 0.5 r c L^2; the wire term is 0.5 r c L^2. Vias are left out."
report_line [format "%-30s %8s %8s %8s %9s %9s %9s %7s" "wire RC" "ohm/um" "fF/um" "wire" "wire ps" "delay ps" "fastest" "ratio"]
set length 500.0
set reference [wire_delay $typical $signal_rc $length]
set rows [list "estimate (set_wire_rc -signal)" $signal_rc ""]
foreach layer $layers {
  if {[dict exists $layer_rc $layer] && [dict exists $long_share $layer] && $layer ne "M1"} {
    lappend rows $layer [dict get $layer_rc $layer] [dict get $long_share $layer]
  }
}
if {$mix_share > 0} {
  lappend rows "long links' mix" [list [expr {$mix_r / $mix_share}] [expr {$mix_c / $mix_share}]] $mix_share
}
lappend rows "M2/M3" $lower_rc "" "M6/M7" $upper_rc ""
foreach {label rc share} $rows {
  lassign $rc r c
  set delay [wire_delay $typical $rc $length]
  report_line [format "%-30s %8.2f %8.4f %8s %9.1f %9.1f %8.1fum %7.2f" $label [expr {$r * 1000.0}] $c \
    [expr {$share eq "" ? "" : [format %.1f%% [expr {100.0 * $share}]]}] [expr {0.5 * $r * $c * $length * $length}] \
    $delay [optimal_spacing $typical $rc] [expr {$delay / $reference}]]
}
report_line "wire is the layer's share of the long links' routed wire; fastest is the spacing of part b for the"
report_line "$typical; ratio is the delay against the estimate's."

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

file mkdir [file dirname $report_file]
set file [open $report_file w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
puts "repeaters: $reached of $repeater_count on [dict get $totals buffered] links, $long_repeaters on $long_links links over [format %.0f $long_limit] um, written to $report_file"
