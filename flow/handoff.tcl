# ============================================================================
# handoff.tcl
# Hand-off views of a routed level
# ============================================================================

# Run from the project's root with LEVEL, STEP and HANDOFF (the level's hand-off folder).
# STEP parasitics runs in OpenROAD on the final DEF; abstract, liberty and constraints run
# in the layout tool on the final database. liberty takes CORNER (SS, TT or FF).
source flow/common.tcl

set step $::env(STEP)
if {$step ni {parasitics abstract liberty constraints}} {
  error "STEP must be parasitics, abstract, liberty or constraints, not '$step'"
}
set handoff   $::env(HANDOFF)
set final_dir $build_dir/final
file mkdir $handoff

# timing views of the level's memories, and of each hardened block from its hand-off folder
proc handoff_libs {corner} {
  set files [lmap master $::level_memories { string cat $::lib_dir/$master.lib }]
  foreach block $::level_blocks {
    lappend files [file dirname $::handoff]/$block/${block}_$corner.lib
  }
  return $files
}

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------

if {$step eq "parasitics"} {
  # ASAP7 has one set of rules, so the one extraction stands for every corner.
  extract_def_in_openroad $final_dir/$level.def $handoff/${level}_TT.spef

  # The writer stamps the date, which is blanked so that one layout always gives one file.
  set file [open $handoff/${level}_TT.spef]
  set text [read $file]
  close $file
  regsub {\*DATE "[^"]*"} $text {*DATE ""} text
  set file [open $handoff/${level}_TT.spef w]
  puts -nonewline $file $text
  close $file

  # fill and taps have no function and stay out of the netlist
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells [lsort -unique $physical] $handoff/$level.v
}

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

if {$step eq "abstract"} {
  read_db $final_dir/$level.odb
  write_abstract_lef -bloat_occupied_layers $handoff/$level.lef
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

if {$step eq "liberty"} {
  # One corner a session with that corner's libraries alone, since a model made with several
  # loaded takes the slow clock-to-output.
  set corner $::env(CORNER)
  foreach lib [concat [kit_libraries $corner] [handoff_libs $corner]] {
    read_liberty $lib
  }

  # The clock port's driving cell would count into every arc of the model, so the model is
  # made from a copy of the constraints without set_driving_cell.
  set source [open constraints/$level.sdc]
  set lines  [split [read $source] \n]
  close $source
  set copy [open $handoff/views_$corner.sdc w]
  puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
  close $copy
  set ::env(SDC) $handoff/views_$corner.sdc

  # The model is timed on the hand-off parasitics, which are sign-off's extraction, rather
  # than on the layout tool's own. The port delays count from the built tree. The libraries'
  # warnings come at the first timing update, which is kept out of the constraints' read.
  set ::SIGNOFF_MODE func
  read_db $final_dir/$level.odb
  read_constraints

  # each input of a gate timed alone, as in the tile's views (flow/views.tcl)
  time_inputs_alone

  read_spef $handoff/${level}_$corner.spef
  sta::worst_slack_cmd max
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]

  write_timing_model -library_name ${level}_$corner -cell_name $level $handoff/${level}_$corner.lib
  file delete $handoff/views_$corner.sdc
}

# ----------------------------------------------------------------------------
# Constraints of each mode, standing alone
# ----------------------------------------------------------------------------

if {$step eq "constraints"} {
  # Both sign-off corners are loaded, so that each port delay counts from the register
  # nearest the mean clock arrival at SS and at FF alike.
  foreach {corner flow_corner} {SS slow FF fast} {
    dict set ::scene_libraries $flow_corner [concat [kit_libraries $corner] [handoff_libs $corner]]
  }
  foreach file [lsort -unique [concat {*}[dict values $::scene_libraries]]] {
    read_liberty $file
  }
  read_db $final_dir/$level.odb
  set ::modes {}
  add_modes {func shift}
  foreach scene [sta::scenes] {
    set corner [expr {[string match *fast [$scene name]] ? "FF" : "SS"}]
    read_spef -corner [$scene name] $handoff/${level}_$corner.spef
  }
  settle_constraints

  # The writer names the library of each driving cell, which only a session of that corner
  # holds, so the name is taken out and any corner's library serves.
  foreach mode $::modes {
    set file $handoff/${level}_$mode.sdc
    write_sdc -mode $mode $file
    set source [open $file]
    set text   [read $source]
    close $source
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
    if {[regexp -line {^\s*(source|at_mean_arrival|mean_clock_arrival)\M.*$} $text line]} {
      error "$file does not stand alone: $line"
    }
    set copy [open $file w]
    puts -nonewline $copy $text
    close $copy
  }
}

