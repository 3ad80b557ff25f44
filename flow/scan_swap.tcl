# ============================================================================
# scan_swap.tcl
# Every functional flop becomes its scan twin
# ============================================================================

source flow/common.tcl

open_checkpoint 2_pdn

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Synchronizer instances
# ----------------------------------------------------------------------------

# The layout is flat, so the synchronizers are found in the synthesized netlist's hierarchy:
# the path of every instance of an unscanned module, as the flat names begin.
proc netlist_children {netlist} {
  set file [open $netlist]
  set text [read $file]
  close $file
  set modules [regexp -all -inline -line {^module\s+([^\s(]+)} $text]
  set defined [lmap {match name} $modules { set name }]
  set children {}
  set module ""
  foreach line [split $text \n] {
    if {[regexp {^module\s+([^\s(]+)} $line -> module]} continue
    if {[regexp {^\s+(\S+)\s+(\\\S+|\S+)\s*\($} $line -> master name] && $master in $defined} {
      dict lappend children $module [list $master [string trimleft $name \\]]
    }
  }
  return $children
}

proc unscanned_paths {children module prefix} {
  set paths {}
  foreach child [expr {[dict exists $children $module] ? [dict get $children $module] : {}}] {
    lassign $child master name
    regsub {\$\d+$} $master {} kind
    if {$kind in $::unscanned_modules} {
      lappend paths $prefix$name/
    } else {
      lappend paths {*}[unscanned_paths $children $master $prefix$name/]
    }
  }
  return $paths
}

set synchronizers [unscanned_paths [netlist_children $build_dir/synth/$level.v] $level ""]
puts "unscanned instances: [llength $synchronizers]"

proc in_synchronizer {name} {
  foreach prefix $::synchronizers {
    if {[string equal -length [string length $prefix] $prefix $name]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# A twin has the flop's D, CLK and QN and adds SE and SI. SE takes the scan enable port and
# SI the flop's own output (its input where nothing reads the output) until the chains are
# stitched after placement.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
set kept    {}
set missing {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set name [$inst getName]
  if {[in_synchronizer $name]} {
    lappend kept $name
    continue
  }
  if {![regexp {^([^_]+)(_ASAP7_75t_\w+)$} [$master getName] -> base suffix]
      || ![dict exists $scan_twins $base]} {
    if {![string match ICG* [$master getName]]} {
      lappend missing "$name ([$master getName])"
    }
    continue
  }

  set twin [$db findMaster [dict get $scan_twins $base]$suffix]
  set nets {}
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  set location [$inst getLocation]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  $scan setLocation {*}$location
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  set held [dict get $nets QN]
  if {$held eq "NULL"} {
    set held [dict get $nets D]
  }
  [$scan findITerm SI] connect $held
  incr swapped
}

if {[llength $missing]} {
  error "[llength $missing] flops outside the synchronizers have no scan twin: [lrange $missing 0 9]"
}
puts "scan flops: $swapped, unscanned synchronizer flops: [llength $kept]"

global_connect
check_supplies
save_checkpoint 3_scan
