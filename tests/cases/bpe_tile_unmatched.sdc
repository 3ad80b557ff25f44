# ============================================================================
# bpe_tile_unmatched.sdc
# Tile constraints with an exception that matches nothing
# ============================================================================

source constraints/bpe_tile.sdc

# no port of the tile has this name
set_false_path -to [get_ports res_ack]
