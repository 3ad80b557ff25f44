# bpe_tile: the gradient tile, a hardened partition placed eight times
kind = "block"
kit = "asap7"

# ceiling: twice the tile's estimate of 24,000 cells
cells = 48000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# generated clocks, if any, keep the same uncertainty
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.035]

[routing]
top_layer = "M5"
top_supply_layer = "M6"

# 3% at 1.25 times the power-virus power is 2.4% at the workload's power: 0.4% inside the tile, 1.4% above it
[limits]
ir_drop_pct = 0.4

# fixed latency, measured at the tile's ports by the tile's bench
[[goal]]
figure = "bench_tile_latency"
max = 13

# outline frozen with the RTL: 64.692 x 129.384 um, twice as tall as wide at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 8371
