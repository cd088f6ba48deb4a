include = "signoff/tigress_ste.limits.toml"
design = "design.json"
patience = 3

# cfg_clk is core_clk divided by two outside the block, rising edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/synth/tigress_ste.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# Modes
[[mode]]
name = "func"
sdc = "constraints/func.sdc"

[[mode]]
name = "shift"
sdc = "constraints/shift.sdc"

# Accumulator, row and spectrum, position memories
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# Scan inserted after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the floorplan, and scan_en is low in functional operation"
