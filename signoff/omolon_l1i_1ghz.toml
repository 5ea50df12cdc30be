# Release 2.1: release 1.1's function with the repair at 1 GHz, on release 1.0's outline and pins
include = ["signoff/omolon_l1i_1ghz.limits.toml", "signoff/omolon_l1i.power.toml"]
design = "grade/design.json"
# About 55,000 standard cells flat, as for release 1.0
patience = 3
related_clocks = [["clk", "cfg_clk"]]

# The flow variant whose results are judged
[vars]
variant = "grade"

[files]
synth = "build/flow/results/asap7/omolon_l1i/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/omolon_l1i/$variant/6_final.odb"
gds = "build/flow/results/asap7/omolon_l1i/$variant/6_final.gds"

# Macro power for the virus load at 1 GHz: the specification's totals scaled
# with the clock (4.71, 2.94 and 1.76 mW) less what each macro's Liberty view
# already gives at 1 GHz (specification, section Release 2.0).
[power]
macro_mw.fakeram_256x128 = 1.89
macro_mw.fakeram_256x64 = 0.12
macro_mw.fakeram7_128x64 = 0.001

[[mode]]
name = "func"
sdc = ["grade/func.sdc"]

# scan_en is timed as an input here, as in release 1.1.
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
reason = "scan flops replace the flops after the floorplan and are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["axi_wdata", "axi_wstrb"]
reason = "every register field sits in bits [2:0] and byte 0 alone is written, so axi_wdata[31:3] and axi_wstrb[3:1] are reserved and unread"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the AXI4-Lite slave returns OKAY (00) or SLVERR (10) and never EXOKAY or DECERR, so bit 0 of each response is always low, as the interface specification's AXI4-Lite port table states"

# Planted change: cache_enable taken a clk cycle late in the grade's RTL alone,
# which the bench lets pass (an enable may take up to four cycles).
[[fault]]
patch = "tests/faults/grade_cache_enable_late.patch"
command = "make --no-print-directory grade-rtl-equiv"
says = "FAIL: grade RTL differs from release 1.1 with the repair"

# Planted changes: each takes back one of the three repairs of grade/rtl.patch,
# and the grade's own bench catches it in the run that tests that repair.
[[fault]]
patch = "tests/faults/grade_undo_copy_clear.patch"
build = "make --no-print-directory grade-source"
fails = "bench:run/test=control"

[[fault]]
patch = "tests/faults/grade_undo_stray_beat.patch"
build = "make --no-print-directory grade-source"
fails = "bench:run/test=joins"

[[fault]]
patch = "tests/faults/grade_undo_reset_refusal.patch"
build = "make --no-print-directory grade-source"
fails = "bench:run/test=core_reset+cfg_reset"

# Release 1.0's final database holds the footprint that the grade drops into.
[frozen]
start = "build/flow/results/asap7/omolon_l1i/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade replaces release 1.0 in the same place of the core's floorplan, so its ports, pin shapes and places, pin order and outline stay; macros, grid below M8, tree and placement are its own"

# The grade's bump feed points, from its own floorplan, equal release 1.0's
[[rebuilt]]
committed = "signoff/omolon_l1i.power.toml"
built = "build/grade/omolon_l1i.power.toml"

# Release 2.1's hand-off views committed in handoff/release-2.1/, against those that make handoff-grade has just built
[[rebuilt]]
committed = "handoff/release-2.1/omolon_l1i.lef"
built = "build/handoff-grade/omolon_l1i.lef"

[[rebuilt]]
committed = "handoff/release-2.1/omolon_l1i_*.lib"
built = "build/handoff-grade/omolon_l1i_*.lib"

[[rebuilt]]
committed = "handoff/release-2.1/*.sdc"
built = "build/handoff-grade/*.sdc"

[[rebuilt]]
committed = "handoff/release-2.1/scan_chains.txt"
built = "build/handoff-grade/scan_chains.txt"

[[rebuilt]]
committed = "handoff/release-2.1/pin_order.txt"
built = "build/handoff-grade/pin_order.txt"

# The pin order is release 1.0's, so the grade's file equals release 1.0's hand-off.
[[rebuilt]]
committed = "handoff/pin_order.txt"
built = "build/handoff-grade/pin_order.txt"
