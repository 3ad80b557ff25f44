# ============================================================================
# bpe_tile.sdc
# Constraints of the gradient tile in both modes
# ============================================================================

# Times in ps, capacitances in fF. SIGNOFF_MODE selects func (default) or shift.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The one clock port carries the core clock in func and the scan clock in shift.
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1176
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  # shift: every flop takes its scan input and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
} else {
  # func: scan enable is held low, so flops take their data inputs
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The top drives every west port from one register stage in the middle of its west strip and
# collects every east port in one register stage in the middle of its east strip, up to about
# 480 um away (half the column plus the way into the strip). That wire needs the clock-to-output
# time (about 60 ps at SS), 480 um of repeated M5 at 46 ps per 100 um (220 ps), 5% derate and
# the top's share of the skew across the block (100 ps less the tile's 80 ps): about 320 ps,
# so the top keeps 60% of the period (706 ps) on either side. Every tile port is registered
# behind at most a buffer, its enable on a clock gate, which needs under 150 ps of the 435 ps
# left after the uncertainty.
#
# The three west ready outputs are the tile's enable, the AND of its enable register and rst_n,
# so rst_n reaches them through one gate. Their reader stands in the west strip beside the tile,
# so the top keeps 20% (235 ps) on them, which leaves that path 200 ps inside the tile.
source /opt/signoff/sdc.tcl
set core        [at_mean_arrival clk]
set top_share   [expr {round(0.60 * $period)}]
set ready_share [expr {round(0.20 * $period)}]

# gradient, operand and weight links
set west_inputs [get_ports {grad_valid grad_data[*] grad_last grad_pass grad_mode[*]
                            opnd_valid opnd_data[*] opnd_scale[*]
                            wt_valid wt_data[*]}]
set_input_delay {*}$core -max $top_share $west_inputs
set_input_delay {*}$core -min 0          $west_inputs

set west_outputs [get_ports {grad_ready opnd_ready wt_ready}]
set_output_delay {*}$core -max $ready_share $west_outputs
set_output_delay {*}$core -min 0            $west_outputs

# result link
set_input_delay {*}$core -max $top_share [get_ports res_ready]
set_input_delay {*}$core -min 0          [get_ports res_ready]

set east_outputs [get_ports {res_valid res_data[*] res_keep[*] res_last}]
set_output_delay {*}$core -max $top_share $east_outputs
set_output_delay {*}$core -min 0          $east_outputs

# synchronized core reset, which also gates the tile's enable and so reaches every stage's
# clock gate within the tile's share
set_input_delay {*}$core -max $top_share [get_ports rst_n]
set_input_delay {*}$core -min 0          [get_ports rst_n]

# scan chains, which the top links to its own chains beside the tile
set_input_delay  {*}$core -max $top_share [get_ports scan_in[*]]
set_input_delay  {*}$core -min 0          [get_ports scan_in[*]]
set_output_delay {*}$core -max $top_share [get_ports scan_out[*]]
set_output_delay {*}$core -min 0          [get_ports scan_out[*]]
