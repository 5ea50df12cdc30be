include = ["signoff/omolon_l1i.limits.toml", "signoff/omolon_l1i.power.toml"]
design = "design.json"
# The flat block has 54,156 standard cells in its final layout (route-6), so the tools get three times their usual time.
patience = 3
related_clocks = [["clk", "cfg_clk"]]

# The flow variant whose results are judged; make signoff passes its own.
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/omolon_l1i/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/omolon_l1i/$variant/6_final.odb"
gds = "build/flow/results/asap7/omolon_l1i/$variant/6_final.gds"

# Macro power for the virus load: the specification's figure (4, 2.5 and 1.5 mW
# at 850 MHz) less the 2.43 mW that each macro's Liberty view already gives on
# any run (clock-pin internal power and leakage, read with report_power on the
# placed database). The 128 x 64 macros get the smallest positive value, since
# Liberty alone gives more than the specification, so they count high.
[power]
macro_mw.fakeram_256x128 = 1.57
macro_mw.fakeram_256x64 = 0.07
macro_mw.fakeram7_128x64 = 0.001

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

# The register slave answers OKAY (00) or SLVERR (10) only.
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the AXI4-Lite slave returns OKAY (00) or SLVERR (10) and never EXOKAY or DECERR, so bit 0 of each response is always low, as the interface specification's AXI4-Lite port table states"

# Planted faults
[[fault]]
patch = "tests/faults/squash_miss_entry.patch"
fails = "bench:run/test=squash"

[[fault]]
patch = "tests/faults/squash_response.patch"
fails = "bench:run/test=squash"

[[fault]]
patch = "tests/faults/mirror_fill_cycle.patch"
fails = "bench:run/test=squash"

[[fault]]
patch = "tests/faults/predecode_last_parcel.patch"
fails = "bench:run/test=predecode"

# The floorplan and global placement are rebuilt from the patched pin order.
[[fault]]
patch = "tests/faults/pin_north_on_west.patch"
build = "make --no-print-directory global-place FLOW_CORES=2"
command = "make --no-print-directory check-floorplan FLOW_CORES=2"
says = "FAIL pin_sides"
needs = ["build/flow/results/asap7/omolon_l1i/base/1_synth.odb", "build/flow/results/asap7/omolon_l1i/base/3_place.odb"]

# Hand-off views committed in handoff/, against those that make handoff has just built
[[rebuilt]]
committed = "handoff/omolon_l1i.lef"
built = "build/handoff/omolon_l1i.lef"

[[rebuilt]]
committed = "handoff/omolon_l1i_*.lib"
built = "build/handoff/omolon_l1i_*.lib"

[[rebuilt]]
committed = "handoff/scan_chains.txt"
built = "build/handoff/scan_chains.txt"

[[rebuilt]]
committed = "handoff/pin_order.txt"
built = "build/handoff/pin_order.txt"
