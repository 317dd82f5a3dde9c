# Harmonic-sum detector, top level
kind = "block"
kit = "asap7"

# Top-level cells without the slices: 14,000 planned, ceiling twice that
cells = 28000

[timing]

# Core clock, functional and memory BIST
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# AXI4-Lite clock, core clock divided by two
[[timing.clock]]
name = "axil_clk"
modes = ["func", "bist"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

# JTAG clock, every mode
[[timing.clock]]
name = "tck"
modes = ["func", "bist", "shift"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Plane input interface
[[timing.port]]
name = "s_axis_plane_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Candidate output interface
[[timing.port]]
name = "m_axis_cand_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# AXI4-Lite control port
[[timing.port]]
name = "s_axil_*"
modes = ["func", "bist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# JTAG, 40% of the TCK period
[[timing.port]]
name = "tms"
modes = ["func", "bist", "shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "tdi"
modes = ["func", "bist", "shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "tdo"
modes = ["func", "bist", "shift"]
output_pct = [0.0, 40.0]

# M8 and M9 carry only power
[routing]
top_layer = "M7"

# Static IR drop: 3% per rail at 1.25 times the virus power for both levels together.
# The drop is linear in current, so the top's 2.0% share at 1.25 times is 1.6% at the virus power.
[limits]
ir_drop_pct = 1.6

# The power virus is the IR workload
[power]
workload = "test=virus"

# Sustained gather rate: at most 1.5 times 16/lanes cycles per candidate
[[goal]]
figure = "gather_ratio"
value = "bench_gather_cycles_per_candidate * bench_lanes / 16"
max = 1.5

# Last bank read to ranked entry without conflicts
[[goal]]
figure = "bench_read_to_rank_cycles"
max = 12

# 2:1 die over the slices at their 53% outline, fixed at RTL freeze, with room for the band to grow by about 3 um
[[goal]]
figure = "die_area_um2"
max = 260000
