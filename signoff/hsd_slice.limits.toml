# Harmonic-sum detector, slice partition
kind = "block"
kit = "asap7"

# Slice cells: 24,000 planned, ceiling twice that
cells = 48000

[timing]

# Core clock, functional and memory BIST
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# M7 is left to the top, M8 and M9 carry only power
[routing]
top_layer = "M6"

# Static IR drop: 3% per rail at 1.25 times the virus power for both levels together.
# The drop is linear in current, so the slice's 1.0% share at 1.25 times is 0.8% at the virus power.
[limits]
ir_drop_pct = 0.8

# The power virus is the IR workload
[power]
workload = "test=virus"

# Outline at 53% partition utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 24993
