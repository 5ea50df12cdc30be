# omolon_l1i scan shift mode from release 1.1, in ps and fF
source /opt/signoff/sdc.tcl

# Test clocks
# Both clock pins run at 100 MHz from the tester, edge-aligned.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# Clock margins
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable
# From release 1.1 scan_en is timed as an ordinary input of the shift clock,
# like scan_in, so its buffer tree to every scan multiplexer and clock-gate test
# enable must settle within the 4 ns budget before each capture edge.

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakerams have only a typical view, so their own delays carry 10% instead.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Drivers and loads
# The tester loads every output alike, so the front-end and AXI pins take
# 10 fF here rather than their functional 5 fF.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# clk ports
# Scan chains 0 to 6 and every core-side port, 4 ns from the tester's edge.
set clk_outside [at_mean_arrival clk]
set clk_inputs [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  fetch_req_valid fetch_req_addr* fetch_flush miss_ready refill_valid refill_id refill_data* snoop_valid snoop_addr*}]
set clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  fetch_req_ready fetch_rsp_* miss_valid miss_addr* miss_id snoop_credit snoop_ack}]
set_input_delay {*}$clk_outside -max 4000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# cfg_clk ports
# Scan chain 7, the AXI4-Lite port and the configuration reset.
set cfg_outside [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {scan_in[7] cfg_rst_n axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set cfg_outputs [get_ports {scan_out[7] axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$cfg_outside -max 4000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 4000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs
