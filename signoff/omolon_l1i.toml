include = ["signoff/omolon_l1i.limits.toml", "signoff/omolon_l1i.power.toml"]
design = "design.json"
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/flow/results/asap7/omolon_l1i/base/1_2_yosys.v"
odb = "build/flow/results/asap7/omolon_l1i/base/6_final.odb"
gds = "build/flow/results/asap7/omolon_l1i/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit ships only an empty stub for this macro.
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Scan flops and chains are added by the flow after synthesis.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and are stitched after global placement"

# Only byte 0 of a write holds fields; the rest of the word is reserved.
[[allow]]
what = "unread_input"
names = ["axi_wdata", "axi_wstrb"]
reason = "every register field sits in bits [2:0] and byte 0 alone is written, so axi_wdata[31:3] and axi_wstrb[3:1] are reserved and unread"
