# ============================================================================
# clock_tree_weak_leaf.sed
# Fault: the tile's first leaf clock buffer becomes a delay cell
# ============================================================================

0,/^ BUF[^ ]*_ASAP7_75t_\([A-Z]*\) \(clkbuf_leaf_\)/s// HB4xp67_ASAP7_75t_\1 \2/
