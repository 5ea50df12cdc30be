# Omolon-L1I 1 GHz grade sign-off limits, from the specification. The grade is
# release 1.1's function on release 1.0's outline and pins, closed at 1 GHz.
kind = "block"
kit = "asap7"

# Planned size is about 48,000 cells as placed; this ceiling is twice that.
cells = 96000

[limits]
# Static drop of 3% per rail at 1.25 times power-virus power, as at 850 MHz.
# The virus power itself rises with the clock, so the macro loads are the
# specification's figures scaled from 850 MHz to 1 GHz.
ir_drop_pct = 2.4

[routing]
# Signals on M1 to M7; M8 and M9 carry power only.
top_layer = "M7"

# Clocks by mode. The configuration clock is the core clock divided by two
# outside the block, synchronous to it. Scan shift stays at 100 MHz.
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.000
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Port budgets in functional mode, by interface. The neighbours keep their
# share of the cycle at 850 MHz, rounded up: 470 of 1,176 ps becomes 400 of
# 1,000 ps, 590 becomes 502, and 1,200 of 2,352 ps on AXI4-Lite becomes 1,021
# of 2,000 ps.
[[timing.port]]
name = "fetch_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "miss_*"
modes = ["func"]
input_ns = [0.0, 0.502]
output_ns = [0.0, 0.502]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "refill_*"
modes = ["func"]
input_ns = [0.0, 0.502]
output_ns = [0.0, 0.502]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "snoop_*"
modes = ["func"]
input_ns = [0.0, 0.502]
output_ns = [0.0, 0.502]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.021]
output_ns = [0.0, 1.021]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cfg_rst_n"
modes = ["func"]
input_ns = [0.0, 1.021]
driver = "BUFx2_ASAP7_75t_R"

# Core reset, clocks and test pins in functional mode.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.502]
output_ns = [0.0, 0.502]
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

# Throughput and latency from the testbench's FIGURE lines: one block and one
# snoop lookup a cycle (32 GB/s at 1 GHz), and the same latency bounds in cycles.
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

# The outline of release 1.0, so that the grade drops into the same place:
# 232.848 x 174.960 um.
[[goal]]
figure = "die_area_um2"
min = 40700
max = 40820
