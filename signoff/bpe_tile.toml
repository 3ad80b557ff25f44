# ============================================================================
# bpe_tile.toml
# Sign-off configuration of the gradient tile
# ============================================================================

include = "signoff/bpe_tile.limits.toml"
design  = "designs/bpe_tile.json"

[files]
synth = "build/bpe_tile/synth/bpe_tile.v"
def   = "build/bpe_tile/final/bpe_tile.def"
gds   = "build/bpe_tile/final/bpe_tile.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bpe_tile.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/bpe_tile.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The ready outputs are the enable register gated by rst_n, so the top's
# assertion logic sees them late in the cycle.
[[timing.port]]
name      = ["grad_ready", "opnd_ready", "wt_ready"]
modes     = ["func"]
output_ns = [0.0, 0.235]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = ["grad_ready", "opnd_ready", "wt_ready"]
modes     = ["shift"]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# Every other port is registered on both sides, and the top's wire takes
# the rest of the cycle (specification, section 10).
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.706]
output_ns = [0.0, 0.706]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# sustained matrix rows with random operands in every cycle
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
