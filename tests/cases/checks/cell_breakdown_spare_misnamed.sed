# ============================================================================
# cell_breakdown_spare_misnamed.sed
# Fault: a spare gate loses the underscore after spare
# ============================================================================

s/ spare_01_xor2 (/ spare01_xor2 (/
