# Release 1.1: release 1.0's block with the parity error log added by functional ECO
include = ["signoff/omolon_l1i.limits.toml", "signoff/omolon_l1i.power.toml"]
name = "omolon_l1i-eco"
design = "eco/design.json"
# 54,156 standard cells plus the ECO's, as for release 1.0
patience = 3
related_clocks = [["clk", "cfg_clk"]]

# The flow variant whose results are judged
[vars]
variant = "eco"

[files]
synth = "build/flow/results/asap7/omolon_l1i/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/omolon_l1i/$variant/6_final.odb"
gds = "build/flow/results/asap7/omolon_l1i/$variant/6_final.gds"

# Macro power as for release 1.0
[power]
macro_mw.fakeram_256x128 = 1.57
macro_mw.fakeram_256x64 = 0.07
macro_mw.fakeram7_128x64 = 0.001

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# scan_en is timed as an input here rather than held by case analysis.
[[mode]]
name = "shift"
sdc = ["eco/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and are stitched after global placement; the ECO's new flops join the chains as scan flops"

[[allow]]
what = "unread_input"
names = ["axi_wdata", "axi_wstrb"]
reason = "every register field sits in bits [2:0] and byte 0 alone is written, so axi_wdata[31:3] and axi_wstrb[3:1] are reserved and unread"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the AXI4-Lite slave returns OKAY (00) or SLVERR (10) and never EXOKAY or DECERR, so bit 0 of each response is always low, as the interface specification's AXI4-Lite port table states"

# Release 1.0's final database, as make rebuilds it, is the start.
[frozen]
start = "build/flow/results/asap7/omolon_l1i/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "hold14848", "hold14849", "hold14886", "_88547_", "_88548_", "_88551_", "_88552_", "_88555_", "_88556_",
  "_88559_", "_88560_", "_88563_", "_88564_", "_88567_", "_88568_", "_88571_", "_88572_", "_88575_",
  "_88576_", "_88579_", "_88580_", "_88581_", "_88587_", "_88588_", "_88593_", "_88594_", "_88812_",
  "_88814_", "_91929_", "_91930_", "_91931_", "hold14947"
]
reason = "the ECO stage removes start cells whose outputs drive nothing after the 13 changed register inputs moved to their new cones; these 31 are the gates and hold buffers of those inputs' old cones (eco/apply.tcl, section Dead cells), and hold14947 is the delay cell of the scan link that a new flop split, which drove nothing once the next flop's scan input moved to the new flop"

# Release 1.1's hand-off views committed in handoff/release-1.1/, against those that make handoff-eco has just built
[[rebuilt]]
committed = "handoff/release-1.1/omolon_l1i.lef"
built = "build/handoff-eco/omolon_l1i.lef"

[[rebuilt]]
committed = "handoff/release-1.1/omolon_l1i_*.lib"
built = "build/handoff-eco/omolon_l1i_*.lib"

[[rebuilt]]
committed = "handoff/release-1.1/*.sdc"
built = "build/handoff-eco/*.sdc"

[[rebuilt]]
committed = "handoff/release-1.1/scan_chains.txt"
built = "build/handoff-eco/scan_chains.txt"

[[rebuilt]]
committed = "handoff/release-1.1/pin_order.txt"
built = "build/handoff-eco/pin_order.txt"

# The ECO's size, from the frozen check's figures (specification, section Release 1.1)
[[goal]]
figure = "cells_added"
max = 612

[[goal]]
figure = "cells_removed"
max = 75

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1768
