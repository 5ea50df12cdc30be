# Omolon-L1I sign-off limits, from the specification.
kind = "block"
kit = "asap7"

# Planned size is about 48,000 cells as placed; this ceiling is twice that.
cells = 96000

[limits]
# Static drop of 3% per rail at 1.25 times power-virus power. Static IR drop
# is linear in the load currents, so this is 3% / 1.25 at the virus power itself.
ir_drop_pct = 2.4

[routing]
# Signals on M1 to M7; M8 and M9 carry power only.
top_layer = "M7"

# Clocks by mode. The configuration clock is the core clock divided by two
# outside the block, synchronous to it. Scan shift runs both clock pins at 100 MHz.
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Port budgets in functional mode, by interface.
[[timing.port]]
name = "fetch_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "miss_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "refill_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "snoop_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.200]
output_ns = [0.0, 1.200]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cfg_rst_n"
modes = ["func"]
input_ns = [0.0, 1.200]
driver = "BUFx2_ASAP7_75t_R"

# Core reset, clocks and test pins in functional mode.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Every port in scan shift, against the 10 ns test clock.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Throughput and latency from the testbench's FIGURE lines.
[[goal]]
figure = "bench_fetch_blocks_per_kcycle"
min = 1000

[[goal]]
figure = "bench_snoop_lookups_per_kcycle"
min = 1000

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 4

[[goal]]
figure = "bench_max_snoop_ack_cycles"
max = 5

# The outline fixed at RTL freeze: cells and macros at 54% of the core on the
# frozen netlist give a die of 232.848 x 174.960 um (aspect 1.331). The band
# admits that outline and the 233.280 um width that is nearest 54% exactly.
[[goal]]
figure = "die_area_um2"
min = 40700
max = 40820
