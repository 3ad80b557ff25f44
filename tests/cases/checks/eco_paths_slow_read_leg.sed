# ============================================================================
# eco_paths_slow_read_leg.sed
# Fault: a delay cell before the old bit-3 read leg
# ============================================================================

s/^ BUFx2_ASAP7_75t_R \(rebuffer21241 \)/ HB4xp67_ASAP7_75t_R \1/
