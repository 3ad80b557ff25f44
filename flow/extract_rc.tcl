# ============================================================================
# extract_rc.tcl
# A routed DEF extracted in OpenROAD, as sign-off extracts the final layout
# ============================================================================

# Run by openroad from the project's root, with LEVEL, EXTRACT_DEF (the routed layout) and
# EXTRACT_SPEF (the parasitics to write); see extract_as_signoff in flow/common.tcl.
source flow/common.tcl

foreach variable {EXTRACT_DEF EXTRACT_SPEF} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
}
extract_def_in_openroad $::env(EXTRACT_DEF) $::env(EXTRACT_SPEF)
puts "extracted $::env(EXTRACT_DEF) to $::env(EXTRACT_SPEF)"
