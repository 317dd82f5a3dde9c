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
  ["M6", 2.088, 148.857],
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
  ["M6", 7.528, 148.857],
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
  ["M6", 12.968, 148.857],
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
  ["M6", 18.408, 148.857],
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
  ["M6", 23.848, 148.857],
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
  ["M6", 29.288, 148.857],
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
  ["M6", 34.728, 148.857],
  ["M6", 94.568, 3.057],
  ["M6", 94.568, 8.457],
  ["M6", 94.568, 13.857],
  ["M6", 94.568, 19.257],
  ["M6", 94.568, 24.657],
  ["M6", 94.568, 30.057],
  ["M6", 94.568, 35.457],
  ["M6", 94.568, 40.857],
  ["M6", 94.568, 46.257],
  ["M6", 94.568, 51.657],
  ["M6", 94.568, 57.057],
  ["M6", 94.568, 62.457],
  ["M6", 94.568, 67.857],
  ["M6", 94.568, 73.257],
  ["M6", 94.568, 78.657],
  ["M6", 94.568, 84.057],
  ["M6", 94.568, 89.457],
  ["M6", 94.568, 94.857],
  ["M6", 94.568, 100.257],
  ["M6", 94.568, 105.657],
  ["M6", 94.568, 111.057],
  ["M6", 94.568, 116.457],
  ["M6", 94.568, 121.857],
  ["M6", 94.568, 127.257],
  ["M6", 94.568, 132.657],
  ["M6", 94.568, 138.057],
  ["M6", 94.568, 143.457],
  ["M6", 94.568, 148.857],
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
  ["M6", 100.008, 148.857],
  ["M6", 105.448, 3.057],
  ["M6", 105.448, 8.457],
  ["M6", 105.448, 13.857],
  ["M6", 105.448, 19.257],
  ["M6", 105.448, 24.657],
  ["M6", 105.448, 30.057],
  ["M6", 105.448, 35.457],
  ["M6", 105.448, 40.857],
  ["M6", 105.448, 46.257],
  ["M6", 105.448, 51.657],
  ["M6", 105.448, 57.057],
  ["M6", 105.448, 62.457],
  ["M6", 105.448, 67.857],
  ["M6", 105.448, 73.257],
  ["M6", 105.448, 78.657],
  ["M6", 105.448, 84.057],
  ["M6", 105.448, 89.457],
  ["M6", 105.448, 94.857],
  ["M6", 105.448, 100.257],
  ["M6", 105.448, 105.657],
  ["M6", 105.448, 111.057],
  ["M6", 105.448, 116.457],
  ["M6", 105.448, 121.857],
  ["M6", 105.448, 127.257],
  ["M6", 105.448, 132.657],
  ["M6", 105.448, 138.057],
  ["M6", 105.448, 143.457],
  ["M6", 105.448, 148.857],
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
  ["M6", 110.888, 148.857],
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
  ["M6", 116.328, 148.857],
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
  ["M6", 121.768, 148.857],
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
  ["M6", 127.208, 148.857],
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
  ["M6", 132.648, 148.857],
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
  ["M6", 138.088, 148.857],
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
  ["M6", 143.528, 148.857],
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
  ["M6", 148.968, 148.857],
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
  ["M6", 154.408, 148.857],
  ["M6", 159.848, 3.057],
  ["M6", 159.848, 8.457],
  ["M6", 159.848, 13.857],
  ["M6", 159.848, 19.257],
  ["M6", 159.848, 24.657],
  ["M6", 159.848, 30.057],
  ["M6", 159.848, 35.457],
  ["M6", 159.848, 40.857],
  ["M6", 159.848, 46.257],
  ["M6", 159.848, 51.657],
  ["M6", 159.848, 57.057],
  ["M6", 159.848, 62.457],
  ["M6", 159.848, 67.857],
  ["M6", 159.848, 73.257],
  ["M6", 159.848, 78.657],
  ["M6", 159.848, 84.057],
  ["M6", 159.848, 89.457],
  ["M6", 159.848, 94.857],
  ["M6", 159.848, 100.257],
  ["M6", 159.848, 105.657],
  ["M6", 159.848, 111.057],
  ["M6", 159.848, 116.457],
  ["M6", 159.848, 121.857],
  ["M6", 159.848, 127.257],
  ["M6", 159.848, 132.657],
  ["M6", 159.848, 138.057],
  ["M6", 159.848, 143.457],
  ["M6", 159.848, 148.857],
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
  ["M6", 165.288, 143.457],
  ["M6", 165.288, 148.857]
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
  ["M6", 6.440, 148.473],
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
  ["M6", 11.880, 148.473],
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
  ["M6", 17.320, 148.473],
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
  ["M6", 22.760, 148.473],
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
  ["M6", 28.200, 148.473],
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
  ["M6", 33.640, 148.473],
  ["M6", 93.480, 2.673],
  ["M6", 93.480, 8.073],
  ["M6", 93.480, 13.473],
  ["M6", 93.480, 18.873],
  ["M6", 93.480, 24.273],
  ["M6", 93.480, 29.673],
  ["M6", 93.480, 35.073],
  ["M6", 93.480, 40.473],
  ["M6", 93.480, 45.873],
  ["M6", 93.480, 51.273],
  ["M6", 93.480, 56.673],
  ["M6", 93.480, 62.073],
  ["M6", 93.480, 67.473],
  ["M6", 93.480, 72.873],
  ["M6", 93.480, 78.273],
  ["M6", 93.480, 83.673],
  ["M6", 93.480, 89.073],
  ["M6", 93.480, 94.473],
  ["M6", 93.480, 99.873],
  ["M6", 93.480, 105.273],
  ["M6", 93.480, 110.673],
  ["M6", 93.480, 116.073],
  ["M6", 93.480, 121.473],
  ["M6", 93.480, 126.873],
  ["M6", 93.480, 132.273],
  ["M6", 93.480, 137.673],
  ["M6", 93.480, 143.073],
  ["M6", 93.480, 148.473],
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
  ["M6", 98.920, 148.473],
  ["M6", 104.360, 2.673],
  ["M6", 104.360, 8.073],
  ["M6", 104.360, 13.473],
  ["M6", 104.360, 18.873],
  ["M6", 104.360, 24.273],
  ["M6", 104.360, 29.673],
  ["M6", 104.360, 35.073],
  ["M6", 104.360, 40.473],
  ["M6", 104.360, 45.873],
  ["M6", 104.360, 51.273],
  ["M6", 104.360, 56.673],
  ["M6", 104.360, 62.073],
  ["M6", 104.360, 67.473],
  ["M6", 104.360, 72.873],
  ["M6", 104.360, 78.273],
  ["M6", 104.360, 83.673],
  ["M6", 104.360, 89.073],
  ["M6", 104.360, 94.473],
  ["M6", 104.360, 99.873],
  ["M6", 104.360, 105.273],
  ["M6", 104.360, 110.673],
  ["M6", 104.360, 116.073],
  ["M6", 104.360, 121.473],
  ["M6", 104.360, 126.873],
  ["M6", 104.360, 132.273],
  ["M6", 104.360, 137.673],
  ["M6", 104.360, 143.073],
  ["M6", 104.360, 148.473],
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
  ["M6", 109.800, 148.473],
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
  ["M6", 115.240, 148.473],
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
  ["M6", 120.680, 148.473],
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
  ["M6", 126.120, 148.473],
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
  ["M6", 131.560, 148.473],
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
  ["M6", 137.000, 148.473],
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
  ["M6", 142.440, 148.473],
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
  ["M6", 147.880, 148.473],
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
  ["M6", 153.320, 143.073],
  ["M6", 153.320, 148.473],
  ["M6", 158.760, 2.673],
  ["M6", 158.760, 8.073],
  ["M6", 158.760, 13.473],
  ["M6", 158.760, 18.873],
  ["M6", 158.760, 24.273],
  ["M6", 158.760, 29.673],
  ["M6", 158.760, 35.073],
  ["M6", 158.760, 40.473],
  ["M6", 158.760, 45.873],
  ["M6", 158.760, 51.273],
  ["M6", 158.760, 56.673],
  ["M6", 158.760, 62.073],
  ["M6", 158.760, 67.473],
  ["M6", 158.760, 72.873],
  ["M6", 158.760, 78.273],
  ["M6", 158.760, 83.673],
  ["M6", 158.760, 89.073],
  ["M6", 158.760, 94.473],
  ["M6", 158.760, 99.873],
  ["M6", 158.760, 105.273],
  ["M6", 158.760, 110.673],
  ["M6", 158.760, 116.073],
  ["M6", 158.760, 121.473],
  ["M6", 158.760, 126.873],
  ["M6", 158.760, 132.273],
  ["M6", 158.760, 137.673],
  ["M6", 158.760, 143.073],
  ["M6", 158.760, 148.473],
  ["M6", 164.200, 2.673],
  ["M6", 164.200, 8.073],
  ["M6", 164.200, 13.473],
  ["M6", 164.200, 18.873],
  ["M6", 164.200, 24.273],
  ["M6", 164.200, 29.673],
  ["M6", 164.200, 35.073],
  ["M6", 164.200, 40.473],
  ["M6", 164.200, 45.873],
  ["M6", 164.200, 51.273],
  ["M6", 164.200, 56.673],
  ["M6", 164.200, 62.073],
  ["M6", 164.200, 67.473],
  ["M6", 164.200, 72.873],
  ["M6", 164.200, 78.273],
  ["M6", 164.200, 83.673],
  ["M6", 164.200, 89.073],
  ["M6", 164.200, 94.473],
  ["M6", 164.200, 99.873],
  ["M6", 164.200, 105.273],
  ["M6", 164.200, 110.673],
  ["M6", 164.200, 116.073],
  ["M6", 164.200, 121.473],
  ["M6", 164.200, 126.873],
  ["M6", 164.200, 132.273],
  ["M6", 164.200, 137.673],
  ["M6", 164.200, 143.073],
  ["M6", 164.200, 148.473]
]
