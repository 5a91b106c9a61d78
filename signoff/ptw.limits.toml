kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the estimate of 50,000

[limits]
ir_drop_pct = 3.0                   # static drop on each rail

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power

[power]
macro_mw.fakeram_256x128 = 5.0      # per splinter-cache way at full lookup rate
macro_mw.fakeram7_128x64 = 2.0      # per walk-cache macro at full lookup rate

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.038]

# PORT BUDGETS
[[timing.port]]
name = ["iotlb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["axi_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["inv_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_lookup_mps"
min = 800.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 5.0

# OUTLINE
# Frozen at RTL freeze: 52% utilization at about 3:2 gives a die of 264.87 x 177.12 um.
# It never grows.
[[goal]]
figure = "die_area_um2"
max = 46914.0
