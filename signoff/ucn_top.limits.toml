# ucn_top.limits.toml: specification limits of the top level

kind  = "block"
kit   = "asap7"
cells = 88000                     # twice the top's planned 44,000 cells of its own logic: the
                                  # 16,000-cell estimate of the requirements, corrected at RTL
                                  # freeze to the measured Gram engine, chain path and lane-sum chain

[limits]
ir_drop_pct = 2.0                 # top share of the 3% per-rail budget

[routing]
top_layer = "M7"

[power]
corner                   = "SS"
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeregfile_64x64 = 1.5

# Functional clocks, uncertainty 8 ps hold and 3% of the period setup
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name           = "adc_clk"
modes          = ["func"]
period_ns      = 8.138
uncertainty_ns = [0.008, 0.2442]

[[timing.clock]]
name           = "chain_rx_clk"
modes          = ["func"]
period_ns      = 2.56
uncertainty_ns = [0.008, 0.0768]

[[timing.clock]]
name           = "chain_tx_clk"
modes          = ["func"]
period_ns      = 2.56
uncertainty_ns = [0.008, 0.0768]

# Scan shift at 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# Port budgets by interface
[[timing.port]]
name     = "sample_*"
modes    = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name     = "link_rx_*"
modes    = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name      = "link_tx_*"
modes     = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 1.1]
output_ns = [0.0, 1.0]

[[timing.port]]
name      = "est_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Throughput and chain latency
[[goal]]
figure = "bench_round_cycles"
max    = 8.0

[[goal]]
figure = "bench_gram_cycles"
max    = 5.0

[[goal]]
figure = "bench_passthrough_ns"
max    = 40.0

# Outline at 1.6:1: eight lanes at their 58% outline with 12 um channels,
# the spine, and an east strip that holds the memories with their halos and
# the top's own logic at 58% above the 10% keep-out (about 388 x 242 um)
[[goal]]
figure = "die_area_um2"
max    = 94000.0
