# Correlator tile: the specification's limits for the hardened partition.
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.060]

# One timing position per 138 core cycles at 7.68 Msps, at the tile's own ports
[[goal]]
figure = "bench_position_cycles"
max = 138

# Outline at the specification's 62% starting utilization of the scan netlist
[[goal]]
figure = "die_area_um2"
max = 7500
