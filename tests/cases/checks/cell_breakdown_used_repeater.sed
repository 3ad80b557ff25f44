# ============================================================================
# cell_breakdown_used_repeater.sed
# Case: a change repeats input a on cluster 01's BUFx2
# ============================================================================

s/spare_01_buf2 (\.A(spare_01_low), \.Y())/spare_01_buf2 (.A(a), .Y(a_repeated))/
