# ============================================================================
# spare_slack.tcl
# Setup slack at SS of every register input
# ============================================================================

# Runs from the project's root with LEVEL set, SPEF naming the parasitics to write and SLACK
# the table to write. DATABASE and DEF name another layout than the level's final one; both
# must hold the same layout.

proc slack_fail {message} {
  puts "FAIL spare_slack: $message"
  exit 1
}

foreach variable {LEVEL SPEF SLACK} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    slack_fail "$variable is not set"
  }
}
source flow/common.tcl

set database build/$level/final/$level.odb
set def      build/$level/final/$level.def
if {[info exists ::env(DATABASE)] && $::env(DATABASE) ne ""} {
  set database $::env(DATABASE)
}
if {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
  set def $::env(DEF)
}
foreach path [list $database $def] {
  if {![file isfile $path] || [file size $path] == 0} {
    slack_fail "$path is missing or empty"
  }
}

# ----------------------------------------------------------------------------
# Layout at SS, functional mode
# ----------------------------------------------------------------------------

set ::SIGNOFF_MODE func
read_timing_views slow
read_db $database
read_constraints

# the libraries' own warnings come at the first timing update, before the tree's constraints
sta::worst_slack_cmd max
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics as sign-off extracts them
# ----------------------------------------------------------------------------

set spef $::env(SPEF)
file mkdir [file dirname $spef]
file delete $spef
set ::env(EXTRACT_DEF)  $def
set ::env(EXTRACT_SPEF) $spef
if {[catch {exec openroad -no_splash -no_init -threads 1 -exit flow/extract_rc.tcl >& $spef.log} message]} {
  slack_fail "extraction of $def failed: $message (see $spef.log)"
}
if {![file isfile $spef] || [file size $spef] == 0} {
  slack_fail "extraction of $def wrote no parasitics (see $spef.log)"
}
read_spef $spef

# Every timed driver must carry extracted wires, or its slack would rest on an ideal net. Spare
# outputs drive no net and stay out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially} $annotation -> count listed partial]} {
  slack_fail "the parasitic annotation report could not be read"
}
set bare {}
foreach name [split [string trim $listed] \n] {
  set name [string trim $name]
  set pin [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set arrival [get_property $pin arrival_max_rise]
  set readers [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6 && [llength $readers] > 0} {
    lappend bare $name
  }
}
if {[llength $bare] > 0 || $partial > 0} {
  slack_fail "[llength $bare] timed drivers and $partial partly have no parasitics, such as [lrange $bare 0 4]"
}

# ----------------------------------------------------------------------------
# Register inputs
# ----------------------------------------------------------------------------

set worst [sta::worst_slack_cmd max]
if {![string is double -strict $worst] || abs($worst) > 1.0} {
  slack_fail "no setup slack was found"
}

# Slack is in ps, with the clocks of the register, which give its domain. An input that no
# path reaches, such as a spare flop's tied D, has no slack (written "-") but keeps its clocks.
set clocks_of {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict lappend clocks_of [[sta::sta_to_db_inst $cell] getName] [get_property $clock name]
  }
}
file mkdir [file dirname $::env(SLACK)]
set table [open $::env(SLACK) w]
puts $table "pin\tslack_ps\tclocks"
set timed 0
set untimed 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set name   [$inst getName]
  set clocks [expr {[dict exists $clocks_of $name] ? [join [lsort [dict get $clocks_of $name]] ,] : "-"}]
  foreach pin_name {D SI} {
    if {[$master findMTerm $pin_name] eq "NULL"} continue
    set pin   [get_pins $name/$pin_name]
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      puts $table "[get_full_name $pin]\t-\t$clocks"
      incr untimed
      continue
    }
    puts $table [format "%s\t%.2f\t%s" [get_full_name $pin] $slack $clocks]
    incr timed
  }
}
close $table
if {$timed == 0} {
  slack_fail "no register input is timed"
}
puts [format "spare_slack %s: %d register inputs timed, %d without a path, worst setup %.1f ps" \
  $level $timed $untimed [expr {$worst * 1e12}]]
