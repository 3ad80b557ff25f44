# bpe_top_eco: the top with the core-reset flag made in metal and vias, held to the top's limits
kind = "block"
kit = "asap7"

# ceiling: twice the top's own estimate of 14,000 cells
cells = 28000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# generated clocks, if any, keep the same uncertainty
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.035]

# streams: the consumer and producer sit across the cluster
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 3% at 1.25 times the power-virus power is 2.4% at the workload's power, and 2% at clock cells is 1.6%:
# 1.4% from the bumps to the tile's pins leaves the tile's clock cells 0.2% of their own
[limits]
ir_drop_pct = 1.4

# the SRAM models carry no power: each macro counts 3 mW, as if accessed every cycle
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 3.0

# 96 multiply-accumulates per cycle at three lanes, sustained in the workload run
[[goal]]
figure = "bench_macs_per_cycle"
min = 92.0


# outline frozen with the RTL: 120.258 x 1,083.780 um, the tile column with its strips and 6 um channels
[[goal]]
figure = "die_area_um2"
max = 130334
