# ============================================================================
# clock_tree_late_registers.sed
# Fault: the cell in front of the register tree's root becomes a delay cell
# ============================================================================

s/^ BUF[^ ]*_ASAP7_75t_\([A-Z]*\) clkbuf_tile_align_0 / HB4xp67_ASAP7_75t_\1 clkbuf_tile_align_0 /
