# Pembina-CSB sign-off configuration

include = "signoff/pembina_csb.limits.toml"
design = "design.json"
patience = 4

# A run can judge a copy of the layout: -D layout=FOLDER
[vars]
layout = "build/layout"
synth = "build/synth"

[files]
synth = "$synth/pembina_csb.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pembina_csb_func.sdc"]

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
reason = "the eight chains are stitched after the first global placement"
