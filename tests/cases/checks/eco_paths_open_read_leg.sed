# ============================================================================
# eco_paths_open_read_leg.sed
# Fault: the new read leg left off the read multiplexer
# ============================================================================

s/^    \.C2(eco_status_leg),$/    .C2(),/
