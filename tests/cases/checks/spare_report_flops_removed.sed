# ============================================================================
# spare_report_flops_removed.sed
# Fault: the top's spare flops of even-numbered clusters removed
# ============================================================================

# Cluster 20 holds the top's one spare flop of the register domain, so without the flops of
# even-numbered clusters its registers have none. The nets stay, so that only the flops go.
/^COMPONENTS /,/^END COMPONENTS/{
  /^ *- spare_[0-9]*[02468]_flop[0-9]* /d
}
