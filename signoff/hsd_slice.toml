# Slice partition sign-off
include = "signoff/hsd_slice.limits.toml"
design = "designs/hsd_slice.json"
patience = 4

[files]
synth = "build/hsd_slice/synth.v"
odb = "build/hsd_slice/final.odb"
gds = "build/hsd_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hsd_slice/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/hsd_slice/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsd_slice/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Slice port budgets: the column stage registers sit just outside the spine edge
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3
