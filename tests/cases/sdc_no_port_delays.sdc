# Bad input for flow/ci_checks.tcl: clocks only, so every port path is unconstrained.
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name cfg_clk -period 2352 [get_ports cfg_clk]
