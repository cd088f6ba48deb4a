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

# Ports that the interface defines but the function does not need
[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "every AXI4-Lite response is OKAY, as the interface document specifies"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[3]", "refill_tlast"]
reason = "registers sit at word addresses and hold at most 24 bits, and the refill beat count alone delimits blocks, as the interface document specifies"

# Hand-off views, committed and rebuilt by make handoff
[[rebuilt]]
committed = "views/tigress_ste.lef"
built = "build/handoff/lef/tigress_ste.lef"

[[rebuilt]]
committed = "views/tigress_ste_ss.lib"
built = "build/handoff/lib/tigress_ste_ss.lib"

[[rebuilt]]
committed = "views/tigress_ste_ff.lib"
built = "build/handoff/lib/tigress_ste_ff.lib"

# Power at the workload, release 1.2
[[goal]]
figure = "power_mw"
max = 260

[[goal]]
figure = "standard_cell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 72
