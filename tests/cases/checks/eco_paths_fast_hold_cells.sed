# ============================================================================
# eco_paths_fast_hold_cells.sed
# Fault: the hold cells after access_data[3] become SLVT
# ============================================================================

# The four hold cells lie on the worst hold path through _00142_ at FF in shift mode, which
# then lands between 0 and the margin, so that only the margin can reject it.
s/^ \(HB[134]xp67_ASAP7_75t_\)R \(hold3310[89] \|hold33110 \|\\u_register_file\/hold33148 \)/ \1SL \2/
