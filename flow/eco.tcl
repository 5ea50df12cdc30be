# ECO on the routed database, before fill

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Names with an index inside
# The clock-tree hook named the scan-input port buffers after their ports
# (scan_in[5]_buffer, on net scan_in[5]_buffered). Sign-off cannot match such
# names between the netlist and the SPEF, so they take underscores instead.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if { [regexp {^[A-Za-z_]+\[[0-9]+\]_[A-Za-z_]+$} $name] } {
    set new_name [regsub -all {\[([0-9]+)\]} $name {_\1}]
    puts "renaming $name to $new_name"
    $object rename $new_name
    incr renamed
  }
}
puts "renamed $renamed instances and nets"

# Via resistance
# The kit's technology LEF gives the cut layers no resistance, so extraction
# would count every via as a short. These are the platform's via values (its
# setRC), written into the database so that this stage and the final SPEF
# count vias as sign-off does.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# Extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_routed.spef
write_spef $spef

# Global routes for the nets that the repair changes
# Unchanged nets keep their extracted parasitics. A net that a repair
# changes is estimated from its incremental global route until the router
# has drawn it.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
estimate_parasitics -global_routing
foreach scene [sta::scenes] {
  read_spef -corner $scene $spef
}

# Before
set report $::env(REPORTS_DIR)/5_4_eco.rpt
proc report_eco_state { title } {
  puts "== $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
}
tee -file $report { report_eco_state "routed, extracted" }

# Repair
# Slew first, since its buffers move setup; then hold, then setup. The
# margins cover the difference between a global-route estimate and the
# extracted wire on the changed nets.
repair_design -slew_margin 10 -verbose
repair_timing -hold -hold_margin 5 -verbose
repair_timing -setup -setup_margin 5 -verbose
tee -file $report -append { report_eco_state "after repair, changed nets estimated" }

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt

# Detailed routing of the changed nets
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
lappend route_args -droute_end_iter 8 -verbose 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt {*}$route_args
if { [repair_antennas] } {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if { ![design_is_routed] } {
  utl::error FLW 973 "Nets are left unrouted after the ECO"
}

# Fill
filler_placement $::env(FILL_CELLS)
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
