kind = "block"
kit = "asap7"

# About 50,000 placed instances are planned, and the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"          # M8 and M9 carry power only

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.5 }

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_noc"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = "noc_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# PORT BUDGETS, SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# DRIVERS AND LOADS, EVERY MODE
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT
# One point every 28/N cycles, with N from 4 to 7 (143 to 250 M points/s at 1 GHz)
[[goal]]
figure = "bench_points_per_us"
min = 142.8

[[goal]]
figure = "point_rate_vs_peak"
value = "bench_points_per_us * 28 / (1000 * bench_mac_columns)"
min = 0.98

# OUTLINE
# Fixed at RTL freeze: 311.04 x 156.60 um, sized for 48% starting utilization
[[goal]]
figure = "die_area_um2"
min = 48708.5
max = 48709.0
