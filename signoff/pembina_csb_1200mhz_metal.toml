# Pembina-CSB release 2.3 sign-off configuration: the ingest error cause and revision register
# The change rewires spares of release 2.2 in the metal layers only, with every base layer kept

include = "signoff/pembina_csb_1200mhz.limits.toml"
design = "metal/design.json"
patience = 4

# A run can judge a copy of the layout: -D layout=FOLDER
[vars]
layout = "build/release_2_3/layout"
synth = "build/release_2_3/synth"
start = "build/release_2_2/layout"

[files]
synth = "$synth/pembina_csb.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Modes: the same constraints as the 1.125 GHz grade, with this grade's period
[[mode]]
name = "func"
sdc = ["constraints/grade_1200mhz.sdc", "constraints/pembina_csb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pembina_csb_shift.sdc"]

# Macros and their own simulation models
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Scan is stitched in layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the eight chains are stitched after the first global placement, and the two spare flops that release 2.3 uses are stitched into two of them in metal"

# Register access bits that no register reads
[[allow]]
what = "unread_input"
names = [
  "axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]",
  "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]",
  "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]",
  "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[2]", "axil_wstrb[3]"
]
reason = "address bits 1:0 are ignored for 32-bit registers, and every writable field lies in the lower two bytes (CTRL, WIDTH and the 16-bit counter writes), so the upper data bytes and their strobes are never read"

# Release 2.2's base layers are kept: the same cells in the same places, fill included
[frozen]
start = "$start/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 2.3 is a metal-only change of release 2.2: spare cells are rewired, and no cell is added, moved, resized or removed"

# The goal of release 2.1 holds: half of release 2.0's power in the workload at 833 ps
[[goal]]
figure = "power_mw"
max = 90

# Metal only: no cell is added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
