# ============================================================================
# bpe_top_eco.toml
# Sign-off configuration of the top's core-reset flag ECO
# ============================================================================

include  = ["signoff/bpe_top_eco.limits.toml", "signoff/bpe_top.bumps.toml"]
design   = "designs/bpe_top_eco.json"
patience = 4

# the ECO's layout folder; another can be judged with -D eco_layout=FOLDER
[vars]
eco_layout = "build/bpe_top_eco"

[files]
synth = "build/bpe_top_eco/synth/bpe_top.v"
def   = "$eco_layout/final/bpe_top.def"
gds   = "$eco_layout/final/bpe_top.gds"

# ----------------------------------------------------------------------------
# Frozen base layers
# ----------------------------------------------------------------------------

# Release 1.4's final top, rebuilt from the repository. The change uses spare cells and
# new metal only, so every cell keeps its master and place, and the tree, the ports, the
# pins and the outline stay as they were.
[frozen]
start  = "build/bpe_top/final/bpe_top.def"
keep   = ["base_layers", "clock_tree", "ports", "pins", "outline"]
reason = "metal-only change of release 1.5 on release 1.4's top"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bpe_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/bpe_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ----------------------------------------------------------------------------
# Macros and the hardened tile
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "bpe_tile"
lef  = "build/bpe_tile/final/bpe_tile.lef"
gds  = "build/bpe_tile/final/bpe_tile.gds"
lib  = { slow = "build/bpe_tile/final/bpe_tile_slow.lib", typical = "build/bpe_tile/final/bpe_tile_typical.lib", fast = "build/bpe_tile/final/bpe_tile_fast.lib" }

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# scan ports in functional mode are held by case analysis but keep a budget
[[timing.port]]
name      = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

# shift runs at 100 MHz, and the tester's budget is 40% of its period each way
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_port.request", "u_register_file.acknowledge"]
reason = "four-phase request and acknowledge, each through two flops"

[[crossing]]
scheme   = "qualified"
from     = ["u_register_port.access_write", "u_register_port.access_address", "u_register_port.access_data", "u_register_file.read_data"]
gated_by = ["u_register_file.u_request_sync.second_stage", "u_register_port.u_acknowledge_sync.second_stage"]
reason   = "address, write data and read data stay stable while the handshake that qualifies them is high"

# A chain that holds register-domain flops enters its tile from a lockup
# latch on reg_clk. The tile takes scan_in only in shift mode, when both
# domains run on scan_clk.
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["scan_lockup_*"]
to     = ["g_tile[*].u_tile.scan_in"]
reason = "scan path, used only in shift mode, where both domains are clocked by scan_clk"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "reg_rst_n"]
reason = "each reset asserts asynchronously and is released through its own two-flop synchronizer"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "bpe_tile/scan_in[0]" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan; each tile's first chain then starts at the lockup latch after the top's part of the chain, not at the top's scan_in pin, and the tile reads it only with scan_en at 1"

# lockup latches where a chain passes between the top's clock tree and a tile's
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, transparent while the clock is low"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# the sustained matrix workload with every memory read each cycle, from the
# first data beat accepted to the last result beat
[power]
workload = "test=workload"
from_ns  = "workload_from_ns"
to_ns    = "workload_to_ns"

# ----------------------------------------------------------------------------
# Committed files that the flow rebuilds
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "signoff/bpe_top.bumps.toml"
built     = "build/bpe_top/bumps.toml"
