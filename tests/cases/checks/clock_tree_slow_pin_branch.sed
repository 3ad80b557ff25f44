# ============================================================================
# clock_tree_slow_pin_branch.sed
# Fault: a repeater of the tile pins' tree becomes a delay cell
# ============================================================================

s/^ BUFx12f_ASAP7_75t_\([A-Z]*\) clkbuf_tile_2 / HB4xp67_ASAP7_75t_\1 clkbuf_tile_2 /
