# ============================================================================
# bpe_tile_open_output.sdc
# Tile constraints that leave one output without a delay
# ============================================================================

source constraints/bpe_tile.sdc

unset_output_delay -clock clk [get_ports res_valid]
