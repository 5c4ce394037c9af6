# Pembina-CSB release 1.1 sign-off configuration: the counter ECO on the routed layout of release 1.0

include = "signoff/pembina_csb.limits.toml"
design = "eco/design.json"
patience = 4

# A run can judge a copy of the layout: -D layout=FOLDER
[vars]
layout = "build/eco/layout"
synth = "build/eco/synth"
start = "build/layout"

[files]
synth = "$synth/pembina_csb.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/grade_1125mhz.sdc", "constraints/pembina_csb_func.sdc"]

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
reason = "the eight chains are stitched after the first global placement, and the ECO inserts its registers into them"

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

# The layout of release 1.0 is kept
# The placement comparison leaves filler and decap cells out, so the fill that the ECO takes out
# under its new cells needs no exception.
[frozen]
start = "$start/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "filler and decap cells are taken out only where a new cell is placed, because every gap of the rows was filled, and the rows are filled again after routing"

# Targets of the ECO on the frozen figures
# No release 1.0 logic or clock cell may move or go. The other figures are only recorded.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
