# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location after placement
# ============================================================================

source flow/common.tcl

open_checkpoint 4_place

set_dont_use [concat $layout_dont_use $level_dont_use]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

proc microns {value} {
  expr {$value / double($::dbu)}
}

# net on an instance pin, made if the pin has none
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A net left without loads goes, with its driver if that is a tie cell or a buffer, and then
# the buffer's input net in turn.
proc remove_unloaded {net} {
  if {[llength [net_loads $net]] || [llength [$net getBTerms]]} return
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} return
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded $input
    }
  }
  odb::dbNet_destroy $net
}

# The output port stays behind its buffer, whose input leaves the tie cell for the chain.
proc drive_output {port net} {
  set driver [net_driver [port_net $port]]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "$port is not driven by a port buffer"
  }
  set buffer [$driver getInst]
  set old [[$buffer findITerm A] getNet]
  move_pin $buffer A $net
  if {$old ne "NULL"} {
    remove_unloaded $old
  }
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Columns of column_width, from west to east or east to west, taken south to north and north
# to south in turn.
set column_width 4.0

proc snake {insts {eastward 1}} {
  set items {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend items [list $inst [expr {int(floor($x / $::column_width))}] $y]
  }
  set ordered {}
  set columns [lsort -integer -unique [expr {$eastward ? "-increasing" : "-decreasing"}] \
    [lmap item $items { lindex $item 1 }]]
  set upward 1
  foreach column $columns {
    set members [lsearch -all -inline -index 1 -integer $items $column]
    set members [lsort -real -index 2 [expr {$upward ? "-increasing" : "-decreasing"}] $members]
    lappend ordered {*}[lmap item $members { lindex $item 0 }]
    set upward [expr {!$upward}]
  }
  return $ordered
}

# count groups of consecutive items, their sizes within one of each other
proc split_even {items count} {
  set groups {}
  set total [llength $items]
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set end [expr {($index + 1) * $total / $count}]
    lappend groups [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $groups
}

proc by_height {insts order} {
  set items [lmap inst $insts { list $inst [lindex [centre $inst] 1] }]
  lmap item [lsort -real -index 1 $order $items] { lindex $item 0 }
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Scan flops are the ones with a scan input; the synchronizers kept their plain flops, so
# no chain can hold or end on one.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [$inst findITerm SI] ne "NULL"} {
    lappend scan_flops $inst
  }
}
puts "scan flops: [llength $scan_flops]"

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Each chain is a list of elements in shift order; a lockup latch is "latch NAME".
set chains {}

# Tile: the flops fall into bands of equal count from south to north, one band a chain,
# each stitched in columns from the west edge, where scan_in lies, to the east, where
# scan_out lies.
proc stitch_tile {} {
  set bands [split_even [by_height $::scan_flops -increasing] $::scan_chains]
  set chain 0
  foreach band $bands {
    set order [snake $band]
    set previous [port_net scan_in\[$chain\]]
    foreach flop $order {
      move_pin $flop SI $previous
      set previous [pin_net $flop QN]
    }
    drive_output scan_out\[$chain\] $previous
    lappend ::chains $order
    incr chain
  }
}

# A lockup latch, open while the clock of the last flop of one tree is low, holds that flop's
# output for half a period, so that the next tree may clock later by up to that much. It
# stands at the given place, where the next tree's first scan input is.
set lockup_cell DLLx1_ASAP7_75t_L
set lockup_count 0

proc lockup_latch {flop place} {
  set latch [odb::dbInst_create $::block [[ord::get_db] findMaster $::lockup_cell] scan_lockup_$::lockup_count]
  incr ::lockup_count
  [$latch findITerm D]   connect [pin_net $flop QN]
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  lassign $place x y
  $latch setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $latch setPlacementStatus PLACED
  return $latch
}

proc tile_of {inst} {
  regexp {g_tile\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> tile
  return $tile
}

# Out along the half of the flops on the given height's side, from west to east, and back
# along the other half, from east to west, so that both ends lie in the west.
proc loop {insts height} {
  lassign [split_even [by_height $insts -increasing] 2] south north
  set median [lindex [centre [lindex $north 0]] 1]
  if {$height >= $median} {
    return [concat [snake $north 1] [snake $south 0]]
  }
  concat [snake $south 1] [snake $north 0]
}

# Top: the top's flops fall into one eighth per tile row, north to south as the tiles. Chain
# k runs from scan_in[k] out and back through the core flops of its eighth, then through its
# register port flops, whose inputs a core port can't reach within the crossing's bound, then
# through tile k's own chains in series to scan_out[k]. A lockup latch stands wherever the
# chain leaves one clock tree for another: core to register port, and top to tile.
proc stitch_top {} {
  set register_flops {}
  foreach cell [all_registers -clock reg_clk -cells] {
    lappend register_flops [sta::sta_to_db_inst $cell]
  }
  set tiles {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] in $::level_blocks} {
      dict set tiles [tile_of $inst] $inst
    }
  }

  set groups [split_even [by_height $::scan_flops -decreasing] $::scan_chains]
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set tile  [dict get $tiles $chain]
    set core  {}
    set register {}
    foreach flop [lindex $groups $chain] {
      if {$flop in $register_flops} {
        lappend register $flop
      } else {
        lappend core $flop
      }
    }

    # Only chains 0 and 1 pass into the register domain; a register flop elsewhere, such as a
    # spare placed too far south, would need a lockup latch of its own.
    if {[llength $register] && $chain > 1} {
      error "chain $chain holds [llength $register] register domain flops, which would need a lockup latch of their own"
    }

    set port [$::block findBTerm scan_in\[$chain\]]
    lassign [$port getFirstPinLocation] found port_x port_y
    set runs [list [loop $core [microns $port_y]] [snake $register 0]]

    set tile_pin [$tile findITerm scan_in\[0\]]
    lassign [$tile_pin getAvgXY] found pin_x pin_y
    set beside_tile [list [microns [expr {$pin_x - 2 * $::dbu}]] [microns $pin_y]]

    set order {}
    set previous [port_net scan_in\[$chain\]]
    set last NULL
    foreach run $runs {
      if {![llength $run]} continue
      if {$last ne "NULL"} {
        set latch [lockup_latch $last [centre [lindex $run 0]]]
        lappend order "latch [$latch getName]"
        set previous [pin_net $latch Q]
      }
      foreach flop $run {
        move_pin $flop SI $previous
        set previous [pin_net $flop QN]
        lappend order $flop
        set last $flop
      }
    }

    set latch [lockup_latch $last $beside_tile]
    lappend order "latch [$latch getName]"
    set old [$tile_pin getNet]
    move_pin $tile scan_in\[0\] [pin_net $latch Q]
    if {$old ne "NULL"} {
      remove_unloaded $old
    }
    drive_output scan_out\[$chain\] [pin_net $tile scan_out\[5\]]
    lappend order "tile [$tile getName]"
    lappend ::chains $order
  }
}

if {[llength $level_blocks]} {
  stitch_top
} else {
  stitch_tile
}

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

# Each element keeps its chain and position in the database, and each flop the run of flops
# between two other elements that it belongs to, for the scan order of the clock tree stage.
# The report has one line an element, in shift order: chain, position, kind and instance.
file mkdir $build_dir/reports
set file [open $build_dir/reports/5_stitch.chains.tsv w]
puts $file "chain\tposition\tkind\tinstance"
set chain 0
set run 0
foreach order $chains {
  set position 0
  set flops 0
  foreach element $order {
    if {[llength $element] == 2} {
      lassign $element kind name
      set inst [$block findInst $name]
      incr run
    } else {
      set kind flop
      set inst $element
      set name [$inst getName]
      if {[$inst findITerm SI] eq "NULL"} {
        error "chain $chain holds $name, which has no scan input"
      }
      odb::dbIntProperty_create $inst scan_run $run
      incr flops
    }
    odb::dbIntProperty_create $inst scan_chain $chain
    odb::dbIntProperty_create $inst scan_position $position
    puts $file "$chain\t$position\t$kind\t$name"
    incr position
  }
  puts "chain $chain: $flops flops of the level, [expr {$position - $flops}] other elements"
  incr chain
  incr run
}
close $file

set sizes [lmap order $chains { llength [lsearch -all -not -glob $order {* *}] }]
if {[tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes] > 1} {
  error "chains differ by more than one flop: $sizes"
}

# ----------------------------------------------------------------------------
# Input port buffers
# ----------------------------------------------------------------------------

# Every input but the clocks that meets logic gets a buffer beside its pin, so that no gate
# is driven straight from outside; registers may take a port directly.
set port_buffer_cell BUFx2_ASAP7_75t_L
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] in $clock_ports} continue
  set bare 0
  foreach load [net_loads $net] {
    set master [[$load getInst] getMaster]
    if {![$master isSequential] && ![string match BUF* [$master getName]]} {
      set bare 1
    }
  }
  if {!$bare} continue
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -location [list [microns $x] [microns $y]] \
    -buffer_name port_buffer -net_name port_net
  incr buffered
}
puts "input ports given a buffer: $buffered"

# Later repairs keep these buffers, and leave out the repair of crosstalk, which sign-off
# does not judge and which buffered 15,000 nets into and over the tiles at the top.
keep_input_buffers

# ----------------------------------------------------------------------------
# Scan enable tree, legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_electrical_limits
detailed_placement
check_placement
check_macros
global_connect
check_supplies

# the scan enable tree: buffers and the largest fanout of its nets
set tree_nets [list [[$block findBTerm $scan_enable_port] getNet]]
set tree_buffers 0
set fanout 0
while {[llength $tree_nets]} {
  set net [lindex $tree_nets 0]
  set tree_nets [lrange $tree_nets 1 end]
  set loads [net_loads $net]
  set fanout [expr {max($fanout, [llength $loads])}]
  foreach load $loads {
    if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
      lappend tree_nets [[[$load getInst] findITerm Y] getNet]
      incr tree_buffers
    }
  }
}
puts "scan enable tree: $tree_buffers buffers, largest fanout $fanout"

estimate_parasitics -placement
check_constrained $build_dir/reports/5_stitch.constrained.rpt
report_stage 5_stitch

save_checkpoint 5_stitch
