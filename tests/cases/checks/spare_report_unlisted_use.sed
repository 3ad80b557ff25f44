# ============================================================================
# spare_report_unlisted_use.sed
# Fault: a spare wired into the logic but not listed as used
# ============================================================================

# Cluster 70's NAND2 takes input A from a register-file net instead of its tie, as a change
# would, while the change's table of used spares leaves it out.
/^NETS /,/^END NETS/{
  s/ ( spare_70_nand2 A )//
  s/^\(    - u_register_file\/_0041_ \)/\1( spare_70_nand2 A ) /
}
