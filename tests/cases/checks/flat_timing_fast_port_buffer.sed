# ============================================================================
# flat_timing_fast_port_buffer.sed
# Fault: a stronger buffer on the worst hold path's port
# ============================================================================

# m_axis_tdata[190] ends the worst hold path at FF, and the stronger buffer leaves that path
# between 0 and the margin, so that only the margin can reject it.
s/^ BUFx2_ASAP7_75t_\([A-Z]*\) \(rebuffer21160 \)/ BUFx6f_ASAP7_75t_\1 \2/
