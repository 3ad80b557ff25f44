# ============================================================================
# bpe_top.tcl
# Layout settings of the block
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set level_memories   {fakeram_256x64 fakeram7_256x32}
set level_blocks     {bpe_tile}
set level_blackboxes {bpe_tile}

# SLVT stays out until a path needs it (at most 32% of the cells may be SLVT)
set level_dont_use   {*_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Eight tiles in one column, tile 0 at the north, west edges aligned.
set tile_count         8
set channel            6.0
set channel_max        10.0
set block_orientation  R0

# From west to east: room for the stream pins to climb to M6, the memory column with its pins
# facing east, the west strip's logic, the tiles and the east strip's logic. The strips hold
# about 1,000 um2 (west) and 1,200 um2 (east) of cells, most of it in the middle 250 um beside
# the stream pins, which 15 um of width hold at under 35%.
set core_margin        1.08
set pin_climb          4.32

# Three bump columns at 50 um pitch need 2 x 50 um plus a pad (116 um). The outer columns'
# six M9 straps span 6 x 2 um + 5 x 1.2 um = 18 um and must stay inside the core, so the
# block is at least 2 x 50 + 18 + 2 x 1.08 = 120.16 um wide.
set block_width_min    120.16
set west_logic         15.12
set east_logic         15.12
set memory_orientation MY

# memories by tile row: each tile's saved memory, and the weight and statistics memories in
# the middle four rows beside the saved memory
set saved_pattern      {g_saved\[(\d+)\]}
set extra_memories {
  2 {g_weight\[0\]}
  3 {g_weight\[1\]}
  4 {g_weight\[2\]}
  5 {u_statistics_sram}
}
set memory_gap         4.32

# Stream and register ports in the middle 250 um of the west and east edges, all pins on M6,
# which crosses the memories; tile k's scan pins beside tile k.
set pin_layer          M6
set pin_spacing        4
set stream_span        250.0
set west_middle        {clk reg_clk scan_clk rst_n reg_rst_n test_mode scan_en s_axis_* reg_*}
set east_middle        {m_axis_*}

set tap_distance       25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Strips with M1 and M2 rails and M5 and M6 straps, M7 straps over the whole block joining
# the tiles' M6 pins, and M8 and M9 for power alone under the bump array; neither carries
# signals. The memory column is the densest power of the block (3 mW in each 702 um2 macro).
# With two bump columns 13 to 30 um east of it, M8 pairs every 10 um and M9 straps 1.6 um
# wide, sign-off read 1.59% on VDD and 1.63% on VSS at the memories, over the top's 1.4%, and
# M8 pairs every 5.4 um were needed. M9 is at most 2 um wide, so each bump column has three
# VDD and three VSS straps of 2 um in turn, 1.2 um apart, and a pad joins the straps of its
# net. The array has as many columns and rows as fit a whole pad inside the die, which puts
# a third column over the memories.
set grid_pin_layers  {}
set grid_straps {
  M5 {width 0.120 spacing 0.072 pitch 5.400  offset 1.000}
  M6 {width 0.288 spacing 0.096 pitch 5.400  offset 1.000}
  M7 {width 0.544 spacing 0.128 pitch 5.400  offset 1.000}
  M8 {width 1.600 spacing 1.000 pitch 5.400  offset 2.000}
}
set grid_connects    {{M1 M2} {M2 M5} {M5 M6} {M6 M7} {M7 M8} {M8 M9}}
set grid_cut_pitches {
  {M6 M7} 0.078
  {M8 M9} 0.114
}

# bumps: 50 um pitch, VDD and VSS alternating along rows and columns, 16 um pads on M9 straps
set bump_pitch       50.0
set bump_pad         16.0
set bump_strap_width 2.000
set bump_strap_count 3
set bump_strap_gap   1.200

# power of each macro in the placed design's drop estimate, in W: the memories as sign-off
# counts them, the tile as its own sign-off run measured it
set macro_power {
  fakeram_256x64  3.0e-3
  fakeram7_256x32 3.0e-3
  bpe_tile        8.3e-3
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_enable_port  scan_en
set scan_chains       8
set unscanned_modules {bpe_sync bpe_reset_sync}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# The top needs about 80 clusters for its reach, so each holds two inverters, a NAND2 and a
# NOR2, and one more gate of the mix in turn. A cluster with a flop also holds an AO22 and an
# AOI22, which a clock-gated, reset register needs beside it. The places and flops are in
# spares_bpe_top.tcl.
set spare_gates {
  inv0  INVx1     inv1  INVx1     nand2 NAND2x1   nor2  NOR2x1
}
set spare_rotation {
  ao21  AO21x1    ao22  AO22x1    aoi22 AOI22xp5  oa21  OA21x2
  xor2  XOR2x1    buf2  BUFx2     buf4  BUFx4     hold  HB1xp67
}
set spare_flop_gates {
  ao22  AO22x1    aoi22 AOI22xp5
}
set spare_clock_roots {
  core     u_core_clock_mux/u_cell/Y
  register u_register_clock_mux/u_cell/Y
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers    M2-M7
set clock_layers     M4-M7
set place_density    0.55

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Hold margins in ps at the clock tree, on global routes and on the routed wires. The final
# extraction, read for each scene as sign-off reads it, gave the routed hold slack at FF 3 ps
# below the repair's own, so the last repair keeps 5 ps, that difference and 1 ps more.
set hold_margin_tree   5
set hold_margin_global 5
set hold_margin_routed 9

# The last hold repair reads sign-off's extraction (flow/signoff_hold.tcl). On the same
# parasitics the layout tool's timer read the worst hold path 0.4 ps better than sign-off's
# timer. Timed flat, the stream inputs' port delays count from the mean over the tiles' flops
# too, which put their hold in shift at FF 2.3 ps below the top's own (+1.0 against +3.3 ps,
# run checks_1_3a). The repair keeps 5 ps, both differences and 1.3 ps more.
set hold_margin_signoff 9

# Before routing, the repair padded ends that already met the margin as well: on global
# routes it took the input slice's registers from a median hold slack of 14 ps to 54 ps, with
# 3,229 delay cells. Only the ends that miss the margin are repaired now.
set hold_misses_only   1

# On global routes the setup repair sized 3,700 cells for four ends that missed by 55 ps, and
# the faster short paths then took 1,500 hold cells within the same repair.
set setup_few_cells    1

# The stream inputs' registers need about 40 ps of hold delay each, and the two entries of the
# input slice share each port: the delay goes on the port's net.
set input_port_delay   1

# The repairs estimate wires by the extraction rules. By the platform's single value
# (32 ohm/um) they buffered the long links for more than the 24 ohm/um of the layers that the
# links were routed on. Global placement keeps the platform's value: placed on the rules, the
# design took a tree of 483 buffers where it had 317, and the tiles' pins came 50 ps later.
set estimate_rules     1
