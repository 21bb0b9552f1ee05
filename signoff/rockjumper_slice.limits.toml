# Rockjumper-FPP slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000                      # twice the slice's planned 25,000

[limits]
ir_drop_pct = 1.0                  # the slice's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram_256x128 = 4.0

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

# Outline at RTL freeze: the 3:2 slice at 53% of its routed cell, tap and
# macro area (11,639 um2), on whole row pairs: 185.49 x 123.66 um or less
[[goal]]
figure = "die_area_um2"
max = 22940
