# ============================================================================
# spare_report_cluster_removed.sed
# Fault: every cell of the tile's spare cluster 20 removed
# ============================================================================

# Without cluster 20, cells in the middle of the tile lie up to about 20 um from the gates of
# every other cluster. Its nets stay, so that only the cells go.
/^COMPONENTS /,/^END COMPONENTS/{
  /^ *- spare_20_[a-z0-9_]* /d
}
