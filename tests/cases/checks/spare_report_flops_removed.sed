# ============================================================================
# spare_report_flops_removed.sed
# Fault: the top's spare flops of even-numbered clusters removed
# ============================================================================

# Spare flops stand about 40 um apart along the strips, so without every other one some
# registers lie twice that from a spare flop of their domain. The nets stay, so that only
# the flops go.
/^COMPONENTS /,/^END COMPONENTS/{
  /^ *- spare_[0-9]*[02468]_flop[0-9]* /d
}
