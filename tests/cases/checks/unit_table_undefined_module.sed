# ============================================================================
# unit_table_undefined_module.sed
# Fault: the section of the constant unit's multiplier left out
# ============================================================================

/^=== bpe_fp32_mul ===$/,/^=== /{
  /^=== bpe_fp32_mul ===$/d
  /^=== /!d
}
