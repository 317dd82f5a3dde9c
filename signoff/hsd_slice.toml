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

# Scan stitched by the flow, compared and simulated with the chains idle
[[inserted]]
hold = { scan_enable = 0, test_mode = 0, "scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the scan chains after synthesis; in functional use scan_enable and test_mode are 0 and the chain inputs carry nothing"

# Upper configuration bits
[[allow]]
what = "unread_input"
names = ["cfg_data[20]", "cfg_data[21]", "cfg_data[22]", "cfg_data[23]", "cfg_data[24]", "cfg_data[25]", "cfg_data[26]", "cfg_data[27]", "cfg_data[28]", "cfg_data[29]", "cfg_data[30]", "cfg_data[31]"]
reason = "the configuration bus is 32 bits wide for the top's register file, and the widest slice register (a stage mean) holds 20 bits"

# Power virus over its steady-state window
# The slice has no bumps. It is fed at its M6 supply pins, at each point where the top's
# V6 arrays land on them, as the south-row slices see it beside their column corridor.
[power]
from_ns = "virus_window_start_ns"
to_ns = "virus_window_end_ns"

# Supply feed points
# Written by flow/slice/power_sources.tcl from build/hsd_slice/views/hsd_slice.lef and the M7 straps over u_slice_0 in build/hsd_top/pdn.odb
sources.VDD = [
  ["M6", 2.088, 3.057],
  ["M6", 2.088, 8.457],
  ["M6", 2.088, 13.857],
  ["M6", 2.088, 19.257],
  ["M6", 2.088, 24.657],
  ["M6", 2.088, 30.057],
  ["M6", 2.088, 35.457],
  ["M6", 2.088, 40.857],
  ["M6", 2.088, 46.257],
  ["M6", 2.088, 51.657],
  ["M6", 2.088, 57.057],
  ["M6", 2.088, 62.457],
  ["M6", 2.088, 67.857],
  ["M6", 2.088, 73.257],
  ["M6", 2.088, 78.657],
  ["M6", 2.088, 84.057],
  ["M6", 2.088, 89.457],
  ["M6", 2.088, 94.857],
  ["M6", 2.088, 100.257],
  ["M6", 2.088, 105.657],
  ["M6", 2.088, 111.057],
  ["M6", 2.088, 116.457],
  ["M6", 2.088, 121.857],
  ["M6", 2.088, 127.257],
  ["M6", 2.088, 132.657],
  ["M6", 2.088, 138.057],
  ["M6", 2.088, 143.457],
  ["M6", 7.528, 3.057],
  ["M6", 7.528, 8.457],
  ["M6", 7.528, 13.857],
  ["M6", 7.528, 19.257],
  ["M6", 7.528, 24.657],
  ["M6", 7.528, 30.057],
  ["M6", 7.528, 35.457],
  ["M6", 7.528, 40.857],
  ["M6", 7.528, 46.257],
  ["M6", 7.528, 51.657],
  ["M6", 7.528, 57.057],
  ["M6", 7.528, 62.457],
  ["M6", 7.528, 67.857],
  ["M6", 7.528, 73.257],
  ["M6", 7.528, 78.657],
  ["M6", 7.528, 84.057],
  ["M6", 7.528, 89.457],
  ["M6", 7.528, 94.857],
  ["M6", 7.528, 100.257],
  ["M6", 7.528, 105.657],
  ["M6", 7.528, 111.057],
  ["M6", 7.528, 116.457],
  ["M6", 7.528, 121.857],
  ["M6", 7.528, 127.257],
  ["M6", 7.528, 132.657],
  ["M6", 7.528, 138.057],
  ["M6", 7.528, 143.457],
  ["M6", 12.968, 3.057],
  ["M6", 12.968, 8.457],
  ["M6", 12.968, 13.857],
  ["M6", 12.968, 19.257],
  ["M6", 12.968, 24.657],
  ["M6", 12.968, 30.057],
  ["M6", 12.968, 35.457],
  ["M6", 12.968, 40.857],
  ["M6", 12.968, 46.257],
  ["M6", 12.968, 51.657],
  ["M6", 12.968, 57.057],
  ["M6", 12.968, 62.457],
  ["M6", 12.968, 67.857],
  ["M6", 12.968, 73.257],
  ["M6", 12.968, 78.657],
  ["M6", 12.968, 84.057],
  ["M6", 12.968, 89.457],
  ["M6", 12.968, 94.857],
  ["M6", 12.968, 100.257],
  ["M6", 12.968, 105.657],
  ["M6", 12.968, 111.057],
  ["M6", 12.968, 116.457],
  ["M6", 12.968, 121.857],
  ["M6", 12.968, 127.257],
  ["M6", 12.968, 132.657],
  ["M6", 12.968, 138.057],
  ["M6", 12.968, 143.457],
  ["M6", 18.408, 3.057],
  ["M6", 18.408, 8.457],
  ["M6", 18.408, 13.857],
  ["M6", 18.408, 19.257],
  ["M6", 18.408, 24.657],
  ["M6", 18.408, 30.057],
  ["M6", 18.408, 35.457],
  ["M6", 18.408, 40.857],
  ["M6", 18.408, 46.257],
  ["M6", 18.408, 51.657],
  ["M6", 18.408, 57.057],
  ["M6", 18.408, 62.457],
  ["M6", 18.408, 67.857],
  ["M6", 18.408, 73.257],
  ["M6", 18.408, 78.657],
  ["M6", 18.408, 84.057],
  ["M6", 18.408, 89.457],
  ["M6", 18.408, 94.857],
  ["M6", 18.408, 100.257],
  ["M6", 18.408, 105.657],
  ["M6", 18.408, 111.057],
  ["M6", 18.408, 116.457],
  ["M6", 18.408, 121.857],
  ["M6", 18.408, 127.257],
  ["M6", 18.408, 132.657],
  ["M6", 18.408, 138.057],
  ["M6", 18.408, 143.457],
  ["M6", 23.848, 3.057],
  ["M6", 23.848, 8.457],
  ["M6", 23.848, 13.857],
  ["M6", 23.848, 19.257],
  ["M6", 23.848, 24.657],
  ["M6", 23.848, 30.057],
  ["M6", 23.848, 35.457],
  ["M6", 23.848, 40.857],
  ["M6", 23.848, 46.257],
  ["M6", 23.848, 51.657],
  ["M6", 23.848, 57.057],
  ["M6", 23.848, 62.457],
  ["M6", 23.848, 67.857],
  ["M6", 23.848, 73.257],
  ["M6", 23.848, 78.657],
  ["M6", 23.848, 84.057],
  ["M6", 23.848, 89.457],
  ["M6", 23.848, 94.857],
  ["M6", 23.848, 100.257],
  ["M6", 23.848, 105.657],
  ["M6", 23.848, 111.057],
  ["M6", 23.848, 116.457],
  ["M6", 23.848, 121.857],
  ["M6", 23.848, 127.257],
  ["M6", 23.848, 132.657],
  ["M6", 23.848, 138.057],
  ["M6", 23.848, 143.457],
  ["M6", 29.288, 3.057],
  ["M6", 29.288, 8.457],
  ["M6", 29.288, 13.857],
  ["M6", 29.288, 19.257],
  ["M6", 29.288, 24.657],
  ["M6", 29.288, 30.057],
  ["M6", 29.288, 35.457],
  ["M6", 29.288, 40.857],
  ["M6", 29.288, 46.257],
  ["M6", 29.288, 51.657],
  ["M6", 29.288, 57.057],
  ["M6", 29.288, 62.457],
  ["M6", 29.288, 67.857],
  ["M6", 29.288, 73.257],
  ["M6", 29.288, 78.657],
  ["M6", 29.288, 84.057],
  ["M6", 29.288, 89.457],
  ["M6", 29.288, 94.857],
  ["M6", 29.288, 100.257],
  ["M6", 29.288, 105.657],
  ["M6", 29.288, 111.057],
  ["M6", 29.288, 116.457],
  ["M6", 29.288, 121.857],
  ["M6", 29.288, 127.257],
  ["M6", 29.288, 132.657],
  ["M6", 29.288, 138.057],
  ["M6", 29.288, 143.457],
  ["M6", 34.728, 3.057],
  ["M6", 34.728, 8.457],
  ["M6", 34.728, 13.857],
  ["M6", 34.728, 19.257],
  ["M6", 34.728, 24.657],
  ["M6", 34.728, 30.057],
  ["M6", 34.728, 35.457],
  ["M6", 34.728, 40.857],
  ["M6", 34.728, 46.257],
  ["M6", 34.728, 51.657],
  ["M6", 34.728, 57.057],
  ["M6", 34.728, 62.457],
  ["M6", 34.728, 67.857],
  ["M6", 34.728, 73.257],
  ["M6", 34.728, 78.657],
  ["M6", 34.728, 84.057],
  ["M6", 34.728, 89.457],
  ["M6", 34.728, 94.857],
  ["M6", 34.728, 100.257],
  ["M6", 34.728, 105.657],
  ["M6", 34.728, 111.057],
  ["M6", 34.728, 116.457],
  ["M6", 34.728, 121.857],
  ["M6", 34.728, 127.257],
  ["M6", 34.728, 132.657],
  ["M6", 34.728, 138.057],
  ["M6", 34.728, 143.457],
  ["M6", 40.168, 3.057],
  ["M6", 40.168, 8.457],
  ["M6", 40.168, 13.857],
  ["M6", 40.168, 19.257],
  ["M6", 40.168, 24.657],
  ["M6", 40.168, 30.057],
  ["M6", 40.168, 35.457],
  ["M6", 40.168, 40.857],
  ["M6", 40.168, 46.257],
  ["M6", 40.168, 51.657],
  ["M6", 40.168, 57.057],
  ["M6", 40.168, 62.457],
  ["M6", 40.168, 67.857],
  ["M6", 40.168, 73.257],
  ["M6", 40.168, 78.657],
  ["M6", 40.168, 84.057],
  ["M6", 40.168, 89.457],
  ["M6", 40.168, 94.857],
  ["M6", 40.168, 100.257],
  ["M6", 40.168, 105.657],
  ["M6", 40.168, 111.057],
  ["M6", 40.168, 116.457],
  ["M6", 40.168, 121.857],
  ["M6", 40.168, 127.257],
  ["M6", 40.168, 132.657],
  ["M6", 40.168, 138.057],
  ["M6", 40.168, 143.457],
  ["M6", 45.608, 3.057],
  ["M6", 45.608, 8.457],
  ["M6", 45.608, 13.857],
  ["M6", 45.608, 19.257],
  ["M6", 45.608, 24.657],
  ["M6", 45.608, 30.057],
  ["M6", 45.608, 35.457],
  ["M6", 45.608, 40.857],
  ["M6", 45.608, 46.257],
  ["M6", 45.608, 51.657],
  ["M6", 45.608, 57.057],
  ["M6", 45.608, 62.457],
  ["M6", 45.608, 67.857],
  ["M6", 45.608, 73.257],
  ["M6", 45.608, 78.657],
  ["M6", 45.608, 84.057],
  ["M6", 45.608, 89.457],
  ["M6", 45.608, 94.857],
  ["M6", 45.608, 100.257],
  ["M6", 45.608, 105.657],
  ["M6", 45.608, 111.057],
  ["M6", 45.608, 116.457],
  ["M6", 45.608, 121.857],
  ["M6", 45.608, 127.257],
  ["M6", 45.608, 132.657],
  ["M6", 45.608, 138.057],
  ["M6", 45.608, 143.457],
  ["M6", 56.488, 3.057],
  ["M6", 56.488, 8.457],
  ["M6", 56.488, 13.857],
  ["M6", 56.488, 19.257],
  ["M6", 56.488, 24.657],
  ["M6", 56.488, 30.057],
  ["M6", 56.488, 35.457],
  ["M6", 56.488, 40.857],
  ["M6", 56.488, 46.257],
  ["M6", 56.488, 51.657],
  ["M6", 56.488, 57.057],
  ["M6", 56.488, 62.457],
  ["M6", 56.488, 67.857],
  ["M6", 56.488, 73.257],
  ["M6", 56.488, 78.657],
  ["M6", 56.488, 84.057],
  ["M6", 56.488, 89.457],
  ["M6", 56.488, 94.857],
  ["M6", 56.488, 100.257],
  ["M6", 56.488, 105.657],
  ["M6", 56.488, 111.057],
  ["M6", 56.488, 116.457],
  ["M6", 56.488, 121.857],
  ["M6", 56.488, 127.257],
  ["M6", 56.488, 132.657],
  ["M6", 56.488, 138.057],
  ["M6", 56.488, 143.457],
  ["M6", 67.368, 3.057],
  ["M6", 67.368, 8.457],
  ["M6", 67.368, 13.857],
  ["M6", 67.368, 19.257],
  ["M6", 67.368, 24.657],
  ["M6", 67.368, 30.057],
  ["M6", 67.368, 35.457],
  ["M6", 67.368, 40.857],
  ["M6", 67.368, 46.257],
  ["M6", 67.368, 51.657],
  ["M6", 67.368, 57.057],
  ["M6", 67.368, 62.457],
  ["M6", 67.368, 67.857],
  ["M6", 67.368, 73.257],
  ["M6", 67.368, 78.657],
  ["M6", 67.368, 84.057],
  ["M6", 67.368, 89.457],
  ["M6", 67.368, 94.857],
  ["M6", 67.368, 100.257],
  ["M6", 67.368, 105.657],
  ["M6", 67.368, 111.057],
  ["M6", 67.368, 116.457],
  ["M6", 67.368, 121.857],
  ["M6", 67.368, 127.257],
  ["M6", 67.368, 132.657],
  ["M6", 67.368, 138.057],
  ["M6", 67.368, 143.457],
  ["M6", 78.248, 3.057],
  ["M6", 78.248, 8.457],
  ["M6", 78.248, 13.857],
  ["M6", 78.248, 19.257],
  ["M6", 78.248, 24.657],
  ["M6", 78.248, 30.057],
  ["M6", 78.248, 35.457],
  ["M6", 78.248, 40.857],
  ["M6", 78.248, 46.257],
  ["M6", 78.248, 51.657],
  ["M6", 78.248, 57.057],
  ["M6", 78.248, 62.457],
  ["M6", 78.248, 67.857],
  ["M6", 78.248, 73.257],
  ["M6", 78.248, 78.657],
  ["M6", 78.248, 84.057],
  ["M6", 78.248, 89.457],
  ["M6", 78.248, 94.857],
  ["M6", 78.248, 100.257],
  ["M6", 78.248, 105.657],
  ["M6", 78.248, 111.057],
  ["M6", 78.248, 116.457],
  ["M6", 78.248, 121.857],
  ["M6", 78.248, 127.257],
  ["M6", 78.248, 132.657],
  ["M6", 78.248, 138.057],
  ["M6", 78.248, 143.457],
  ["M6", 89.128, 3.057],
  ["M6", 89.128, 8.457],
  ["M6", 89.128, 13.857],
  ["M6", 89.128, 19.257],
  ["M6", 89.128, 24.657],
  ["M6", 89.128, 30.057],
  ["M6", 89.128, 35.457],
  ["M6", 89.128, 40.857],
  ["M6", 89.128, 46.257],
  ["M6", 89.128, 51.657],
  ["M6", 89.128, 57.057],
  ["M6", 89.128, 62.457],
  ["M6", 89.128, 67.857],
  ["M6", 89.128, 73.257],
  ["M6", 89.128, 78.657],
  ["M6", 89.128, 84.057],
  ["M6", 89.128, 89.457],
  ["M6", 89.128, 94.857],
  ["M6", 89.128, 100.257],
  ["M6", 89.128, 105.657],
  ["M6", 89.128, 111.057],
  ["M6", 89.128, 116.457],
  ["M6", 89.128, 121.857],
  ["M6", 89.128, 127.257],
  ["M6", 89.128, 132.657],
  ["M6", 89.128, 138.057],
  ["M6", 89.128, 143.457],
  ["M6", 100.008, 3.057],
  ["M6", 100.008, 8.457],
  ["M6", 100.008, 13.857],
  ["M6", 100.008, 19.257],
  ["M6", 100.008, 24.657],
  ["M6", 100.008, 30.057],
  ["M6", 100.008, 35.457],
  ["M6", 100.008, 40.857],
  ["M6", 100.008, 46.257],
  ["M6", 100.008, 51.657],
  ["M6", 100.008, 57.057],
  ["M6", 100.008, 62.457],
  ["M6", 100.008, 67.857],
  ["M6", 100.008, 73.257],
  ["M6", 100.008, 78.657],
  ["M6", 100.008, 84.057],
  ["M6", 100.008, 89.457],
  ["M6", 100.008, 94.857],
  ["M6", 100.008, 100.257],
  ["M6", 100.008, 105.657],
  ["M6", 100.008, 111.057],
  ["M6", 100.008, 116.457],
  ["M6", 100.008, 121.857],
  ["M6", 100.008, 127.257],
  ["M6", 100.008, 132.657],
  ["M6", 100.008, 138.057],
  ["M6", 100.008, 143.457],
  ["M6", 110.888, 3.057],
  ["M6", 110.888, 8.457],
  ["M6", 110.888, 13.857],
  ["M6", 110.888, 19.257],
  ["M6", 110.888, 24.657],
  ["M6", 110.888, 30.057],
  ["M6", 110.888, 35.457],
  ["M6", 110.888, 40.857],
  ["M6", 110.888, 46.257],
  ["M6", 110.888, 51.657],
  ["M6", 110.888, 57.057],
  ["M6", 110.888, 62.457],
  ["M6", 110.888, 67.857],
  ["M6", 110.888, 73.257],
  ["M6", 110.888, 78.657],
  ["M6", 110.888, 84.057],
  ["M6", 110.888, 89.457],
  ["M6", 110.888, 94.857],
  ["M6", 110.888, 100.257],
  ["M6", 110.888, 105.657],
  ["M6", 110.888, 111.057],
  ["M6", 110.888, 116.457],
  ["M6", 110.888, 121.857],
  ["M6", 110.888, 127.257],
  ["M6", 110.888, 132.657],
  ["M6", 110.888, 138.057],
  ["M6", 110.888, 143.457],
  ["M6", 116.328, 3.057],
  ["M6", 116.328, 8.457],
  ["M6", 116.328, 13.857],
  ["M6", 116.328, 19.257],
  ["M6", 116.328, 24.657],
  ["M6", 116.328, 30.057],
  ["M6", 116.328, 35.457],
  ["M6", 116.328, 40.857],
  ["M6", 116.328, 46.257],
  ["M6", 116.328, 51.657],
  ["M6", 116.328, 57.057],
  ["M6", 116.328, 62.457],
  ["M6", 116.328, 67.857],
  ["M6", 116.328, 73.257],
  ["M6", 116.328, 78.657],
  ["M6", 116.328, 84.057],
  ["M6", 116.328, 89.457],
  ["M6", 116.328, 94.857],
  ["M6", 116.328, 100.257],
  ["M6", 116.328, 105.657],
  ["M6", 116.328, 111.057],
  ["M6", 116.328, 116.457],
  ["M6", 116.328, 121.857],
  ["M6", 116.328, 127.257],
  ["M6", 116.328, 132.657],
  ["M6", 116.328, 138.057],
  ["M6", 116.328, 143.457],
  ["M6", 121.768, 3.057],
  ["M6", 121.768, 8.457],
  ["M6", 121.768, 13.857],
  ["M6", 121.768, 19.257],
  ["M6", 121.768, 24.657],
  ["M6", 121.768, 30.057],
  ["M6", 121.768, 35.457],
  ["M6", 121.768, 40.857],
  ["M6", 121.768, 46.257],
  ["M6", 121.768, 51.657],
  ["M6", 121.768, 57.057],
  ["M6", 121.768, 62.457],
  ["M6", 121.768, 67.857],
  ["M6", 121.768, 73.257],
  ["M6", 121.768, 78.657],
  ["M6", 121.768, 84.057],
  ["M6", 121.768, 89.457],
  ["M6", 121.768, 94.857],
  ["M6", 121.768, 100.257],
  ["M6", 121.768, 105.657],
  ["M6", 121.768, 111.057],
  ["M6", 121.768, 116.457],
  ["M6", 121.768, 121.857],
  ["M6", 121.768, 127.257],
  ["M6", 121.768, 132.657],
  ["M6", 121.768, 138.057],
  ["M6", 121.768, 143.457],
  ["M6", 127.208, 3.057],
  ["M6", 127.208, 8.457],
  ["M6", 127.208, 13.857],
  ["M6", 127.208, 19.257],
  ["M6", 127.208, 24.657],
  ["M6", 127.208, 30.057],
  ["M6", 127.208, 35.457],
  ["M6", 127.208, 40.857],
  ["M6", 127.208, 46.257],
  ["M6", 127.208, 51.657],
  ["M6", 127.208, 57.057],
  ["M6", 127.208, 62.457],
  ["M6", 127.208, 67.857],
  ["M6", 127.208, 73.257],
  ["M6", 127.208, 78.657],
  ["M6", 127.208, 84.057],
  ["M6", 127.208, 89.457],
  ["M6", 127.208, 94.857],
  ["M6", 127.208, 100.257],
  ["M6", 127.208, 105.657],
  ["M6", 127.208, 111.057],
  ["M6", 127.208, 116.457],
  ["M6", 127.208, 121.857],
  ["M6", 127.208, 127.257],
  ["M6", 127.208, 132.657],
  ["M6", 127.208, 138.057],
  ["M6", 127.208, 143.457],
  ["M6", 132.648, 3.057],
  ["M6", 132.648, 8.457],
  ["M6", 132.648, 13.857],
  ["M6", 132.648, 19.257],
  ["M6", 132.648, 24.657],
  ["M6", 132.648, 30.057],
  ["M6", 132.648, 35.457],
  ["M6", 132.648, 40.857],
  ["M6", 132.648, 46.257],
  ["M6", 132.648, 51.657],
  ["M6", 132.648, 57.057],
  ["M6", 132.648, 62.457],
  ["M6", 132.648, 67.857],
  ["M6", 132.648, 73.257],
  ["M6", 132.648, 78.657],
  ["M6", 132.648, 84.057],
  ["M6", 132.648, 89.457],
  ["M6", 132.648, 94.857],
  ["M6", 132.648, 100.257],
  ["M6", 132.648, 105.657],
  ["M6", 132.648, 111.057],
  ["M6", 132.648, 116.457],
  ["M6", 132.648, 121.857],
  ["M6", 132.648, 127.257],
  ["M6", 132.648, 132.657],
  ["M6", 132.648, 138.057],
  ["M6", 132.648, 143.457],
  ["M6", 138.088, 3.057],
  ["M6", 138.088, 8.457],
  ["M6", 138.088, 13.857],
  ["M6", 138.088, 19.257],
  ["M6", 138.088, 24.657],
  ["M6", 138.088, 30.057],
  ["M6", 138.088, 35.457],
  ["M6", 138.088, 40.857],
  ["M6", 138.088, 46.257],
  ["M6", 138.088, 51.657],
  ["M6", 138.088, 57.057],
  ["M6", 138.088, 62.457],
  ["M6", 138.088, 67.857],
  ["M6", 138.088, 73.257],
  ["M6", 138.088, 78.657],
  ["M6", 138.088, 84.057],
  ["M6", 138.088, 89.457],
  ["M6", 138.088, 94.857],
  ["M6", 138.088, 100.257],
  ["M6", 138.088, 105.657],
  ["M6", 138.088, 111.057],
  ["M6", 138.088, 116.457],
  ["M6", 138.088, 121.857],
  ["M6", 138.088, 127.257],
  ["M6", 138.088, 132.657],
  ["M6", 138.088, 138.057],
  ["M6", 138.088, 143.457],
  ["M6", 143.528, 3.057],
  ["M6", 143.528, 8.457],
  ["M6", 143.528, 13.857],
  ["M6", 143.528, 19.257],
  ["M6", 143.528, 24.657],
  ["M6", 143.528, 30.057],
  ["M6", 143.528, 35.457],
  ["M6", 143.528, 40.857],
  ["M6", 143.528, 46.257],
  ["M6", 143.528, 51.657],
  ["M6", 143.528, 57.057],
  ["M6", 143.528, 62.457],
  ["M6", 143.528, 67.857],
  ["M6", 143.528, 73.257],
  ["M6", 143.528, 78.657],
  ["M6", 143.528, 84.057],
  ["M6", 143.528, 89.457],
  ["M6", 143.528, 94.857],
  ["M6", 143.528, 100.257],
  ["M6", 143.528, 105.657],
  ["M6", 143.528, 111.057],
  ["M6", 143.528, 116.457],
  ["M6", 143.528, 121.857],
  ["M6", 143.528, 127.257],
  ["M6", 143.528, 132.657],
  ["M6", 143.528, 138.057],
  ["M6", 143.528, 143.457],
  ["M6", 148.968, 3.057],
  ["M6", 148.968, 8.457],
  ["M6", 148.968, 13.857],
  ["M6", 148.968, 19.257],
  ["M6", 148.968, 24.657],
  ["M6", 148.968, 30.057],
  ["M6", 148.968, 35.457],
  ["M6", 148.968, 40.857],
  ["M6", 148.968, 46.257],
  ["M6", 148.968, 51.657],
  ["M6", 148.968, 57.057],
  ["M6", 148.968, 62.457],
  ["M6", 148.968, 67.857],
  ["M6", 148.968, 73.257],
  ["M6", 148.968, 78.657],
  ["M6", 148.968, 84.057],
  ["M6", 148.968, 89.457],
  ["M6", 148.968, 94.857],
  ["M6", 148.968, 100.257],
  ["M6", 148.968, 105.657],
  ["M6", 148.968, 111.057],
  ["M6", 148.968, 116.457],
  ["M6", 148.968, 121.857],
  ["M6", 148.968, 127.257],
  ["M6", 148.968, 132.657],
  ["M6", 148.968, 138.057],
  ["M6", 148.968, 143.457],
  ["M6", 154.408, 3.057],
  ["M6", 154.408, 8.457],
  ["M6", 154.408, 13.857],
  ["M6", 154.408, 19.257],
  ["M6", 154.408, 24.657],
  ["M6", 154.408, 30.057],
  ["M6", 154.408, 35.457],
  ["M6", 154.408, 40.857],
  ["M6", 154.408, 46.257],
  ["M6", 154.408, 51.657],
  ["M6", 154.408, 57.057],
  ["M6", 154.408, 62.457],
  ["M6", 154.408, 67.857],
  ["M6", 154.408, 73.257],
  ["M6", 154.408, 78.657],
  ["M6", 154.408, 84.057],
  ["M6", 154.408, 89.457],
  ["M6", 154.408, 94.857],
  ["M6", 154.408, 100.257],
  ["M6", 154.408, 105.657],
  ["M6", 154.408, 111.057],
  ["M6", 154.408, 116.457],
  ["M6", 154.408, 121.857],
  ["M6", 154.408, 127.257],
  ["M6", 154.408, 132.657],
  ["M6", 154.408, 138.057],
  ["M6", 154.408, 143.457],
  ["M6", 165.288, 3.057],
  ["M6", 165.288, 8.457],
  ["M6", 165.288, 13.857],
  ["M6", 165.288, 19.257],
  ["M6", 165.288, 24.657],
  ["M6", 165.288, 30.057],
  ["M6", 165.288, 35.457],
  ["M6", 165.288, 40.857],
  ["M6", 165.288, 46.257],
  ["M6", 165.288, 51.657],
  ["M6", 165.288, 57.057],
  ["M6", 165.288, 62.457],
  ["M6", 165.288, 67.857],
  ["M6", 165.288, 73.257],
  ["M6", 165.288, 78.657],
  ["M6", 165.288, 84.057],
  ["M6", 165.288, 89.457],
  ["M6", 165.288, 94.857],
  ["M6", 165.288, 100.257],
  ["M6", 165.288, 105.657],
  ["M6", 165.288, 111.057],
  ["M6", 165.288, 116.457],
  ["M6", 165.288, 121.857],
  ["M6", 165.288, 127.257],
  ["M6", 165.288, 132.657],
  ["M6", 165.288, 138.057],
  ["M6", 165.288, 143.457]
]
sources.VSS = [
  ["M6", 6.440, 2.673],
  ["M6", 6.440, 8.073],
  ["M6", 6.440, 13.473],
  ["M6", 6.440, 18.873],
  ["M6", 6.440, 24.273],
  ["M6", 6.440, 29.673],
  ["M6", 6.440, 35.073],
  ["M6", 6.440, 40.473],
  ["M6", 6.440, 45.873],
  ["M6", 6.440, 51.273],
  ["M6", 6.440, 56.673],
  ["M6", 6.440, 62.073],
  ["M6", 6.440, 67.473],
  ["M6", 6.440, 72.873],
  ["M6", 6.440, 78.273],
  ["M6", 6.440, 83.673],
  ["M6", 6.440, 89.073],
  ["M6", 6.440, 94.473],
  ["M6", 6.440, 99.873],
  ["M6", 6.440, 105.273],
  ["M6", 6.440, 110.673],
  ["M6", 6.440, 116.073],
  ["M6", 6.440, 121.473],
  ["M6", 6.440, 126.873],
  ["M6", 6.440, 132.273],
  ["M6", 6.440, 137.673],
  ["M6", 6.440, 143.073],
  ["M6", 11.880, 2.673],
  ["M6", 11.880, 8.073],
  ["M6", 11.880, 13.473],
  ["M6", 11.880, 18.873],
  ["M6", 11.880, 24.273],
  ["M6", 11.880, 29.673],
  ["M6", 11.880, 35.073],
  ["M6", 11.880, 40.473],
  ["M6", 11.880, 45.873],
  ["M6", 11.880, 51.273],
  ["M6", 11.880, 56.673],
  ["M6", 11.880, 62.073],
  ["M6", 11.880, 67.473],
  ["M6", 11.880, 72.873],
  ["M6", 11.880, 78.273],
  ["M6", 11.880, 83.673],
  ["M6", 11.880, 89.073],
  ["M6", 11.880, 94.473],
  ["M6", 11.880, 99.873],
  ["M6", 11.880, 105.273],
  ["M6", 11.880, 110.673],
  ["M6", 11.880, 116.073],
  ["M6", 11.880, 121.473],
  ["M6", 11.880, 126.873],
  ["M6", 11.880, 132.273],
  ["M6", 11.880, 137.673],
  ["M6", 11.880, 143.073],
  ["M6", 17.320, 2.673],
  ["M6", 17.320, 8.073],
  ["M6", 17.320, 13.473],
  ["M6", 17.320, 18.873],
  ["M6", 17.320, 24.273],
  ["M6", 17.320, 29.673],
  ["M6", 17.320, 35.073],
  ["M6", 17.320, 40.473],
  ["M6", 17.320, 45.873],
  ["M6", 17.320, 51.273],
  ["M6", 17.320, 56.673],
  ["M6", 17.320, 62.073],
  ["M6", 17.320, 67.473],
  ["M6", 17.320, 72.873],
  ["M6", 17.320, 78.273],
  ["M6", 17.320, 83.673],
  ["M6", 17.320, 89.073],
  ["M6", 17.320, 94.473],
  ["M6", 17.320, 99.873],
  ["M6", 17.320, 105.273],
  ["M6", 17.320, 110.673],
  ["M6", 17.320, 116.073],
  ["M6", 17.320, 121.473],
  ["M6", 17.320, 126.873],
  ["M6", 17.320, 132.273],
  ["M6", 17.320, 137.673],
  ["M6", 17.320, 143.073],
  ["M6", 22.760, 2.673],
  ["M6", 22.760, 8.073],
  ["M6", 22.760, 13.473],
  ["M6", 22.760, 18.873],
  ["M6", 22.760, 24.273],
  ["M6", 22.760, 29.673],
  ["M6", 22.760, 35.073],
  ["M6", 22.760, 40.473],
  ["M6", 22.760, 45.873],
  ["M6", 22.760, 51.273],
  ["M6", 22.760, 56.673],
  ["M6", 22.760, 62.073],
  ["M6", 22.760, 67.473],
  ["M6", 22.760, 72.873],
  ["M6", 22.760, 78.273],
  ["M6", 22.760, 83.673],
  ["M6", 22.760, 89.073],
  ["M6", 22.760, 94.473],
  ["M6", 22.760, 99.873],
  ["M6", 22.760, 105.273],
  ["M6", 22.760, 110.673],
  ["M6", 22.760, 116.073],
  ["M6", 22.760, 121.473],
  ["M6", 22.760, 126.873],
  ["M6", 22.760, 132.273],
  ["M6", 22.760, 137.673],
  ["M6", 22.760, 143.073],
  ["M6", 28.200, 2.673],
  ["M6", 28.200, 8.073],
  ["M6", 28.200, 13.473],
  ["M6", 28.200, 18.873],
  ["M6", 28.200, 24.273],
  ["M6", 28.200, 29.673],
  ["M6", 28.200, 35.073],
  ["M6", 28.200, 40.473],
  ["M6", 28.200, 45.873],
  ["M6", 28.200, 51.273],
  ["M6", 28.200, 56.673],
  ["M6", 28.200, 62.073],
  ["M6", 28.200, 67.473],
  ["M6", 28.200, 72.873],
  ["M6", 28.200, 78.273],
  ["M6", 28.200, 83.673],
  ["M6", 28.200, 89.073],
  ["M6", 28.200, 94.473],
  ["M6", 28.200, 99.873],
  ["M6", 28.200, 105.273],
  ["M6", 28.200, 110.673],
  ["M6", 28.200, 116.073],
  ["M6", 28.200, 121.473],
  ["M6", 28.200, 126.873],
  ["M6", 28.200, 132.273],
  ["M6", 28.200, 137.673],
  ["M6", 28.200, 143.073],
  ["M6", 33.640, 2.673],
  ["M6", 33.640, 8.073],
  ["M6", 33.640, 13.473],
  ["M6", 33.640, 18.873],
  ["M6", 33.640, 24.273],
  ["M6", 33.640, 29.673],
  ["M6", 33.640, 35.073],
  ["M6", 33.640, 40.473],
  ["M6", 33.640, 45.873],
  ["M6", 33.640, 51.273],
  ["M6", 33.640, 56.673],
  ["M6", 33.640, 62.073],
  ["M6", 33.640, 67.473],
  ["M6", 33.640, 72.873],
  ["M6", 33.640, 78.273],
  ["M6", 33.640, 83.673],
  ["M6", 33.640, 89.073],
  ["M6", 33.640, 94.473],
  ["M6", 33.640, 99.873],
  ["M6", 33.640, 105.273],
  ["M6", 33.640, 110.673],
  ["M6", 33.640, 116.073],
  ["M6", 33.640, 121.473],
  ["M6", 33.640, 126.873],
  ["M6", 33.640, 132.273],
  ["M6", 33.640, 137.673],
  ["M6", 33.640, 143.073],
  ["M6", 39.080, 2.673],
  ["M6", 39.080, 8.073],
  ["M6", 39.080, 13.473],
  ["M6", 39.080, 18.873],
  ["M6", 39.080, 24.273],
  ["M6", 39.080, 29.673],
  ["M6", 39.080, 35.073],
  ["M6", 39.080, 40.473],
  ["M6", 39.080, 45.873],
  ["M6", 39.080, 51.273],
  ["M6", 39.080, 56.673],
  ["M6", 39.080, 62.073],
  ["M6", 39.080, 67.473],
  ["M6", 39.080, 72.873],
  ["M6", 39.080, 78.273],
  ["M6", 39.080, 83.673],
  ["M6", 39.080, 89.073],
  ["M6", 39.080, 94.473],
  ["M6", 39.080, 99.873],
  ["M6", 39.080, 105.273],
  ["M6", 39.080, 110.673],
  ["M6", 39.080, 116.073],
  ["M6", 39.080, 121.473],
  ["M6", 39.080, 126.873],
  ["M6", 39.080, 132.273],
  ["M6", 39.080, 137.673],
  ["M6", 39.080, 143.073],
  ["M6", 44.520, 2.673],
  ["M6", 44.520, 8.073],
  ["M6", 44.520, 13.473],
  ["M6", 44.520, 18.873],
  ["M6", 44.520, 24.273],
  ["M6", 44.520, 29.673],
  ["M6", 44.520, 35.073],
  ["M6", 44.520, 40.473],
  ["M6", 44.520, 45.873],
  ["M6", 44.520, 51.273],
  ["M6", 44.520, 56.673],
  ["M6", 44.520, 62.073],
  ["M6", 44.520, 67.473],
  ["M6", 44.520, 72.873],
  ["M6", 44.520, 78.273],
  ["M6", 44.520, 83.673],
  ["M6", 44.520, 89.073],
  ["M6", 44.520, 94.473],
  ["M6", 44.520, 99.873],
  ["M6", 44.520, 105.273],
  ["M6", 44.520, 110.673],
  ["M6", 44.520, 116.073],
  ["M6", 44.520, 121.473],
  ["M6", 44.520, 126.873],
  ["M6", 44.520, 132.273],
  ["M6", 44.520, 137.673],
  ["M6", 44.520, 143.073],
  ["M6", 55.400, 2.673],
  ["M6", 55.400, 8.073],
  ["M6", 55.400, 13.473],
  ["M6", 55.400, 18.873],
  ["M6", 55.400, 24.273],
  ["M6", 55.400, 29.673],
  ["M6", 55.400, 35.073],
  ["M6", 55.400, 40.473],
  ["M6", 55.400, 45.873],
  ["M6", 55.400, 51.273],
  ["M6", 55.400, 56.673],
  ["M6", 55.400, 62.073],
  ["M6", 55.400, 67.473],
  ["M6", 55.400, 72.873],
  ["M6", 55.400, 78.273],
  ["M6", 55.400, 83.673],
  ["M6", 55.400, 89.073],
  ["M6", 55.400, 94.473],
  ["M6", 55.400, 99.873],
  ["M6", 55.400, 105.273],
  ["M6", 55.400, 110.673],
  ["M6", 55.400, 116.073],
  ["M6", 55.400, 121.473],
  ["M6", 55.400, 126.873],
  ["M6", 55.400, 132.273],
  ["M6", 55.400, 137.673],
  ["M6", 55.400, 143.073],
  ["M6", 66.280, 2.673],
  ["M6", 66.280, 8.073],
  ["M6", 66.280, 13.473],
  ["M6", 66.280, 18.873],
  ["M6", 66.280, 24.273],
  ["M6", 66.280, 29.673],
  ["M6", 66.280, 35.073],
  ["M6", 66.280, 40.473],
  ["M6", 66.280, 45.873],
  ["M6", 66.280, 51.273],
  ["M6", 66.280, 56.673],
  ["M6", 66.280, 62.073],
  ["M6", 66.280, 67.473],
  ["M6", 66.280, 72.873],
  ["M6", 66.280, 78.273],
  ["M6", 66.280, 83.673],
  ["M6", 66.280, 89.073],
  ["M6", 66.280, 94.473],
  ["M6", 66.280, 99.873],
  ["M6", 66.280, 105.273],
  ["M6", 66.280, 110.673],
  ["M6", 66.280, 116.073],
  ["M6", 66.280, 121.473],
  ["M6", 66.280, 126.873],
  ["M6", 66.280, 132.273],
  ["M6", 66.280, 137.673],
  ["M6", 66.280, 143.073],
  ["M6", 77.160, 2.673],
  ["M6", 77.160, 8.073],
  ["M6", 77.160, 13.473],
  ["M6", 77.160, 18.873],
  ["M6", 77.160, 24.273],
  ["M6", 77.160, 29.673],
  ["M6", 77.160, 35.073],
  ["M6", 77.160, 40.473],
  ["M6", 77.160, 45.873],
  ["M6", 77.160, 51.273],
  ["M6", 77.160, 56.673],
  ["M6", 77.160, 62.073],
  ["M6", 77.160, 67.473],
  ["M6", 77.160, 72.873],
  ["M6", 77.160, 78.273],
  ["M6", 77.160, 83.673],
  ["M6", 77.160, 89.073],
  ["M6", 77.160, 94.473],
  ["M6", 77.160, 99.873],
  ["M6", 77.160, 105.273],
  ["M6", 77.160, 110.673],
  ["M6", 77.160, 116.073],
  ["M6", 77.160, 121.473],
  ["M6", 77.160, 126.873],
  ["M6", 77.160, 132.273],
  ["M6", 77.160, 137.673],
  ["M6", 77.160, 143.073],
  ["M6", 88.040, 2.673],
  ["M6", 88.040, 8.073],
  ["M6", 88.040, 13.473],
  ["M6", 88.040, 18.873],
  ["M6", 88.040, 24.273],
  ["M6", 88.040, 29.673],
  ["M6", 88.040, 35.073],
  ["M6", 88.040, 40.473],
  ["M6", 88.040, 45.873],
  ["M6", 88.040, 51.273],
  ["M6", 88.040, 56.673],
  ["M6", 88.040, 62.073],
  ["M6", 88.040, 67.473],
  ["M6", 88.040, 72.873],
  ["M6", 88.040, 78.273],
  ["M6", 88.040, 83.673],
  ["M6", 88.040, 89.073],
  ["M6", 88.040, 94.473],
  ["M6", 88.040, 99.873],
  ["M6", 88.040, 105.273],
  ["M6", 88.040, 110.673],
  ["M6", 88.040, 116.073],
  ["M6", 88.040, 121.473],
  ["M6", 88.040, 126.873],
  ["M6", 88.040, 132.273],
  ["M6", 88.040, 137.673],
  ["M6", 88.040, 143.073],
  ["M6", 98.920, 2.673],
  ["M6", 98.920, 8.073],
  ["M6", 98.920, 13.473],
  ["M6", 98.920, 18.873],
  ["M6", 98.920, 24.273],
  ["M6", 98.920, 29.673],
  ["M6", 98.920, 35.073],
  ["M6", 98.920, 40.473],
  ["M6", 98.920, 45.873],
  ["M6", 98.920, 51.273],
  ["M6", 98.920, 56.673],
  ["M6", 98.920, 62.073],
  ["M6", 98.920, 67.473],
  ["M6", 98.920, 72.873],
  ["M6", 98.920, 78.273],
  ["M6", 98.920, 83.673],
  ["M6", 98.920, 89.073],
  ["M6", 98.920, 94.473],
  ["M6", 98.920, 99.873],
  ["M6", 98.920, 105.273],
  ["M6", 98.920, 110.673],
  ["M6", 98.920, 116.073],
  ["M6", 98.920, 121.473],
  ["M6", 98.920, 126.873],
  ["M6", 98.920, 132.273],
  ["M6", 98.920, 137.673],
  ["M6", 98.920, 143.073],
  ["M6", 109.800, 2.673],
  ["M6", 109.800, 8.073],
  ["M6", 109.800, 13.473],
  ["M6", 109.800, 18.873],
  ["M6", 109.800, 24.273],
  ["M6", 109.800, 29.673],
  ["M6", 109.800, 35.073],
  ["M6", 109.800, 40.473],
  ["M6", 109.800, 45.873],
  ["M6", 109.800, 51.273],
  ["M6", 109.800, 56.673],
  ["M6", 109.800, 62.073],
  ["M6", 109.800, 67.473],
  ["M6", 109.800, 72.873],
  ["M6", 109.800, 78.273],
  ["M6", 109.800, 83.673],
  ["M6", 109.800, 89.073],
  ["M6", 109.800, 94.473],
  ["M6", 109.800, 99.873],
  ["M6", 109.800, 105.273],
  ["M6", 109.800, 110.673],
  ["M6", 109.800, 116.073],
  ["M6", 109.800, 121.473],
  ["M6", 109.800, 126.873],
  ["M6", 109.800, 132.273],
  ["M6", 109.800, 137.673],
  ["M6", 109.800, 143.073],
  ["M6", 115.240, 2.673],
  ["M6", 115.240, 8.073],
  ["M6", 115.240, 13.473],
  ["M6", 115.240, 18.873],
  ["M6", 115.240, 24.273],
  ["M6", 115.240, 29.673],
  ["M6", 115.240, 35.073],
  ["M6", 115.240, 40.473],
  ["M6", 115.240, 45.873],
  ["M6", 115.240, 51.273],
  ["M6", 115.240, 56.673],
  ["M6", 115.240, 62.073],
  ["M6", 115.240, 67.473],
  ["M6", 115.240, 72.873],
  ["M6", 115.240, 78.273],
  ["M6", 115.240, 83.673],
  ["M6", 115.240, 89.073],
  ["M6", 115.240, 94.473],
  ["M6", 115.240, 99.873],
  ["M6", 115.240, 105.273],
  ["M6", 115.240, 110.673],
  ["M6", 115.240, 116.073],
  ["M6", 115.240, 121.473],
  ["M6", 115.240, 126.873],
  ["M6", 115.240, 132.273],
  ["M6", 115.240, 137.673],
  ["M6", 115.240, 143.073],
  ["M6", 120.680, 2.673],
  ["M6", 120.680, 8.073],
  ["M6", 120.680, 13.473],
  ["M6", 120.680, 18.873],
  ["M6", 120.680, 24.273],
  ["M6", 120.680, 29.673],
  ["M6", 120.680, 35.073],
  ["M6", 120.680, 40.473],
  ["M6", 120.680, 45.873],
  ["M6", 120.680, 51.273],
  ["M6", 120.680, 56.673],
  ["M6", 120.680, 62.073],
  ["M6", 120.680, 67.473],
  ["M6", 120.680, 72.873],
  ["M6", 120.680, 78.273],
  ["M6", 120.680, 83.673],
  ["M6", 120.680, 89.073],
  ["M6", 120.680, 94.473],
  ["M6", 120.680, 99.873],
  ["M6", 120.680, 105.273],
  ["M6", 120.680, 110.673],
  ["M6", 120.680, 116.073],
  ["M6", 120.680, 121.473],
  ["M6", 120.680, 126.873],
  ["M6", 120.680, 132.273],
  ["M6", 120.680, 137.673],
  ["M6", 120.680, 143.073],
  ["M6", 126.120, 2.673],
  ["M6", 126.120, 8.073],
  ["M6", 126.120, 13.473],
  ["M6", 126.120, 18.873],
  ["M6", 126.120, 24.273],
  ["M6", 126.120, 29.673],
  ["M6", 126.120, 35.073],
  ["M6", 126.120, 40.473],
  ["M6", 126.120, 45.873],
  ["M6", 126.120, 51.273],
  ["M6", 126.120, 56.673],
  ["M6", 126.120, 62.073],
  ["M6", 126.120, 67.473],
  ["M6", 126.120, 72.873],
  ["M6", 126.120, 78.273],
  ["M6", 126.120, 83.673],
  ["M6", 126.120, 89.073],
  ["M6", 126.120, 94.473],
  ["M6", 126.120, 99.873],
  ["M6", 126.120, 105.273],
  ["M6", 126.120, 110.673],
  ["M6", 126.120, 116.073],
  ["M6", 126.120, 121.473],
  ["M6", 126.120, 126.873],
  ["M6", 126.120, 132.273],
  ["M6", 126.120, 137.673],
  ["M6", 126.120, 143.073],
  ["M6", 131.560, 2.673],
  ["M6", 131.560, 8.073],
  ["M6", 131.560, 13.473],
  ["M6", 131.560, 18.873],
  ["M6", 131.560, 24.273],
  ["M6", 131.560, 29.673],
  ["M6", 131.560, 35.073],
  ["M6", 131.560, 40.473],
  ["M6", 131.560, 45.873],
  ["M6", 131.560, 51.273],
  ["M6", 131.560, 56.673],
  ["M6", 131.560, 62.073],
  ["M6", 131.560, 67.473],
  ["M6", 131.560, 72.873],
  ["M6", 131.560, 78.273],
  ["M6", 131.560, 83.673],
  ["M6", 131.560, 89.073],
  ["M6", 131.560, 94.473],
  ["M6", 131.560, 99.873],
  ["M6", 131.560, 105.273],
  ["M6", 131.560, 110.673],
  ["M6", 131.560, 116.073],
  ["M6", 131.560, 121.473],
  ["M6", 131.560, 126.873],
  ["M6", 131.560, 132.273],
  ["M6", 131.560, 137.673],
  ["M6", 131.560, 143.073],
  ["M6", 137.000, 2.673],
  ["M6", 137.000, 8.073],
  ["M6", 137.000, 13.473],
  ["M6", 137.000, 18.873],
  ["M6", 137.000, 24.273],
  ["M6", 137.000, 29.673],
  ["M6", 137.000, 35.073],
  ["M6", 137.000, 40.473],
  ["M6", 137.000, 45.873],
  ["M6", 137.000, 51.273],
  ["M6", 137.000, 56.673],
  ["M6", 137.000, 62.073],
  ["M6", 137.000, 67.473],
  ["M6", 137.000, 72.873],
  ["M6", 137.000, 78.273],
  ["M6", 137.000, 83.673],
  ["M6", 137.000, 89.073],
  ["M6", 137.000, 94.473],
  ["M6", 137.000, 99.873],
  ["M6", 137.000, 105.273],
  ["M6", 137.000, 110.673],
  ["M6", 137.000, 116.073],
  ["M6", 137.000, 121.473],
  ["M6", 137.000, 126.873],
  ["M6", 137.000, 132.273],
  ["M6", 137.000, 137.673],
  ["M6", 137.000, 143.073],
  ["M6", 142.440, 2.673],
  ["M6", 142.440, 8.073],
  ["M6", 142.440, 13.473],
  ["M6", 142.440, 18.873],
  ["M6", 142.440, 24.273],
  ["M6", 142.440, 29.673],
  ["M6", 142.440, 35.073],
  ["M6", 142.440, 40.473],
  ["M6", 142.440, 45.873],
  ["M6", 142.440, 51.273],
  ["M6", 142.440, 56.673],
  ["M6", 142.440, 62.073],
  ["M6", 142.440, 67.473],
  ["M6", 142.440, 72.873],
  ["M6", 142.440, 78.273],
  ["M6", 142.440, 83.673],
  ["M6", 142.440, 89.073],
  ["M6", 142.440, 94.473],
  ["M6", 142.440, 99.873],
  ["M6", 142.440, 105.273],
  ["M6", 142.440, 110.673],
  ["M6", 142.440, 116.073],
  ["M6", 142.440, 121.473],
  ["M6", 142.440, 126.873],
  ["M6", 142.440, 132.273],
  ["M6", 142.440, 137.673],
  ["M6", 142.440, 143.073],
  ["M6", 147.880, 2.673],
  ["M6", 147.880, 8.073],
  ["M6", 147.880, 13.473],
  ["M6", 147.880, 18.873],
  ["M6", 147.880, 24.273],
  ["M6", 147.880, 29.673],
  ["M6", 147.880, 35.073],
  ["M6", 147.880, 40.473],
  ["M6", 147.880, 45.873],
  ["M6", 147.880, 51.273],
  ["M6", 147.880, 56.673],
  ["M6", 147.880, 62.073],
  ["M6", 147.880, 67.473],
  ["M6", 147.880, 72.873],
  ["M6", 147.880, 78.273],
  ["M6", 147.880, 83.673],
  ["M6", 147.880, 89.073],
  ["M6", 147.880, 94.473],
  ["M6", 147.880, 99.873],
  ["M6", 147.880, 105.273],
  ["M6", 147.880, 110.673],
  ["M6", 147.880, 116.073],
  ["M6", 147.880, 121.473],
  ["M6", 147.880, 126.873],
  ["M6", 147.880, 132.273],
  ["M6", 147.880, 137.673],
  ["M6", 147.880, 143.073],
  ["M6", 153.320, 2.673],
  ["M6", 153.320, 8.073],
  ["M6", 153.320, 13.473],
  ["M6", 153.320, 18.873],
  ["M6", 153.320, 24.273],
  ["M6", 153.320, 29.673],
  ["M6", 153.320, 35.073],
  ["M6", 153.320, 40.473],
  ["M6", 153.320, 45.873],
  ["M6", 153.320, 51.273],
  ["M6", 153.320, 56.673],
  ["M6", 153.320, 62.073],
  ["M6", 153.320, 67.473],
  ["M6", 153.320, 72.873],
  ["M6", 153.320, 78.273],
  ["M6", 153.320, 83.673],
  ["M6", 153.320, 89.073],
  ["M6", 153.320, 94.473],
  ["M6", 153.320, 99.873],
  ["M6", 153.320, 105.273],
  ["M6", 153.320, 110.673],
  ["M6", 153.320, 116.073],
  ["M6", 153.320, 121.473],
  ["M6", 153.320, 126.873],
  ["M6", 153.320, 132.273],
  ["M6", 153.320, 137.673],
  ["M6", 153.320, 143.073]
]
