# omolon_l1i 1 GHz grade, functional mode, in ps and fF
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1000 [get_ports clk]

# Configuration clock
# cfg_clk is clk divided by two outside the block and edge-aligned with it, so
# the pair is timed as synchronous clocks and crossings are ordinary paths.
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]

# Clock margins
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan off
# The tester holds scan_en low in functional mode, so shift paths and the
# clock gates' test enables are not timed here.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakerams have only a typical view, so their own delays carry 10% instead.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {fetch_req_ready fetch_rsp_*}]
set_load 10 [get_ports {miss_valid miss_addr* miss_id}]
set_load 10 [get_ports {snoop_credit snoop_ack}]
set_load 5 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_load 10 [get_ports scan_out*]

# clk interfaces
set clk_outside [at_mean_arrival clk]

# Fetch request and response
set fetch_inputs [get_ports {fetch_req_valid fetch_req_addr* fetch_flush}]
set fetch_outputs [get_ports {fetch_req_ready fetch_rsp_*}]
set_input_delay {*}$clk_outside -max 400 $fetch_inputs
set_input_delay {*}$clk_outside -min 0 $fetch_inputs
set_output_delay {*}$clk_outside -max 400 $fetch_outputs
set_output_delay {*}$clk_outside -min 0 $fetch_outputs

# Miss and refill
set cluster_inputs [get_ports {miss_ready refill_valid refill_id refill_data*}]
set cluster_outputs [get_ports {miss_valid miss_addr* miss_id}]
set_input_delay {*}$clk_outside -max 502 $cluster_inputs
set_input_delay {*}$clk_outside -min 0 $cluster_inputs
set_output_delay {*}$clk_outside -max 502 $cluster_outputs
set_output_delay {*}$clk_outside -min 0 $cluster_outputs

# Snoop
set snoop_inputs [get_ports {snoop_valid snoop_addr*}]
set snoop_outputs [get_ports {snoop_credit snoop_ack}]
set_input_delay {*}$clk_outside -max 502 $snoop_inputs
set_input_delay {*}$clk_outside -min 0 $snoop_inputs
set_output_delay {*}$clk_outside -max 502 $snoop_outputs
set_output_delay {*}$clk_outside -min 0 $snoop_outputs

# Core reset and test pins
set clk_test_inputs [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 502 $clk_test_inputs
set_input_delay {*}$clk_outside -min 0 $clk_test_inputs
set_output_delay {*}$clk_outside -max 502 $clk_test_outputs
set_output_delay {*}$clk_outside -min 0 $clk_test_outputs

# cfg_clk interfaces
set cfg_outside [at_mean_arrival cfg_clk]

# AXI4-Lite and configuration reset
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready cfg_rst_n}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$cfg_outside -max 1021 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 1021 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# Configuration scan chain
set_input_delay {*}$cfg_outside -max 502 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max 502 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[7]}]
