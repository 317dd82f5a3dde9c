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
lef = "build/hsd_slice/views/hsd_slice.lef"
gds = "build/hsd_slice/final.gds"
lib = { slow = "build/hsd_slice/views/hsd_slice_ss.lib", fast = "build/hsd_slice/views/hsd_slice_ff.lib" }

# JTAG inputs are asynchronous to the core clock
[[crossing]]
scheme = "synchroniser"
from = ["tck"]
reason = "the TAP's BIST run bit and the BIST status cross between tck and clk through two-flop synchronizers"
