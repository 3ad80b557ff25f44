# ============================================================================
# metal_eco.tcl
# Core-reset flag wired from spare cells
# ============================================================================

# Run with LEVEL=bpe_top and ECO_DIR, the ECO's own build folder. Release 1.4's final DEF is
# read, not the layout tool's database, so that the start is the file that sign-off compares.
source flow/common.tcl

set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir/reports

read_lef $tech_lef
foreach lef [concat $cell_lefs [level_lefs]] {
  read_lef $lef
}
read_def $build_dir/final/$level.def

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# the one instance whose name, without the DEF's escapes, matches the pattern
proc instance {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern, one expected"
  }
  return [lindex $found 0]
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no pin $name"
  }
  return $iterm
}

proc pin_net {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$name is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driving cell"
}

# Repair and hold buffers stand between most gates, so a source is traced through them.
proc source_cell {net} {
  while 1 {
    set inst [[driver $net] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [pin_net $inst A]
  }
}

proc expect_cell {inst pattern role} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    error "$role: [$inst getName] is $master, $pattern expected"
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# ----------------------------------------------------------------------------
# Register file nets
# ----------------------------------------------------------------------------

# Bit 3 of read_data loads through an OAI21 whose B input is the inverted read value, an OA332
# of the multiplexer's legs. Each leg is ORed with the inverted perform term, so the leg holds
# the value while no access is performed.
set read_bit    [instance {u_register_file/read_data\[3\]*}]
set read_mux    [source_cell [pin_net $read_bit D]]
expect_cell $read_mux OAI21* "read_data\[3\] load"
set read_legs   [source_cell [pin_net $read_mux B]]
expect_cell $read_legs OA332* "read_data\[3\] value"
set not_perform [pin_net $read_legs C1]
foreach leg {A1 B1} {
  if {[pin_net $read_legs $leg] ne $not_perform} {
    error "the read legs' $leg is not the perform term on C1"
  }
}
set leg_value   [pin_net $read_legs C2]

# The refused flag's clear is an OR4 of the inverted perform term, the inverted STATUS decode
# and the inverted access_data[1] and access_write; the decode is the input left.
set refused     [instance {u_register_file/refused*}]
set refused_next [source_cell [pin_net $refused D]]
expect_cell $refused_next AO32* "refused next state"
set refused_clear [source_cell [pin_net $refused_next A2]]
expect_cell $refused_clear OR4* "refused clear"
set data_bit1   [instance {u_register_port/access_data\[1\]*}]
set write_bit   [instance {u_register_port/access_write*}]
set not_status  {}
foreach input {A B C D} {
  set net [pin_net $refused_clear $input]
  set cell [source_cell $net]
  if {$cell in [list $data_bit1 $write_bit] || [regexp {^INV} [[$cell getMaster] getName]]} {
    continue
  }
  lappend not_status $net
}
if {[llength $not_status] != 1} {
  error "the refused clear leaves [llength $not_status] inputs for the STATUS decode"
}
set not_status [lindex $not_status 0]
set decode_inputs {}
set decode [source_cell $not_status]
foreach iterm [$decode getITerms] {
  if {[$iterm isInputSignal]} {
    lappend decode_inputs [[source_cell [$iterm getNet]] getName]
  }
}
puts "STATUS decode: [$not_status getName] from [$decode getName] ([join $decode_inputs {, }])"

# The perform term is an AND3 of the synchronized request, the inverted acknowledge and the
# synchronized core reset (active low), which is the input left.
set perform     [source_cell [pin_net $read_mux A2]]
expect_cell $perform AND3* "perform term"
set request     [instance {u_register_file/u_request_sync/second_stage*}]
set acknowledge [instance {u_register_file/acknowledge*}]
set core_reset_n {}
foreach input {A B C} {
  set net  [pin_net $perform $input]
  set cell [source_cell $net]
  if {$cell eq $acknowledge} continue
  if {[regexp {^INV} [[$cell getMaster] getName]] && [source_cell [pin_net $cell A]] eq $request} continue
  lappend core_reset_n $net
}
if {[llength $core_reset_n] != 1} {
  error "the perform term leaves [llength $core_reset_n] inputs for the core reset"
}
set core_reset_n [lindex $core_reset_n 0]

set not_data3   [pin_net [instance {u_register_port/access_data\[3\]*}] QN]
set not_write   [pin_net $write_bit QN]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# the clock mux that a clock net hangs from, through the tree's buffers and inverters
proc clock_root {net} {
  while 1 {
    set inst [[driver $net] getInst]
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [pin_net $inst A]
  }
}

set register_file {}
foreach inst [$block getInsts] {
  if {[string match u_register_file/* [$inst getName]]} {
    lappend register_file $inst
  }
}
set file_x 0.0
set file_y 0.0
foreach inst $register_file {
  lassign [centre $inst] x y
  set file_x [expr {$file_x + $x / [llength $register_file]}]
  set file_y [expr {$file_y + $y / [llength $register_file]}]
}

set core_root [instance u_core_clock_mux/u_cell]
set flop {}
set flop_distance {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_flop\d+$} [$inst getName]]} continue
  if {[clock_root [pin_net $inst CLK]] ne $core_root} continue
  lassign [centre $inst] x y
  set distance [expr {abs($x - $file_x) + abs($y - $file_y)}]
  if {$flop eq "" || $distance < $flop_distance} {
    set flop $inst
    set flop_distance $distance
  }
}
if {$flop eq ""} {
  error "no spare flop of clk"
}
puts [format "spare flop %s, %.1f um from the register file's centre" [$flop getName] [expr {$flop_distance / $dbu}]]

set used [list $flop]

# The nearest unused spare of the master to a point, by Manhattan distance.
proc nearest_spare {master_pattern x y} {
  set best {}
  set best_distance {}
  foreach inst [$::block getInsts] {
    if {![regexp {^spare_\d+_} [$inst getName]] || $inst in $::used} continue
    if {![string match $master_pattern [[$inst getMaster] getName]]} continue
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no spare $master_pattern left"
  }
  lappend ::used $best
  return $best
}

# the mean place of the cells on the given pins
proc anchor {places} {
  set x 0.0
  set y 0.0
  foreach inst $places {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx / [llength $places]}]
    set y [expr {$y + $cy / [llength $places]}]
  }
  list $x $y
}

proc driver_cell {net} {
  [driver $net] getInst
}

set flag_output [pin_net $flop QN]

# The perform term and the core reset feed the register file's slowest paths at SS, so the
# flag takes their buffered copies, the read multiplexer's own perform copy and a buffer's
# copy of the reset, and leaves the critical nets' loads as they were.
set perform_net [pin_net $read_mux A2]
if {[source_cell $perform_net] ne $perform} {
  error "the read multiplexer's A2 is not the perform term"
}
set reset_copy {}
foreach iterm [$core_reset_n getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
    lappend reset_copy [pin_net $inst Y]
  }
}
if {[llength $reset_copy] != 1} {
  error "the core reset has [llength $reset_copy] buffered copies, one expected"
}
set reset_copy [lindex $reset_copy 0]

# The flop holds the flag and QN gives its complement, so its next state is
# AOI22(core reset, QN, perform, select) with select = STATUS decode & access_data[3] &
# access_write. The perform term holds the core reset, so the next state is 1 in reset
# whatever the select. The read leg's OA21 (not STATUS | QN) & leg enters the multiplexer
# where the inverted perform term still qualifies it.
#
# role, master, anchor cells or roles, then pin and net pairs; a role stands for its gate's
# own net
set roles [list \
  flag_next           AOI22* [list $flop] \
    [list A1 $reset_copy A2 $flag_output B1 $perform_net B2 clear_delayed] \
  clear_data          NOR2*  [list [driver_cell $not_data3] [driver_cell $not_write] flag_next] \
    [list A $not_data3 B $not_write] \
  clear_data_inverted INVx1* [list clear_data] \
    [list A clear_data] \
  clear_select        NOR2*  [list clear_data_inverted [driver_cell $not_status] flag_next] \
    [list A clear_data_inverted B $not_status] \
  status_leg          OA21*  [list [driver_cell $not_status] [driver_cell $leg_value] $read_legs $flop] \
    [list A1 $not_status A2 $flag_output B $leg_value]]

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set changed {}
proc rewire {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::changed [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed [$net getName] $net
}

# each gate's own net first, so that gates can feed one another
set gates {}
foreach {role master anchor pins} $roles {
  set places [lmap place $anchor { expr {[dict exists $gates $place] ? [dict get $gates $place] : $place} }]
  set gate [nearest_spare $master {*}[anchor $places]]
  dict set gates $role $gate
  dict set outputs $role [odb::dbNet_create $block eco_$role]
}

# The select's inputs come from the register domain, whose tree runs 130 to 140 ps ahead of
# the core's in shift mode, where scan_clk drives both. Release 1.4 met hold on such paths
# with hold cells. Here the select passes the spare hold cell nearest its gate and then the
# spare inverter pairs of the nearest clusters in turn, whose wires of some 20 to 70 um give
# the rest of the delay. The perform term enters the flag's gate directly, so the core's
# paths to the flop keep their setup slack.
set hold_pairs 4

proc cluster_of {inst} {
  regexp {^spare_(\d+)_} [$inst getName] -> cluster
  return $cluster
}

set delay_cells [list [nearest_spare HB1xp67* {*}[centre [dict get $gates clear_select]]]]
set inverters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_inv\d+$} [$inst getName] -> cluster] && $inst ni $used} {
    dict lappend inverters $cluster $inst
  }
}
set point [centre [lindex $delay_cells 0]]
set visited [list [cluster_of [lindex $delay_cells 0]]]
for {set pair 0} {$pair < $hold_pairs} {incr pair} {
  set best {}
  dict for {cluster pair_cells} $inverters {
    if {$cluster in $visited || [llength $pair_cells] < 2} continue
    lassign [anchor $pair_cells] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $cluster]
    }
  }
  if {$best eq ""} {
    error "no spare inverter pair left for the select's delay"
  }
  set cluster [lindex $best 1]
  set pair_cells [lrange [lsort [dict get $inverters $cluster]] 0 1]
  lappend delay_cells {*}$pair_cells
  lappend used {*}$pair_cells
  lappend visited $cluster
  set point [anchor $pair_cells]
}

set stage 0
set previous clear_select
foreach cell $delay_cells {
  incr stage
  dict set gates clear_delay_$stage $cell
  dict set outputs clear_delay_$stage [odb::dbNet_create $block eco_clear_delay_$stage]
  lappend roles clear_delay_$stage [[$cell getMaster] getName] {} [list A $previous]
  set previous clear_delay_$stage
}
dict set outputs clear_delayed [dict get $outputs $previous]

set spare_report [open $eco_dir/reports/eco_spares.tsv w]
puts $spare_report "instance\tcell\tcluster\trole\tnet"
foreach {role master anchor pins} $roles {
  set gate [dict get $gates $role]
  foreach {name net} $pins {
    if {[dict exists $outputs $net]} {
      set net [dict get $outputs $net]
    }
    rewire [pin $gate $name] $net
  }
  rewire [pin $gate Y] [dict get $outputs $role]
  regexp {^spare_(\d+)_} [$gate getName] -> cluster
  puts $spare_report [join [list [$gate getName] [[$gate getMaster] getName] $cluster $role [[dict get $outputs $role] getName]] \t]
}

# the flop keeps SE, SI and CLK, so its chain is unchanged
rewire [pin $flop D] [dict get $outputs flag_next]
rewire [pin $read_legs C2] [dict get $outputs status_leg]
regexp {^spare_(\d+)_} [$flop getName] -> cluster
puts $spare_report [join [list [$flop getName] [[$flop getMaster] getName] $cluster flag [$flag_output getName]] \t]
close $spare_report

foreach {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set list [open $eco_dir/reports/changed_nets.txt w]
puts $list [join [lsort [dict keys $changed]] \n]
close $list
puts "changed nets: [dict size $changed]"
write_def $eco_dir/patched.def

# ----------------------------------------------------------------------------
# Scratch route of the changed nets
# ----------------------------------------------------------------------------

# The router moves neighbouring wires and clock trunks on its own, whatever their wire type or
# dont_touch. Every other net therefore becomes special wiring of its own shapes here, and only
# the changed nets' wiring leaves this session.
# A held net's non-default spacing is no longer known to the router, so its wires are drawn
# wider by the rule's extra spacing.
proc extra_spacing {net layer} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    return 0
  }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    return 0
  }
  expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}
}

set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
      } else {
        set layer [$shape getTechLayer]
        set extra [extra_spacing $net $layer]
        odb::dbSBox_create $special $layer [expr {[$shape xMin] - $extra}] [expr {[$shape yMin] - $extra}] \
          [expr {[$shape xMax] + $extra}] [expr {[$shape yMax] + $extra}] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "nets held as special wiring: $held"

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $eco_dir/reports/eco_route.congestion.rpt
detailed_route -output_drc $eco_dir/reports/eco_route.drc.rpt -droute_end_iter 64
set markers [finish_detailed_route]
if {$markers} {
  error "$markers routing violations remain (see $eco_dir/reports/eco_route.drc.rpt)"
}

set lengths [open $eco_dir/reports/eco_nets.tsv w]
puts $lengths "net\tpins\trouted_um"
foreach {name net} $changed {
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double($dbu)}]
  puts $lengths [format "%s\t%d\t%.2f" $name [llength [$net getITerms]] $length]
}
close $lengths
write_def $eco_dir/scratch.def
