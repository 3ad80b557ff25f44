# ============================================================================
# bpe_tile.tcl
# Layout settings of the gradient tile
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set level_memories   {}
set level_blocks     {}
set level_blackboxes {}

# SLVT stays out until a path needs it (at most 32% of the cells may be SLVT)
set level_dont_use   {*_ASAP7_75t_SL}

# the longer search for area, which the tile's cell-area target needs
set level_synthesis_effort high

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die twice as tall as wide; the cells of the scan netlist and the taps fill 58% of the core.
set utilization      0.58
set aspect_ratio     2.0
set core_margin      1.08

# Ports on M4 along the west and east edges, every third track.
set pin_layer        M4
set pin_spacing      3

# Lane l's weight pins stand at the height of lane l's band, lane 0 at the south.
set weight_pattern   {wt_data[%d]}
set west_middle      {clk rst_n scan_en scan_in[*] grad_* opnd_* wt_valid wt_ready}
set east_middle      {res_* scan_out[*]}
set middle_share     0.40

set tap_distance     25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2, straps on M5 and M6, pins on M6 for the top's M7 straps. With M5 straps
# every 5.4 um, clock leaf buffers standing several abreast on one rail in the middle of the
# tile dropped 1.9 mV (0.27%), over the 0.2% that the tile's clock cells may take. At 2.7 um
# the drop of the placed tile halves, and a strap pair takes 0.31 um of each 2.7 um of M5.
set grid_pin_layers  {M6}
set grid_straps {
  M5 {width 0.120 spacing 0.072 pitch 2.700 offset 1.000}
  M6 {width 0.288 spacing 0.096 pitch 5.400 offset 1.000}
}
set grid_connects    {{M1 M2} {M2 M5} {M5 M6}}
set grid_cut_pitches {}

# no macros in the placed design's drop estimate
set macro_power      {}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_enable_port  scan_en
set scan_chains       6
set unscanned_modules {bpe_sync bpe_reset_sync}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# Every cluster holds each gate of the mix; the places and flops are in spares_bpe_tile.tcl.
set spare_gates {
  inv0  INVx1     inv1  INVx1     nand2 NAND2x1   nor2  NOR2x1
  ao21  AO21x1    ao22  AO22x1    aoi22 AOI22xp5  oa21  OA21x2
  xor2  XOR2x1    buf2  BUFx2     buf4  BUFx4     hold  HB1xp67
}
set spare_rotation   {}
set spare_flop_gates {}
set spare_clock_roots {core clk}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# lane l's cells in the west part of band l, found by the start of their names as the layout
# writes them
set lane_pattern     {g_lane\[%d\].u_lane/}
set lane_band_width  0.50

# Stage A reads 192 bits of byte products from the three lanes' stage-1 registers in one
# stage, and lanes 0 and 2 lie about 42 um apart, so its cells stand level with lane 1: x0 y0
# x1 y1 of its region as shares of the core. With the region against the bands, the lanes'
# clock leaf buffers had no room beside lane 1 and stood abreast at the region's corners,
# where the drop on VSS reached 0.33%; a tenth of the core's width stays free beside the bands.
set stage_a_pattern  {u_elementwise/g_element\[%d\].u_stage_a/}
set stage_a_region   {0.60 0.25 1.00 0.75}

set signal_layers    M2-M5
set clock_layers     M4-M5
set place_density    0.64

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# hold margins in ps at the clock tree, on global routes and on the routed wires
set hold_margin_tree   10
set hold_margin_global 10
set hold_margin_routed 5

# The tile's hold on sign-off's extraction met 10 ps at FF in release 1.1; no repair reads it
# again, and the tile stays as it was (0 leaves the step out).
set hold_margin_signoff 0
set hold_misses_only   0
set setup_few_cells    0
set estimate_rules     0
set input_port_delay   0
