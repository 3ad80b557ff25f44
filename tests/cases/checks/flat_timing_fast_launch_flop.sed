# ============================================================================
# flat_timing_fast_launch_flop.sed
# Fault: a stronger flop at the start of the worst hold path
# ============================================================================

# The scan path from stored[139] to the SI of stored[156] in the input slice's second entry is
# the worst hold path at FF. The stronger flop launches it early enough to leave it between 0
# and the margin, so that only the margin can reject it.
s/^ SDFHx1_ASAP7_75t_R \(\\u_stream_slice\/g_entry\[1\]\.stored\[139\]\$_DFF_P_ \)/ SDFHx4_ASAP7_75t_R \1/
