# ============================================================================
# cell_breakdown_spare_tie_split.sed
# Fault: a second spare tie named after its load
# ============================================================================

# Tie repair names the ties that it adds after a load; such a cell is no spare by name.
/ spare_00_tie_low (/{
p
s/ spare_00_tie_low (/ spare_00_nand2_57 (/
}
