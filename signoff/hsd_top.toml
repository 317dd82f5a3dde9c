# Top level sign-off
include = ["signoff/hsd_top.limits.toml", "signoff/hsd_top_bumps.toml"]
design = "design.json"
patience = 8
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/hsd_top/synth.v"
odb = "build/hsd_top/final.odb"
gds = "build/hsd_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hsd_top/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/hsd_top/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsd_top/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "hsd_slice"
lef = "build/hsd_top/views/hsd_slice.lef"
gds = "build/hsd_slice/final.gds"
lib = { slow = "build/hsd_top/views/hsd_slice_ss.lib", typical = "build/hsd_top/views/hsd_slice_tt.lib", fast = "build/hsd_top/views/hsd_slice_ff.lib" }

# Functional interfaces keep their budgets in shift mode
[[timing.port]]
name = "s_axis_plane_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "m_axis_cand_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Scan ports: 40% of the 10 ns shift period, and of the core period otherwise
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# TAP reset, released against tck like the other JTAG inputs
[[timing.port]]
name = "trst_n"
input_pct = [0.0, 40.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# JTAG inputs are asynchronous to the core clock
[[crossing]]
scheme = "synchroniser"
from = ["tck"]
reason = "the TAP's BIST run bit and the BIST status cross between tck and clk through two-flop synchronizers"
