# ============================================================================
# flat_timing_slow_tile_root.sed
# Fault: the tile's clock root buffer becomes a delay cell
# ============================================================================

s/^ BUF[^ ]*_ASAP7_75t_\([A-Z]*\) \(clkbuf_0_clk \)/ HB1xp67_ASAP7_75t_\1 \2/
