# ============================================================================
# tile_latency_longer_pass2.sed
# Fault: the elementwise path gets one more stage
# ============================================================================

s/^\(\s*localparam int TILE_LATENCY\s*=\s*\)12;/\113;/
