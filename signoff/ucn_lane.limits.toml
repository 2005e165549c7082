# ucn_lane.limits.toml: specification limits of the lane partition

kind  = "block"
kit   = "asap7"
cells = 48000                     # twice the 24,000-cell estimate

[limits]
ir_drop_pct = 1.0                 # lane share of the 3% per-rail budget

[routing]
top_layer = "M6"

[power]
corner = "SS"

# Functional clocks, uncertainty 8 ps hold and 3% of the period setup
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "adc_clk"
modes          = ["func"]
period_ns      = 8.138
uncertainty_ns = [0.008, 0.2442]

# Scan shift at 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# Throughput
[[goal]]
figure = "bench_round_cycles"
max    = 8.0

# Outline at 58% starting utilization of the frozen lane's logic (about
# 5,290 um2), with 2% for row and site rounding
[[goal]]
figure = "die_area_um2"
max    = 5400.0
