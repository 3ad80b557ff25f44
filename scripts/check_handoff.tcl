# ============================================================================
# check_handoff.tcl
# Read-back of the hand-off views against sign-off
# ============================================================================

# Runs in a timing tool from the project's root. CHECK is timing, ports, model or pins; LEVEL
# is bpe_top (default) or bpe_tile; HANDOFF names the hand-off folder (build/handoff) and WORK
# the check's own folder. timing takes CORNER (SS, TT or FF), MODE (func or shift) and
# SIGNOFF_REPORT, sign-off's report of the level; ports takes CORNER and writes the flat
# figures that model, with the same CORNER, compares against.

set tolerance_ps 5.0

proc handoff_fail {message} {
  puts "FAIL handoff [expr {[info exists ::check] ? $::check : "read-back"}]: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    handoff_fail "$name is not set"
  }
  return $default
}

proc input_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    handoff_fail "$path is missing or empty"
  }
  return $path
}

proc read_text {path} {
  set file [open [input_file $path]]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  file mkdir [file dirname $path]
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# a figure from sign-off's report, in ns
proc signoff_figure {report key} {
  if {![regexp "\"$key\":\\s*(-?\[0-9.eE+-\]+)" $report -> value]} {
    handoff_fail "sign-off's report has no figure $key"
  }
  return $value
}

source flow/kit.tcl

set check   [setting CHECK]
set handoff [setting HANDOFF build/handoff]
set work    [setting WORK $handoff/readback]
if {$check ni {timing ports model pins}} {
  handoff_fail "CHECK must be timing, ports, model or pins, not '$check'"
}

# ----------------------------------------------------------------------------
# Libraries of a corner
# ----------------------------------------------------------------------------

# The kit's clock gates state their clock arc under a when condition, and OpenSTA passes no
# rising edge through a gate whose scan enable is held at 1. In shift the registers behind
# them would lose their clock, and a port delay counted from one of them would time nothing,
# so libraries that hold such gates are read from copies without the condition.
proc read_corner_libraries {corner} {
  set gate_condition {when : "(ENA) + (!ENA * SE)";}
  foreach lib [kit_libraries $corner] {
    if {[file extension $lib] eq ".lib"} {
      set lines [split [read_text $lib] \n]
      set kept  [lmap line $lines { if {[string trim $line] eq $gate_condition} continue; set line }]
      if {[llength $kept] < [llength $lines]} {
        set lib $::work/liberty/[file tail $lib]
        write_text $lib [join $kept \n]
      }
    }
    read_liberty $lib
  }
}

# A view of another corner is told by its nominal voltage and temperature, which must be
# those of the kit's libraries of the corner; the list of that fault, or an empty one.
proc library_conditions {path} {
  set file [open [input_file $path]]
  set text [read $file 100000]
  close $file
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]
      || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text -> temperature]} {
    handoff_fail "$path states no nominal voltage and temperature"
  }
  list [expr {double($voltage)}] [expr {double($temperature)}]
}

proc corner_mismatch {corner path} {
  set kit [lindex [lsearch -all -inline -glob [kit_libraries $corner] *.lib] 0]
  lassign [library_conditions $kit] kit_voltage kit_temperature
  lassign [library_conditions $path] voltage temperature
  if {$voltage != $kit_voltage || $temperature != $kit_temperature} {
    return [list "[file tail $path] is made at $voltage V and $temperature C, the kit's $corner libraries at\
      $kit_voltage V and $kit_temperature C"]
  }
  return {}
}

# ----------------------------------------------------------------------------
# Pins: LEF abstract against the final DEF
# ----------------------------------------------------------------------------

# DEF orientations as the transform of a shape's corner (x, y)
proc oriented {orientation x y} {
  switch $orientation {
    N  { list $x $y }
    S  { list [expr {-$x}] [expr {-$y}] }
    W  { list [expr {-$y}] $x }
    E  { list $y [expr {-$x}] }
    FN { list [expr {-$x}] $y }
    FS { list $x [expr {-$y}] }
    FW { list $y $x }
    FE { list [expr {-$y}] [expr {-$x}] }
    default { handoff_fail "unknown orientation $orientation" }
  }
}

proc box {layer x1 y1 x2 y2} {
  format "%s %d %d %d %d" $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
    [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]
}

# {pin {direction D shapes {...}}} from the PINS section, in database units from the die's corner
proc def_pins {path} {
  set file [open [input_file $path]]
  set section ""
  set section_text ""
  set die {0 0}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x y]} {
      set die [list $x $y]
    }
    if {[regexp {^\s*PINS\s+\d+\s*;} $line]} {
      set section pins
      continue
    }
    if {$section eq "pins"} {
      if {[regexp {^\s*END\s+PINS} $line]} break
      append section_text $line " "
    }
  }
  close $file
  if {$section eq ""} {
    handoff_fail "$path has no PINS section"
  }
  set pins {}
  foreach statement [split $section_text ";"] {
    set words [regexp -all -inline {\S+} $statement]
    if {![llength $words]} continue
    if {[lindex $words 0] ne "-"} {
      handoff_fail "unparsed pin statement in $path: [string range $statement 0 80]"
    }
    set name [lindex $words 1]
    set direction ""
    set ports {}
    set shapes {}
    set place {}
    for {set index 2} {$index < [llength $words]} {incr index} {
      if {[lindex $words $index] ne "+"} continue
      set key [lindex $words [incr index]]
      switch $key {
        NET - USE - SPECIAL {}
        DIRECTION { set direction [lindex $words [incr index]] }
        PORT {
          if {[llength $shapes]} { lappend ports [list $shapes $place] }
          set shapes {}
          set place {}
        }
        LAYER {
          if {![regexp {^(\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$} \
                [join [lrange $words [expr {$index + 1}] [expr {$index + 9}]]] -> layer x1 y1 x2 y2]} {
            handoff_fail "unparsed layer of $name in $path"
          }
          lappend shapes [list $layer $x1 $y1 $x2 $y2]
          incr index 9
        }
        PLACED - FIXED - COVER {
          set place [lrange $words [expr {$index + 2}] [expr {$index + 3}]]
          lappend place [lindex $words [expr {$index + 5}]]
          incr index 5
        }
        default { handoff_fail "pin $name in $path has '+ $key', which this check does not read" }
      }
    }
    if {[llength $shapes]} { lappend ports [list $shapes $place] }
    set boxes {}
    foreach port $ports {
      lassign $port shapes place
      if {[llength $place] != 3} {
        handoff_fail "pin $name in $path has a port without a place"
      }
      lassign $place px py orientation
      foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        lassign [oriented $orientation $x1 $y1] ax ay
        lassign [oriented $orientation $x2 $y2] bx by
        lappend boxes [box $layer [expr {$px + $ax - [lindex $die 0]}] [expr {$py + $ay - [lindex $die 1]}] \
          [expr {$px + $bx - [lindex $die 0]}] [expr {$py + $by - [lindex $die 1]}]]
      }
    }
    dict set pins $name [dict create direction $direction shapes [lsort $boxes]]
  }
  return $pins
}

# the same from the macro of a LEF abstract, in microns scaled to database units
proc lef_pins {path macro units} {
  set pins {}
  set pin ""
  set layer ""
  set inside 0
  set origin {0 0}
  foreach line [split [read_text $path] \n] {
    set words [regexp -all -inline {[^\s;]+} $line]
    set key [lindex $words 0]
    if {$key eq "MACRO"} {
      set inside [expr {[lindex $words 1] eq $macro}]
      continue
    }
    if {!$inside} continue
    switch $key {
      ORIGIN { set origin [lrange $words 1 2] }
      PIN {
        set pin [lindex $words 1]
        dict set pins $pin [dict create direction "" shapes {}]
      }
      DIRECTION { if {$pin ne ""} { dict set pins $pin direction [lindex $words 1] } }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$pin eq ""} continue
        if {[llength $words] != 5} {
          handoff_fail "unparsed rectangle of $pin in $path: [string trim $line]"
        }
        set corners [lmap value [lrange $words 1 4] axis {x y x y} {
          expr {round(($value + [lindex $origin [expr {$axis eq "y"}]]) * $units)}
        }]
        dict with pins $pin { lappend shapes [box $layer {*}$corners] }
      }
      POLYGON { if {$pin ne ""} { handoff_fail "$pin in $path has a polygon, which this check does not read" } }
      OBS { set pin "" }
      END {
        if {[lindex $words 1] eq $macro} { set inside 0 }
        if {[lindex $words 1] eq $pin} { set pin "" }
      }
    }
  }
  if {![dict size $pins]} {
    handoff_fail "$path has no pins of macro $macro"
  }
  dict for {name data} $pins {
    dict set pins $name shapes [lsort [dict get $data shapes]]
  }
  return $pins
}

if {$check eq "pins"} {
  set level [setting LEVEL]
  set def   [setting DEF build/$level/final/$level.def]
  set lef   $handoff/$level/$level.lef
  if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} [exec head -c 20000 [input_file $def]] -> units]} {
    handoff_fail "$def gives no database units"
  }
  set placed   [def_pins $def]
  set abstract [lef_pins $lef $level $units]
  set faults {}
  dict for {name data} $placed {
    if {![dict exists $abstract $name]} {
      lappend faults "$name is missing from the LEF"
      continue
    }
    if {[dict get $abstract $name direction] ne [dict get $data direction]} {
      lappend faults "$name is [dict get $abstract $name direction] in the LEF, [dict get $data direction] in the DEF"
    }
    if {[dict get $abstract $name shapes] ne [dict get $data shapes]} {
      lappend faults "$name differs in layer or place: LEF [lrange [dict get $abstract $name shapes] 0 1],\
        DEF [lrange [dict get $data shapes] 0 1]"
    }
  }
  dict for {name data} $abstract {
    if {![dict exists $placed $name]} {
      lappend faults "$name is in the LEF, not in the DEF"
    }
  }
  set shapes [tcl::mathop::+ {*}[lmap {name data} $placed { llength [dict get $data shapes] }]]
  puts "handoff pins $level: [dict size $placed] pins and $shapes shapes in the DEF, [dict size $abstract] pins in the LEF"
  if {[llength $faults]} {
    handoff_fail "$level: [llength $faults] pins differ, such as [join [lrange $faults 0 4] {; }]"
  }
  puts "PASS handoff pins $level"
  exit 0
}

# ----------------------------------------------------------------------------
# Flat timing of a level from its hand-off views
# ----------------------------------------------------------------------------

set corner [setting CORNER]
if {$corner ni {SS TT FF}} {
  handoff_fail "CORNER must be SS, TT or FF, not '$corner'"
}
set level [setting LEVEL bpe_top]
if {$level ni {bpe_top bpe_tile}} {
  handoff_fail "LEVEL must be bpe_top or bpe_tile, not '$level'"
}
source flow/$level.tcl

# the printed output of a script, run in the caller's frame; an error fails the check
proc captured {what script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} error]
  set text [sta::redirect_string_end]
  if {$failed} {
    handoff_fail "$what: $error"
  }
  return $text
}

# the same, failing on any warning or error among the messages
proc quietly {what script} {
  set messages [uplevel 1 [list captured $what $script]]
  set faults [lsearch -all -inline -regexp [split $messages \n] {Warning|Error}]
  if {[llength $faults]} {
    handoff_fail "$what: [llength $faults] warnings, such as [lrange $faults 0 2]"
  }
}

# The level's netlist and parasitics with its blocks' models of the corner, and constraints.
# Every driver of a timed signal must carry parasitics; tie cells and outputs that nothing
# reads have no wires to time.
proc block_libraries {corner} {
  lmap block $::level_blocks { string cat $::handoff/$block/${block}_$corner.lib }
}

proc open_flat {corner sdc} {
  set netlist [input_file $::handoff/$::level/$::level.v]
  set spef    [input_file $::handoff/$::level/${::level}_$corner.spef]
  read_corner_libraries $corner
  foreach master $::level_memories {
    read_liberty $::lib_dir/$master.lib
  }
  foreach lib [block_libraries $corner] {
    read_liberty [input_file $lib]
  }
  read_verilog $netlist
  link_design $::level
  quietly "parasitics $spef" { read_spef $spef }
  quietly "constraints $sdc" { read_sdc $sdc }

  set annotation [split [captured "parasitic annotation" { report_parasitic_annotation -report_unannotated }] \n]
  set first [lsearch -regexp $annotation {^Found \d+ unannotated drivers}]
  set last  [lsearch -regexp $annotation {^Found \d+ partially unannotated drivers}]
  if {$first < 0 || $last < $first} {
    handoff_fail "the parasitic annotation report could not be read"
  }
  set partial [lindex [lindex $annotation $last] 1]
  set bare {}
  foreach name [lrange $annotation [expr {$first + 1}] [expr {$last - 1}]] {
    set name [string trim $name]
    if {$name eq ""} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      handoff_fail "the unannotated driver $name is neither a pin nor a port"
    }
    set readers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
    set slack [get_property $pin slack_max]
    if {[llength $readers] && [string is double -strict $slack] && abs($slack) < 1e6} {
      lappend bare $name
    }
  }
  if {[llength $bare] || $partial > 0} {
    handoff_fail "[llength $bare] timed drivers and $partial partly have no parasitics, such as [lrange $bare 0 4]"
  }
}

# the hand-off constraints of func as the model was made: without driving cells
proc model_constraints {} {
  set text [regsub -all {\\\n\s*} [read_text $::handoff/$::level/${::level}_func.sdc] { }]
  set lines [lsearch -all -inline -not -regexp [split $text \n] {^set_driving_cell\M}]
  return [join $lines \n]\n
}

# port figures in ps, and each reference pin's early and late clock arrival
set ports_file      $work/${level}_ports_$corner.tsv
set references_file $work/${level}_references_$corner.tsv

# ----------------------------------------------------------------------------
# Timing: worst slack against sign-off's
# ----------------------------------------------------------------------------

if {$check eq "timing"} {
  set mode [setting MODE]
  if {$mode ni {func shift}} {
    handoff_fail "MODE must be func or shift, not '$mode'"
  }
  set report [read_text [setting SIGNOFF_REPORT build/signoff/$level/report.json]]

  # Sign-off's figures count only if they are of the layout that the views come from.
  set def [setting DEF build/$level/final/$level.def]
  if {![regexp "\"$def\":\\s*\"(\[0-9a-f\]{64})\"" $report -> signed]} {
    handoff_fail "sign-off's report names no $def"
  }
  if {[lindex [exec sha256sum [input_file $def]] 0] ne $signed} {
    handoff_fail "sign-off's report is of another $def than the final one"
  }

  open_flat $corner [input_file $handoff/$level/${level}_$mode.sdc]

  set misses [concat {*}[lmap lib [block_libraries $corner] { corner_mismatch $corner $lib }]]
  foreach {check_name side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    if {![string is double -strict $worst] || abs($worst) > 1e-6} {
      handoff_fail "no $check_name slack was found at $corner in $mode"
    }
    set worst_ps   [expr {$worst * 1e12}]
    set signed_ps  [expr {[signoff_figure $report ${check_name}_slack_${mode}_${corner}_ns] * 1e3}]
    set difference [expr {$worst_ps - $signed_ps}]
    puts [format "handoff timing %s %s %-5s %-5s read-back %9.3f ps  sign-off %9.3f ps  difference %+7.3f ps" \
      $level $corner $mode $check_name $worst_ps $signed_ps $difference]
    if {abs($difference) > $tolerance_ps} {
      lappend misses [format "%s %s slack %.3f ps against sign-off's %.3f ps (%+.3f ps)" \
        $mode $check_name $worst_ps $signed_ps $difference]
    }
  }
  set paths $work/${level}_timing_${corner}_$mode.rpt
  write_text $paths [captured "path report" {
    report_checks -path_delay max -group_path_count 2 -fields {slew cap} -digits 1
    report_checks -path_delay min -group_path_count 2 -fields {slew cap} -digits 1
  }]
  if {[llength $misses]} {
    handoff_fail "$level $corner: [join $misses {; }] (paths in $paths)"
  }
  puts "PASS handoff timing $level $corner $mode"
  exit 0
}

# ----------------------------------------------------------------------------
# Ports: flat figures of every port for the model check
# ----------------------------------------------------------------------------

# In func and in the environment that the model was made in, each port's worst setup and
# hold slack, and the clock arrival at each register that the port delays count from.
if {$check eq "ports"} {
  set sdc $work/${level}_flat_$corner.sdc
  write_text $sdc [model_constraints]
  open_flat $corner $sdc

  set clock_ports [lmap source [concat {*}[lmap clock [all_clocks] { get_property $clock sources }]] {
    get_full_name $source
  }]
  set rows {}
  foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
    if {$port in $clock_ports} continue
    lappend rows [join [list $port [get_property [get_ports $port] slack_max] [get_property [get_ports $port] slack_min]] \t]
  }
  write_text $ports_file [join $rows \n]\n

  set rows {}
  foreach name [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [read_text $sdc]]] {
    regexp {\{([^\}]*)\}} $name -> name
    set arrival [captured "arrival at $name" { report_arrival -digits 4 [get_pins $name] }]
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $arrival -> early late]} {
      handoff_fail "no rising clock arrives at the reference pin $name"
    }
    lappend rows [join [list $name $early $late] \t]
  }
  write_text $references_file [join $rows \n]\n
  puts "handoff ports $level $corner: [llength [split [string trim [read_text $ports_file]] \n]] ports,\
    [llength $rows] reference pins"
  exit 0
}

# ----------------------------------------------------------------------------
# Model: the level's Liberty against the flat figures of its ports
# ----------------------------------------------------------------------------

# The model stands in a wrapper with the level's ports, under the same constraints as the
# flat figures. Each port delay that counts from a register of the level is moved to count
# from the clock port by that register's clock arrival in the flat run (late for -max, early
# for -min). The derates stay, since the model's delay arcs are written without them (left
# out, every output read 37 to 39 ps off); those on the memories go with the memories.
set model [input_file $handoff/$level/${level}_$corner.lib]
read_corner_libraries $corner
read_liberty $model

set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?\S+\s*;} \
  [read_text $handoff/$level/$level.v]]
set names [lmap declaration $declarations { string trimright [lindex $declaration end] {;} }]
if {![llength $names]} {
  handoff_fail "the hand-off netlist declares no ports"
}
set wrapper $work/${level}_model.v
write_text $wrapper "module ${level}_model ([join $names {, }]);\n[join [lmap line $declarations { string trim $line }] \n]\n\
  $level model ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);\nendmodule\n"
read_verilog $wrapper
link_design ${level}_model

set arrivals {}
foreach line [split [string trim [read_text $references_file]] \n] {
  lassign [split $line \t] name early late
  dict set arrivals $name [dict create -min $early -max $late]
}
set lines {}
foreach line [split [model_constraints] \n] {
  if {[regexp {^current_design\M|^set_timing_derate.*get_lib_cells} $line]} continue
  if {[regexp {^(set_input_delay|set_output_delay) (-?[0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
        $line -> command value middle name rest]} {
    if {![dict exists $arrivals $name]} {
      handoff_fail "the flat run gave no clock arrival at $name"
    }
    set side [expr {[string match *-min* $middle] ? "-min" : "-max"}]
    set arrival [dict get $arrivals $name $side]
    set value [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
    set line "$command $value $middle $rest"
  }
  lappend lines $line
}
set constraints $work/${level}_model_$corner.sdc
write_text $constraints [join $lines \n]\n
quietly "constraints $constraints" { read_sdc $constraints }

# A bound of set_max_delay -ignore_clock_latency (the resets) leaves the capturing clock's
# latency out, while the model's checks count from its clock port and hold that latency, so
# such ports are listed with their figures and not compared.
set unlatched {}
foreach line $lines {
  if {[regexp {^set_max_delay\M.*-ignore_clock_latency.*-from (.*)$} $line -> from]} {
    foreach name [regexp -all -inline {get_ports \{[^\}]*\}} $from] {
      lappend unlatched [string range $name 11 end-1]
    }
  }
}

set compared 0
set worst    0.0
set worst_at none
set rows     {}
set faults   [corner_mismatch $corner $model]
foreach line [split [string trim [read_text $ports_file]] \n] {
  lassign [split $line \t] port flat_setup flat_hold
  foreach {check_name side flat} [list setup slack_max $flat_setup hold slack_min $flat_hold] {
    if {![string is double -strict $flat] || abs($flat) >= 1e6} continue
    set through [get_property [get_ports $port] $side]
    if {![string is double -strict $through] || abs($through) >= 1e6} {
      lappend faults "$port $check_name has no slack through the model (flat [format %.1f $flat] ps)"
      continue
    }
    set difference [expr {$through - $flat}]
    lappend rows [format "%s\t%s\t%.3f\t%.3f\t%+.3f" $port $check_name $flat $through $difference]
    if {$check_name eq "setup" && $port in $unlatched} {
      puts [format "handoff model %s %s %s setup not compared: %.1f ps through the model, %.1f ps flat (set_max_delay\
        -ignore_clock_latency)" $level $corner $port $through $flat]
      continue
    }
    incr compared
    if {abs($difference) > abs($worst)} {
      set worst $difference
      set worst_at "$port $check_name"
    }
    if {abs($difference) > $tolerance_ps} {
      lappend faults [format "%s %s %.1f ps through the model, %.1f ps flat" $port $check_name $through $flat]
    }
  }
}
if {!$compared} {
  handoff_fail "no port had a slack to compare"
}
write_text $work/${level}_model_$corner.tsv "port\tcheck\tflat_ps\tmodel_ps\tdifference_ps\n[join $rows \n]\n"
puts [format "handoff model %s %s: %d port checks compared, largest difference %+.3f ps at %s" \
  $level $corner $compared $worst $worst_at]
if {[llength $faults]} {
  handoff_fail "$level $corner: [llength $faults] faults, such as [join [lrange $faults 0 4] {; }]"
}
puts "PASS handoff model $level $corner"
