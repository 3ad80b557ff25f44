# ============================================================================
# bpe_top.sdc
# Constraints of the block in both modes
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
# Clocks
# ----------------------------------------------------------------------------

# In shift both clock multiplexers pass scan_clk, so it is the only clock there.
if {$mode eq "shift"} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
} else {
  create_clock -name clk     -period 1176  [get_ports clk]
  create_clock -name reg_clk -period 10000 [get_ports reg_clk]
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  # shift: the clock multiplexers select scan_clk and every flop takes its scan input
  set_case_analysis 1 [get_ports test_mode]
  # shift: scan enable opens every clock gate
  set_case_analysis 1 [get_ports scan_en]
} else {
  # func: the clock multiplexers select clk and reg_clk, and the reset synchronizers are in use
  set_case_analysis 0 [get_ports test_mode]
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

# the memories have a typical view only
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late  1.10 -cell_delay $memories

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

set stream_inputs  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tdest[*] m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tvalid m_axis_tlast}]
set reg_inputs     [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs    [get_ports {reg_ack reg_rdata[*]}]
set resets         [get_ports {rst_n reg_rst_n}]

if {$mode eq "shift"} {

  # --------------------------------------------------------------------------
  # Shift: scan_clk
  # --------------------------------------------------------------------------

  # The tester drives and samples every port on scan_clk, resets included, since test mode
  # bypasses the reset synchronizers. It keeps 40% of the period on either side.
  set tester [at_mean_arrival scan_clk]

  set shift_inputs [concat $stream_inputs $reg_inputs $resets [get_ports scan_in[*]]]
  set_input_delay {*}$tester -max 4000 $shift_inputs
  set_input_delay {*}$tester -min 0    $shift_inputs

  set shift_outputs [concat $stream_outputs $reg_outputs [get_ports scan_out[*]]]
  set_output_delay {*}$tester -max 4000 $shift_outputs
  set_output_delay {*}$tester -min 0    $shift_outputs

} else {

  # --------------------------------------------------------------------------
  # Func: clk
  # --------------------------------------------------------------------------

  set core [at_mean_arrival clk]

  # input and output streams
  set_input_delay  {*}$core -max 530 $stream_inputs
  set_input_delay  {*}$core -min 0   $stream_inputs
  set_output_delay {*}$core -max 590 $stream_outputs
  set_output_delay {*}$core -min 0   $stream_outputs

  # scan ports, which stand still in func; the tester keeps 40% of the period as in shift
  set_input_delay  {*}$core -max 470 [get_ports scan_in[*]]
  set_input_delay  {*}$core -min 0   [get_ports scan_in[*]]
  set_output_delay {*}$core -max 470 [get_ports scan_out[*]]
  set_output_delay {*}$core -min 0   [get_ports scan_out[*]]

  # --------------------------------------------------------------------------
  # Func: reg_clk
  # --------------------------------------------------------------------------

  set register_port [at_mean_arrival reg_clk]

  # register port
  set_input_delay  {*}$register_port -max 4500 $reg_inputs
  set_input_delay  {*}$register_port -min 0    $reg_inputs
  set_output_delay {*}$register_port -max 4500 $reg_outputs
  set_output_delay {*}$register_port -min 0    $reg_outputs

  # --------------------------------------------------------------------------
  # Func: asynchronous inputs and crossings
  # --------------------------------------------------------------------------

  # Both resets assert at any time and are released through two-flop synchronizers, and the live
  # core reset also gates s_axis_tready and m_axis_tvalid. One core period bounds each such path.
  set_max_delay -ignore_clock_latency 1176 -from $resets
  # the resets are asynchronous, so no clock edge defines a hold check on them
  set_false_path -hold -from $resets

  # The register port hands req and ack through two-flop synchronizers and holds address, write
  # data and read data stable for the whole handshake, so a crossing needs only arrive within the
  # two cycles that a synchronizer takes. One core period bounds every crossing from clk to reg_clk.
  set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks reg_clk]
  # the same bound from reg_clk to clk
  set_max_delay -ignore_clock_latency 1176 -from [get_clocks reg_clk] -to [get_clocks clk]
  # clk to reg_clk: the clocks are unrelated, so no edge pair defines a hold check
  set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
  # reg_clk to clk: the clocks are unrelated, so no edge pair defines a hold check
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
}
