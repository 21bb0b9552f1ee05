# Rockjumper-FPP top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 30000                      # twice the top's planned 15,000

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_256x256 = 7.0

[timing]
max_delay_ns = 1.0

# Functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan shift at 100 MHz on every clock pin
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "apb_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Port budgets
[[timing.port]]
name = "rx_word*"
modes = ["func"]
input_ns = [0.1, 0.9]

[[timing.port]]
name = "rx_valid*"
modes = ["func"]
input_ns = [0.1, 0.9]

[[timing.port]]
name = "axis_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Throughput of the sustained workload
[[goal]]
figure = "bench_rx_words_lost"
max = 0

[[goal]]
figure = "bench_readout_beats_per_kcycle"
min = 1000

# Outline at RTL freeze: the L box that the slice at 53% gives
# (slice 185.49 x 123.66 um, two slices and their channels per half width,
# a slice and its bands per half height: about 786.0 x 347.8 um)
[[goal]]
figure = "die_area_um2"
max = 273400
