# ============================================================================
# cell_breakdown_used_unlisted.sed
# Fault: the change's table leaves out the spare that it wired in
# ============================================================================

/^spare_01_buf2\t/d
